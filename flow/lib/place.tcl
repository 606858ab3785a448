# Detailed placement stage

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
source flow/lib/mirror.tcl
load_stage chains $place_flavors
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $place_dont_use
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
report_stage_timing "placement start"

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement
report_stage_timing "repair design"

# Legalize
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "detailed placement"

# Repair setup at SS
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_stage_timing "repair timing"

# Repair setup again with a margin
# Legalizing after the first pass pushes a few endpoints back over the limit (the top's beat
# select lost 26 ps there), so a second pass aims 10 ps beyond the target.
repair_timing -setup -setup_margin [expr {$setup_margin + 10}] -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "placement"

# Report the worst paths
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.txt
report_design_area
report_floorplan
save_stage place
