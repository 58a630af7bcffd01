# Echo synthesizer in the 2,828 x 1,414 um slot of a second chip: the specification's limits.
kind = "block"
kit = "sky130hd"
cells = 72000                    # twice the planned 36,000 cells at two geometry lanes

[limits]
ir_drop_pct = 3                  # static drop on each rail

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0   # per SRAM; the macros have no characterized power

[routing]
top_layer = "met4"               # signals on met1 to met4
top_supply_layer = "met5"        # power grid on met4 and met5

# Clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.207               # 81.92 MHz, eight times the 10.24 MSa/s echo rate
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 16.0                 # 62.5 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.48]

# Clocks in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0                 # 20 MHz
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.48]

# Port budgets in functional mode
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]            # AHB-Lite
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 7.2]            # terrain stream
output_ns = [0.0, 7.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["ramp_*"]
modes = ["func"]
input_ns = [0.0, 4.9]            # ramp descriptor
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["echo_*"]
modes = ["func"]
input_ns = [0.0, 4.3]            # echo stream
output_ns = [0.0, 4.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.3]            # every other port, the scan outputs among them
output_ns = [0.0, 4.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput
[[goal]]
figure = "bench_ramp_cycles"     # FIGURE ramp_cycles from the sustained workload
max = 4096                       # one ramp in the shortest 50 us ramp

# Outline: the second chip's slot, a 2,828.00 x 1,414.00 um die (2:1, long edges
# east-west), 24.9% less than the 3:1 slot of releases 1.0 to 2.0
[[goal]]
figure = "die_area_um2"
min = 3998000
max = 3999000

[[goal]]
figure = "die_width_um"          # east-west edge of the slot
min = 2827.995
max = 2828.005

[[goal]]
figure = "die_height_um"         # north-south edge of the slot
min = 1413.995
max = 1414.005
