# CLOCKS
# The functional core period, for the crossing bound below: 12.207 ns unless a speed grade's SDC
# sets core_period first, as constraints/shift_fast.sdc does for the 98.304 MHz grade.
if {![info exists core_period]} {
    set core_period 12.207
}
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_clock_uncertainty -setup 0.48 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/ports.tcl

# TEST CONTROLS
# Scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the resets bypass their synchronizers and the SRAMs are deselected
set_case_analysis 1 [get_ports test_mode]

source constraints/variation.tcl
source constraints/sram.tcl
source /opt/signoff/sdc.tcl

# FABRIC_CLK PORTS
constrain_ports fabric_clk 10.0 10.0 [concat $ahb_inputs $tile_inputs $fabric_scan_inputs] \
                                     [concat $ahb_outputs $tile_outputs $fabric_scan_outputs]

# CORE_CLK PORTS
constrain_ports core_clk 10.0 10.0 [concat $ramp_inputs $echo_inputs $core_scan_inputs] \
                                   [concat $ramp_outputs $echo_outputs $core_scan_outputs]

# TEST CONTROLS ON BOTH CLOCKS
constrain_ports core_clk 10.0 10.0 $test_controls {}
constrain_ports fabric_clk 10.0 10.0 $test_controls {} -add_delay

# CROSSINGS BETWEEN CORE_CLK AND FABRIC_CLK
# The shift clocks stay asynchronous to each other, and every chain shifts on one clock. What
# functional crossing is left unmasked keeps the functional bound of one core period less its setup
# uncertainty.
set crossing_bound [expr {$core_period - 0.37}]
# Crossing bound, core to fabric (see above)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Crossing bound, fabric to core (see above)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# RESET INPUTS
# In test mode each raw reset clears its own domain through the synchronizer bypass. The tester
# moves it only between shift cycles, so it takes no port budget: a zero delay on its own clock
# keeps it timed, its assertion is bounded to half the shift period, and its release has no hold
# relation to either clock.
set_input_delay 0.0 -clock core_clk $core_reset
set_input_delay 0.0 -clock fabric_clk $fabric_reset
# Asynchronous reset assertion in test mode, bounded as above
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Asynchronous reset in test mode, released between shift cycles
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
