include = ["signoff/echo_synthesizer_eco2.limits.toml", "$flow/power_sources.toml"]
design = "eco/design.json"

# Release 1.2 adds spare cells to the finished layout of release 1.1, which make rebuilds from the
# 1.0 sources and the 1.1 change. The RTL, bench and synthesis are those of release 1.1, and the
# grid and its feed points those of the 1.0 power grid step.
[vars]
flow = "build/flow"
eco1 = "build/eco1/flow"
eco2 = "build/eco2/flow"

[files]
synth = "build/eco1/synth/echo_synthesizer.v"
def = "$eco2/6_finish.def"
gds = "$eco2/6_final.gds"

# SRAM
# The layout is made with the run-time LEF, which adds input antenna areas. Timing uses the
# kit's own typical view, with its 0.04 ns slew limit on the address and mask pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, below any cell's output slew; the constraints hold them to 1.0 ns"

# TILE FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_tile_fifo.write_gray*"]
gated_by = ["u_reset_control.core_clear"]
reason = "Gray write pointer into two stages on core_clk; the core crossing clear masks it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tile_fifo.read_gray*"]
gated_by = ["u_reset_control.fabric_clear"]
reason = "Gray read pointer into two stages on fabric_clk; the fabric crossing clear masks it"

[[crossing]]
scheme = "qualified"
from = ["u_tile_fifo.storage*"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

# REGISTER BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_toggle"]
gated_by = ["u_reset_control.core_clear"]
reason = "request toggle into two stages on core_clk; the core crossing clear masks it"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge_toggle"]
gated_by = ["u_reset_control.fabric_clear"]
reason = "acknowledge toggle into two stages on fabric_clk; the fabric crossing clear masks it"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_write", "u_register_bridge.held_addr*", "u_register_bridge.held_wdata*"]
reason = "held request, copied on core_clk only at the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_rdata*", "u_register_bridge.held_error"]
reason = "held response, copied on fabric_clk only at the synchronized acknowledge edge"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_reset_control.u_core_reset.*", "u_reset_control.u_fabric_reset.*"]
modes = ["func"]
reason = "raw resets assert the reset synchronizers asynchronously and are released through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_reset_control.u_core_run.*", "u_reset_control.u_fabric_run.*"]
modes = ["func"]
reason = "both raw resets reach each domain's crossing clear through two stages of that domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so each reset port clears its own domain directly; the tester holds it still while shifting"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = [
    "htrans[0]",
    "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
    "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
    "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
    "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"
]
reason = "no register is wider than 16 bits, so the upper half of a write is dropped; htrans[0] tells SEQ from NONSEQ, which the slave answers alike"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and chained after global placement"

# FROZEN LAYOUT
# Every start cell, wire and connection of release 1.1 stays. The spare cells, their tie nets and
# the clock pins of the spare flops on their leaves are new.
[frozen]
start = "$eco1/6_finish.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare*"]
reason = "spare cells are added in free sites with their tie nets, and each spare flop is a new sink of a leaf that clocks flops alone, free-running or behind a clock gate"

# GOALS OF THE CHANGE
# From the plan: the cells of every cluster, nothing removed or moved, and only the tie nets and
# the leaves that take a spare flop routed again.
[[goal]]
figure = "cells_added"
min = 2881
max = 2881

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 291
