# AHB-LITE SLAVE (WEST, FABRIC_CLK)
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]

# TERRAIN STREAM (WEST, FABRIC_CLK)
set tile_inputs  [get_ports {tile_valid tile_data[*] tile_last}]
set tile_outputs [get_ports {tile_ready}]

# RAMP DESCRIPTOR (EAST, CORE_CLK)
set ramp_inputs  [get_ports {ramp_valid ramp_data[*]}]
set ramp_outputs [get_ports {ramp_ready}]

# ECHO STREAM (EAST, CORE_CLK)
set echo_inputs  [get_ports {echo_ready}]
set echo_outputs [get_ports {echo_valid echo_data[*]}]

# RESETS
set core_reset   [get_ports core_rst_n]
set fabric_reset [get_ports fabric_rst_n]

# SCAN
# Chains 0 to 7 shift on core_clk and chains 8 and 9 on fabric_clk.
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_inputs  [get_ports {scan_in[8] scan_in[9]}]
set fabric_scan_outputs [get_ports {scan_out[8] scan_out[9]}]
set test_controls       [get_ports {scan_en test_mode}]

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
proc constrain_ports {clock input_ns output_ns inputs outputs {add ""}} {
    set reference [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -min 0.0 {*}$add $inputs
        set_input_delay {*}$reference -max $input_ns {*}$add $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -min 0.0 {*}$add $outputs
        set_output_delay {*}$reference -max $output_ns {*}$add $outputs
    }
}
