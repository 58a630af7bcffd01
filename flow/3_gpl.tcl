source flow/settings.tcl
set reports [stage_begin 3_gpl]
load_checkpoint 2_pdn
read_constraints

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cells -left $conb_padding -right $conb_padding
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl
check_constraints

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/worst_slack.rpt
report_tns > $reports/tns.rpt

write_checkpoint 3_gpl
