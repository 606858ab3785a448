# Column ECO edits

# Apply the change order's limits
# The next stepping takes 10 ps of hold uncertainty and 110 ps on data nets; clock nets keep 80 ps.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]
set_max_transition 80 -clock_path [get_clocks clk]

# Lock every placed cell, so that only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair data transitions, then hold, with the delay cells free
repair_design
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold
detailed_placement

# Release the locked cells
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
