{
  "top": "echo_synthesizer",
  "files": [
    "build/compact/src/rtl/synchronizer.sv",
    "build/compact/src/rtl/reset_synchronizer.sv",
    "build/compact/src/rtl/clock_gate.sv",
    "build/compact/src/rtl/sram_256x32.sv",
    "build/compact/src/rtl/radix4_partial_products.sv",
    "build/compact/src/rtl/partial_products.sv",
    "build/compact/src/rtl/wallace_tree.sv",
    "build/compact/src/rtl/carry_save_tree.sv",
    "build/compact/src/rtl/booth_multiplier.sv",
    "build/compact/src/rtl/square_root.sv",
    "build/compact/src/rtl/restoring_divider.sv",
    "build/compact/src/rtl/cos_table.sv",
    "build/compact/src/rtl/spectral_line.sv",
    "build/compact/src/rtl/butterfly.sv",
    "build/compact/src/rtl/reset_control.sv",
    "build/compact/src/rtl/ahb_slave.sv",
    "build/compact/src/rtl/register_bridge.sv",
    "build/compact/src/rtl/control_registers.sv",
    "build/compact/src/rtl/tile_fifo.sv",
    "build/compact/src/rtl/terrain_writer.sv",
    "build/compact/src/rtl/terrain_buffer.sv",
    "build/compact/src/rtl/footprint_scan.sv",
    "build/compact/src/rtl/geometry_lane.sv",
    "build/compact/src/rtl/weight_tables.sv",
    "build/compact/src/rtl/weight_unit.sv",
    "build/compact/src/rtl/update_router.sv",
    "build/compact/src/rtl/update_queue.sv",
    "build/compact/src/rtl/histogram_pipeline.sv",
    "build/compact/src/rtl/histogram.sv",
    "build/compact/src/rtl/spectrum.sv",
    "build/compact/src/rtl/transform.sv",
    "build/compact/src/rtl/transform_buffer.sv",
    "build/compact/src/rtl/playout.sv",
    "build/compact/src/rtl/ramp_control.sv",
    "build/compact/src/rtl/echo_synthesizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.207,
      "target_ns": 12.207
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
      "build/compact/src/model/echo_model_pkg.sv",
      "build/compact/src/tb/echo_tile_pkg.sv",
      "build/compact/src/tb/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/compact/src/tb/echo_synthesizer_tb.sv"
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
      "+test=transfer_cut",
      "+test=seed_reload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/compact/src/model/echo_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
