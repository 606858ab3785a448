# Routing stage

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl

# Read the clock tree stage with its port budgets
set clock_tree_built 1
load_stage cts $place_flavors {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $place_dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
file mkdir $build/reports

# Repair the scan enable tree
# The functional constraints hold the enable at 0, so the repairs after placement leave its
# tree alone, though its slew is checked. It is freed for one repair, with the slew margin of
# the later repairs, and held again. The column's enable still drives every scan flop from its
# port and first gets a buffer. No fanout limit is set here: with one, repair_design strings
# the enable into a chain of some 2,000 buffers. The top's enable had already been buffered
# by the fanout repair, and so skipped this step, and 72 of its SE pins came out at 150 to
# 156 ps once routed.
unset_case_analysis [get_ports $scan_enable_port]
set scan_enable [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
set scan_loads [llength [$scan_enable getITerms]]
if {$scan_loads > $max_fanout} {
  insert_buffer -net [$scan_enable getName] -buffer_cell BUFx4_ASAP7_75t_[lindex $place_flavors 0] \
    -buffer_name scan_enable_buffer -net_name scan_enable_net
  puts "route: scan enable buffered, $scan_loads loads"
}
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Route globally
# A quarter of each layer's tracks is held back by default, as the kit's own flow does, so that
# the detailed router finds room for pin access beside the M1 and M2 rails. A block's setup may
# set route_adjustment instead.
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Leave a few overflowed edges to the detailed router
# The top's strip kept 36 overflowed edges after 50 rounds at a 10% adjustment, and each round
# took about 25 s. Ten rounds are kept, and the detailed router clears the edges that remain or
# leaves markers, which the routing check counts.
global_route -congestion_report_file $build/reports/congestion.rpt -verbose -allow_congestion \
  -congestion_iterations 10
estimate_parasitics -global_routing
report_stage_timing "global route"
report_worst_slack -min

# Repair on the global routes
# Wires across the macros and the strip come out longer than placement estimated, so slew is
# repaired with a margin here. The HB delay cells are kept out of slew and setup repair, as in
# the final round, since their weak drive on a long wire leaves it slow once extracted. The
# incremental global router is not used: under repair_timing it stopped on the column with
# GRT-0228 (an edge usage of 65535, which is an underflow), so the block is routed globally
# again after the repair.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set_dont_use $delay_cells
# The scan enable is freed for this slew repair too: repaired on placement estimates only,
# the top's enable tree reached 206 ps once routed.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $delay_cells
if {![info exists route_hold_margin]} {
  set route_hold_margin $hold_margin
}
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/congestion_repaired.rpt -allow_congestion \
  -congestion_iterations 10
estimate_parasitics -global_routing
report_stage_timing "global route repaired"
report_worst_slack -min

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

# Save before extraction
# Extraction drops the router's patches from the database, so the routed state is written first.
save_stage route

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
report_stage_timing "detailed route"
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.txt
puts "route: [file size $build/reports/route_electrical.txt] bytes of slew, capacitance and fanout violations"
