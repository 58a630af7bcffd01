include = ["signoff/echo_synthesizer_eco4.limits.toml", "$flow/power_sources.toml"]
design = "$design"

# Release 1.4 fixes the seed reload acknowledge of release 1.3 in metal. The RTL and bench are the
# 1.3 copy with the patches of eco/release_1_4, and the layout is the 1.3 layout, which make
# rebuilds from the 1.0 sources through releases 1.1 to 1.3, with one gate input moved. The grid
# and its feed points are those of the 1.0 power grid step.
[vars]
flow = "build/flow"
eco1 = "build/eco1/flow"
eco2 = "build/eco2/flow"
eco3 = "build/eco3/flow"
eco4 = "build/eco4/flow"
design = "eco/release_1_4/design.json"
synth = "build/eco4/synth/echo_synthesizer.v"

[files]
synth = "$synth"
def = "$eco4/6_finish.def"
gds = "$eco4/6_final.gds"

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
# A metal-only fix: every cell of release 1.3 stays in its place, fill included, and the clock
# tree with its sinks is unchanged.
[frozen]
start = "$eco3/6_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["met5", "via4"]
reason = "the gate that clears seed_pending takes the reload condition at the seed_taken flop's D pin instead of the flop's output. The fix routes on met1 to met4 and keeps off the grid's met5 and via4"

# GOALS OF THE FIX
# No cell added, removed, moved or resized, and only the net that the gate input leaves and the
# net that it joins routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 2
max = 2

# FAULTS
# The patches of release 1.3 reach the 1.4 copy through the 1.3 copy that it is made from, and the
# bench must fail on each, as on the acknowledge taken one cycle late.
[[fault]]
patch = "tests/cases/faults_1_3/no_flag.patch"
build = "make eco4-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_3/flag_cleared_by_fabric_reset.patch"
build = "make eco4-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_3/flag_core_access_only.patch"
build = "make eco4-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_3/flag_cleared_on_read.patch"
build = "make eco4-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_3/data_open_ignores_reset.patch"
build = "make eco4-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_4/late_acknowledge.patch"
build = "make eco4-src"
fails = "bench"
