{
  "top": "echo_synthesizer",
  "files": [
    "build/fast/src/rtl/synchronizer.sv",
    "build/fast/src/rtl/reset_synchronizer.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/sram_256x32.sv",
    "build/fast/src/rtl/radix4_partial_products.sv",
    "build/fast/src/rtl/partial_products.sv",
    "build/fast/src/rtl/wallace_tree.sv",
    "build/fast/src/rtl/carry_save_tree.sv",
    "build/fast/src/rtl/booth_multiplier.sv",
    "build/fast/src/rtl/square_root.sv",
    "build/fast/src/rtl/restoring_divider.sv",
    "build/fast/src/rtl/cos_table.sv",
    "build/fast/src/rtl/spectral_line.sv",
    "build/fast/src/rtl/butterfly.sv",
    "build/fast/src/rtl/reset_control.sv",
    "build/fast/src/rtl/ahb_slave.sv",
    "build/fast/src/rtl/register_bridge.sv",
    "build/fast/src/rtl/control_registers.sv",
    "build/fast/src/rtl/tile_fifo.sv",
    "build/fast/src/rtl/terrain_writer.sv",
    "build/fast/src/rtl/terrain_buffer.sv",
    "build/fast/src/rtl/footprint_scan.sv",
    "build/fast/src/rtl/geometry_lane.sv",
    "build/fast/src/rtl/weight_tables.sv",
    "build/fast/src/rtl/weight_unit.sv",
    "build/fast/src/rtl/update_router.sv",
    "build/fast/src/rtl/update_queue.sv",
    "build/fast/src/rtl/histogram_pipeline.sv",
    "build/fast/src/rtl/histogram.sv",
    "build/fast/src/rtl/spectrum.sv",
    "build/fast/src/rtl/transform.sv",
    "build/fast/src/rtl/transform_buffer.sv",
    "build/fast/src/rtl/playout.sv",
    "build/fast/src/rtl/ramp_control.sv",
    "build/fast/src/rtl/echo_synthesizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.172,
      "target_ns": 10.172
    },
    {
      "port": "fabric_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echo_synthesizer_tb",
    "files": [
      "build/fast/src/model/echo_model_pkg.sv",
      "build/fast/src/tb/echo_tile_pkg.sv",
      "build/fast/src/tb/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/fast/src/tb/echo_synthesizer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=tiles",
      "+test=histogram",
      "+test=late_ramp",
      "+test=arithmetic",
      "+test=resets",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=echo_backpressure",
      "+test=table_flag",
      "+test=transfer_cut"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fast/src/model/echo_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ramp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
