{
  "top": "echo_synthesizer",
  "files": [
    "build/fast_eco1/src/rtl/synchronizer.sv",
    "build/fast_eco1/src/rtl/reset_synchronizer.sv",
    "build/fast_eco1/src/rtl/clock_gate.sv",
    "build/fast_eco1/src/rtl/sram_256x32.sv",
    "build/fast_eco1/src/rtl/radix4_partial_products.sv",
    "build/fast_eco1/src/rtl/partial_products.sv",
    "build/fast_eco1/src/rtl/wallace_tree.sv",
    "build/fast_eco1/src/rtl/carry_save_tree.sv",
    "build/fast_eco1/src/rtl/booth_multiplier.sv",
    "build/fast_eco1/src/rtl/square_root.sv",
    "build/fast_eco1/src/rtl/restoring_divider.sv",
    "build/fast_eco1/src/rtl/cos_table.sv",
    "build/fast_eco1/src/rtl/spectral_line.sv",
    "build/fast_eco1/src/rtl/butterfly.sv",
    "build/fast_eco1/src/rtl/reset_control.sv",
    "build/fast_eco1/src/rtl/ahb_slave.sv",
    "build/fast_eco1/src/rtl/register_bridge.sv",
    "build/fast_eco1/src/rtl/control_registers.sv",
    "build/fast_eco1/src/rtl/tile_fifo.sv",
    "build/fast_eco1/src/rtl/terrain_writer.sv",
    "build/fast_eco1/src/rtl/terrain_buffer.sv",
    "build/fast_eco1/src/rtl/footprint_scan.sv",
    "build/fast_eco1/src/rtl/geometry_lane.sv",
    "build/fast_eco1/src/rtl/weight_tables.sv",
    "build/fast_eco1/src/rtl/weight_unit.sv",
    "build/fast_eco1/src/rtl/update_router.sv",
    "build/fast_eco1/src/rtl/update_queue.sv",
    "build/fast_eco1/src/rtl/histogram_pipeline.sv",
    "build/fast_eco1/src/rtl/histogram.sv",
    "build/fast_eco1/src/rtl/spectrum.sv",
    "build/fast_eco1/src/rtl/transform.sv",
    "build/fast_eco1/src/rtl/transform_buffer.sv",
    "build/fast_eco1/src/rtl/playout.sv",
    "build/fast_eco1/src/rtl/ramp_control.sv",
    "build/fast_eco1/src/rtl/echo_synthesizer.sv"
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
      "build/fast_eco1/src/model/echo_model_pkg.sv",
      "build/fast_eco1/src/tb/echo_tile_pkg.sv",
      "build/fast_eco1/src/tb/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/fast_eco1/src/tb/echo_synthesizer_tb.sv"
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
  "model": "build/fast_eco1/src/model/echo_model_pkg.sv",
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
