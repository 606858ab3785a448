# Scan chain stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
load_stage global $place_flavors
set_dont_use $place_dont_use

# Stitch chains by location
stitch_scan_chains $scan_chains $scan_first_chain $scan_in_pattern $scan_out_pattern

# Buffer ports and check constraints
buffer_ports
estimate_parasitics -placement
check_constraints
report_stage_timing "scan chains"
save_stage chains
