{
  "top": "echo_synthesizer",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/radix4_partial_products.sv",
    "rtl/partial_products.sv",
    "rtl/wallace_tree.sv",
    "rtl/carry_save_tree.sv",
    "rtl/booth_multiplier.sv",
    "rtl/square_root.sv",
    "rtl/restoring_divider.sv",
    "rtl/cos_table.sv",
    "rtl/spectral_line.sv",
    "rtl/butterfly.sv",
    "rtl/reset_control.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/tile_fifo.sv",
    "rtl/terrain_writer.sv",
    "rtl/terrain_buffer.sv",
    "rtl/footprint_scan.sv",
    "rtl/geometry_lane.sv",
    "rtl/weight_tables.sv",
    "rtl/weight_unit.sv",
    "rtl/update_router.sv",
    "rtl/update_queue.sv",
    "rtl/histogram_pipeline.sv",
    "rtl/histogram.sv",
    "rtl/spectrum.sv",
    "rtl/transform.sv",
    "rtl/transform_buffer.sv",
    "rtl/playout.sv",
    "rtl/ramp_control.sv",
    "rtl/echo_synthesizer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.207, "target_ns": 12.207},
    {"port": "fabric_clk", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "echo_synthesizer_tb",
    "files": [
      "model/echo_model_pkg.sv",
      "tb/echo_tile_pkg.sv",
      "tb/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/echo_synthesizer_tb.sv"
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
      "+test=echo_backpressure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/echo_model_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_ramp_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
