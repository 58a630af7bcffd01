include = ["signoff/echo_synthesizer_compact.limits.toml", "$flow/power_sources.toml"]
design = "$design"

# Release 3.0 is the release 1.4 function in the 2,828 x 1,414 um slot of a second chip. The RTL
# and bench are the fixed copy of the 1.3 sources with the patches of eco/release_3_0. The layout
# was made from the 1.3 RTL, synthesized again at 12.207 ns, with the fabric interface on the
# north edge and the RF side on the east edge, and takes the seed reload fix in metal as 1.4 does.
# The power grid's feed points come from the flow's folder.
[vars]
flow = "build/compact/flow"
spares = "build/compact/spares"
layout = "build/compact/fix"
design = "eco/release_3_0/design.json"
synth = "build/eco4/synth/echo_synthesizer.v"

[files]
synth = "$synth"
def = "$layout/6_finish.def"
gds = "$layout/6_final.gds"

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
# A metal-only fix of the slot's layout with its spare cells: every cell stays in its place, fill
# and spares included, and the clock tree with its sinks is unchanged.
[frozen]
start = "$spares/6_finish.def"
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
# The patches of releases 1.1 and 1.3 reach the 3.0 copy through the copies that it is made from,
# and the bench must fail on each, as on the acknowledge taken one cycle late. The release 1.0 ID fault of 1.1 edits the line
# that the 1.3 patch rewrites, so it is planted in the 3.0 copy instead.
[[fault]]
patch = "tests/cases/faults/flag_set_without_busy.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/flag_never_cleared.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/flag_cleared_by_zero.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/flag_without_reset.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/flag_read_missing.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_3_0/id_release_1_0.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_3/no_flag.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_3/flag_cleared_by_fabric_reset.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_3/flag_core_access_only.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_3/flag_cleared_on_read.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_3/data_open_ignores_reset.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_4/late_acknowledge.patch"
build = "make compact-src"
fails = "bench"
