# CLOCKS
# The core period is 12.207 ns (81.92 MHz) unless a speed grade's SDC sets core_period first,
# as constraints/func_fast.sdc does for the 98.304 MHz grade. Every bound below follows it.
if {![info exists core_period]} {
    set core_period 12.207
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 16.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_clock_uncertainty -setup 0.48 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/ports.tcl

# TEST CONTROLS
# The layout sets ::scan_ports_free so that repair also sees the scan paths, which the shift mode
# times. Sign-off never sets it.
set scan_ports_free [expr {[info exists ::scan_ports_free] && $::scan_ports_free}]
if {!$scan_ports_free} {
    # Functional mode: scan shift is off, so every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset synchronizers are in use and the SRAMs are free
    set_case_analysis 0 [get_ports test_mode]
}

source constraints/variation.tcl
source constraints/sram.tcl
source /opt/signoff/sdc.tcl

# FABRIC_CLK PORTS
constrain_ports fabric_clk 8.0 8.0 $ahb_inputs $ahb_outputs
constrain_ports fabric_clk 7.2 7.2 $tile_inputs $tile_outputs
constrain_ports fabric_clk 4.3 4.3 $fabric_scan_inputs $fabric_scan_outputs

# CORE_CLK PORTS
constrain_ports core_clk 4.9 4.9 $ramp_inputs $ramp_outputs
constrain_ports core_clk 4.3 4.3 $echo_inputs $echo_outputs
constrain_ports core_clk 4.3 4.3 $core_scan_inputs $core_scan_outputs

# TEST CONTROLS ON BOTH CLOCKS
constrain_ports core_clk 4.3 4.3 $test_controls {}
constrain_ports fabric_clk 4.3 4.3 $test_controls {} -add_delay
if {$scan_ports_free} {
    # Layout only: scan_en and test_mode stand still while the functional clocks run and change at
    # the shift rate in test, so their paths into both domains take the shift mode's bound
    set_max_delay 25.0 -ignore_clock_latency -from $test_controls
}

# CROSSINGS BETWEEN CORE_CLK AND FABRIC_CLK
# The clocks are asynchronous. The only paths between them are the tile FIFO's Gray pointers and
# storage, the register bridge's toggles and held address and data, and the peer reset
# synchronizers. Each path is bounded by one core period less its setup uncertainty, so every bit of
# a Gray pointer or a held word lands within one cycle of the faster clock and is stable before
# its qualifier leaves the two-stage synchronizer.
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
# Both resets are asserted asynchronously and reach only the first stages of the reset and peer
# synchronizers. They take no port budget: a zero delay on their own clock keeps those stages
# timed, and the crossing bound keeps the assertion within one core cycle of the port at every
# synchronizer. The release is resynchronized, so no hold relation exists. In the layout
# test_mode is free, and each reset also reaches its whole domain through the synchronizer
# bypass. That path exists only in test mode, so there it takes the shift mode's bound.
set_input_delay 0.0 -clock core_clk $core_reset
set_input_delay 0.0 -clock fabric_clk $fabric_reset
set reset_bound [expr {$scan_ports_free ? 25.0 : $crossing_bound}]
# Asynchronous reset assertion, bounded as above
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
if {$scan_ports_free} {
    # Layout only: the functional bound still holds into the reset and peer synchronizers
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] \
        -to [get_cells u_reset_control.*]
}
# Asynchronous reset, released through synchronizers
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
