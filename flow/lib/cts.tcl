# Clock tree stage

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
load_stage place $place_flavors {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $place_dont_use
set_max_fanout $max_fanout [current_design]

# Build the tree
source flow/$design/clock.tcl
detailed_placement
estimate_parasitics -placement

# Count port budgets from the tree's mean arrival
# The constraints are read again now that the tree exists, so that each port delay is taken from
# a reference register at the mean clock arrival.
set clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew
report_stage_timing "clock tree"

# Repair setup, then hold with margin
# Hold is repaired to 16 ps in all: 6 ps of uncertainty in the SDC and the margin here, which
# covers the change order's 10 ps and the 4 to 6 ps that flat timing loses inside the top.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "clock tree repaired"
report_worst_slack -min
report_tns -min

# Report the worst paths
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/cts_hold.txt
report_floorplan
save_stage cts
