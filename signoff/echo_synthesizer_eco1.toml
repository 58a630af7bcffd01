include = ["signoff/echo_synthesizer_eco1.limits.toml", "$flow/power_sources.toml"]
design = "eco/design.json"

# The change's layout starts from the finished database of release 1.0, which make rebuilds from
# the 1.0 sources, and keeps its grid, so the feed points are those of the 1.0 power grid step.
[vars]
flow = "build/flow"
eco = "build/eco1/flow"

[files]
synth = "build/eco1/synth/echo_synthesizer.v"
def = "$eco/6_finish.def"
gds = "$eco/6_final.gds"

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
# The change is placed and routed on the release 1.0 layout. The two cells of the ID read path
# that the change replaces are removed, and the new sticky flag joins a clock tree leaf.
[frozen]
start = "$flow/6_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_30910_", "_30914_", "u_control_registers.table_write_busy$_DFF_PP0_"]
reason = "_30910_ and _30914_ form ID bits 0 and 1 and are replaced by the new ID logic; the table write flag is a new sink of the leaf clknet_leaf_76_core_clk"

# GOALS OF THE CHANGE
# From the plan: eight cells added, two replaced, none moved, and 28 nets with changed pins
# rerouted.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28

# FAULTS OF THE CHANGE
# Each patch adds a patch on the copy that breaks one rule of the table write flag or the ID.
[[fault]]
patch = "tests/cases/faults/flag_set_without_busy.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/flag_never_cleared.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/flag_cleared_by_zero.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/flag_without_reset.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/flag_read_missing.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/id_release_1_0.patch"
build = "make eco1-src"
fails = "bench"
