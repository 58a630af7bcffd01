{
  "top": "echo_synthesizer",
  "files": [
    "build/eco4/src/rtl/synchronizer.sv",
    "build/eco4/src/rtl/reset_synchronizer.sv",
    "build/eco4/src/rtl/clock_gate.sv",
    "build/eco4/src/rtl/sram_256x32.sv",
    "build/eco4/src/rtl/radix4_partial_products.sv",
    "build/eco4/src/rtl/partial_products.sv",
    "build/eco4/src/rtl/wallace_tree.sv",
    "build/eco4/src/rtl/carry_save_tree.sv",
    "build/eco4/src/rtl/booth_multiplier.sv",
    "build/eco4/src/rtl/square_root.sv",
    "build/eco4/src/rtl/restoring_divider.sv",
    "build/eco4/src/rtl/cos_table.sv",
    "build/eco4/src/rtl/spectral_line.sv",
    "build/eco4/src/rtl/butterfly.sv",
    "build/eco4/src/rtl/reset_control.sv",
    "build/eco4/src/rtl/ahb_slave.sv",
    "build/eco4/src/rtl/register_bridge.sv",
    "build/eco4/src/rtl/control_registers.sv",
    "build/eco4/src/rtl/tile_fifo.sv",
    "build/eco4/src/rtl/terrain_writer.sv",
    "build/eco4/src/rtl/terrain_buffer.sv",
    "build/eco4/src/rtl/footprint_scan.sv",
    "build/eco4/src/rtl/geometry_lane.sv",
    "build/eco4/src/rtl/weight_tables.sv",
    "build/eco4/src/rtl/weight_unit.sv",
    "build/eco4/src/rtl/update_router.sv",
    "build/eco4/src/rtl/update_queue.sv",
    "build/eco4/src/rtl/histogram_pipeline.sv",
    "build/eco4/src/rtl/histogram.sv",
    "build/eco4/src/rtl/spectrum.sv",
    "build/eco4/src/rtl/transform.sv",
    "build/eco4/src/rtl/transform_buffer.sv",
    "build/eco4/src/rtl/playout.sv",
    "build/eco4/src/rtl/ramp_control.sv",
    "build/eco4/src/rtl/echo_synthesizer.sv"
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
      "build/eco4/src/model/echo_model_pkg.sv",
      "build/eco4/src/tb/echo_tile_pkg.sv",
      "build/eco4/src/tb/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/eco4/src/tb/echo_synthesizer_tb.sv"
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
  "model": "build/eco4/src/model/echo_model_pkg.sv",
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
