# Hold repair in another mode

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl

# Read the stage in the named mode
# OpenSTA cannot swap one mode's port budgets for another's in a session, because an input
# delay with a reference pin can be neither replaced nor removed, so each further mode gets a
# session of its own on the saved stage.
set stage $::env(HOLD_STAGE)
set mode $::env(HOLD_MODE)
set clock_tree_built 1
read_kit $place_flavors {slow fast} $macro_masters
read_db $build/$stage.odb
read_constraints $mode
set_kit_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $place_dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
estimate_parasitics -placement
puts [format "hold: %s mode before repair, worst %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair hold with the same margin as the functional mode
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "hold: %s mode after repair, worst %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_${mode}_hold.txt
save_stage $stage
