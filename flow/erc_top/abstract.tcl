# Column views for the top

source flow/lib/kit.tcl
source flow/erc_column/setup.tcl
set corner $::env(CORNER)
set out $::env(BUILD_DIR)
set_thread_count 4

# Read the column at one corner
# Each corner is written in a session of its own, because with several corners loaded every
# view gets the slow corner's clock-to-output.
read_kit $place_flavors $corner $macro_masters
read_db $::env(COLUMN_DB)
puts "abstract: $::env(COLUMN_DB) at the $corner corner"

# Propagate the clock once the column has its tree
# Port budgets then count from the tree's mean arrival, and every arc carries the insertion delay.
set clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# Read the column's constraints without its drivers
# write_timing_model counts a driving cell on the clock port into every arc (about 25 ps), so
# the view is written from a copy of the SDC that leaves set_driving_cell out.
set view_sdc $out/erc_column_view_$corner.sdc
set source [open $sdc_files(func)]
set copy [open $view_sdc.tmp w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
file rename -force $view_sdc.tmp $view_sdc
if {$dropped == 0} {
  utl::error FLW 40 "$sdc_files(func) has no set_driving_cell to leave out"
}
read_sdc $view_sdc

# Read the extracted wires of a routed column, else estimate them from placement
set_kit_parasitics
set spef [file rootname $::env(COLUMN_DB)].spef
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr placed
  }
}
if {[file exists $spef]} {
  read_spef $spef
  puts "abstract: wires read from $spef"
} elseif {$placed > 0} {
  estimate_parasitics -placement
  puts "abstract: wires estimated from $placed placed cells"
} else {
  puts "abstract: no cell is placed, so the view has no wire delay"
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "abstract: clock propagated through the tree"
} else {
  puts "abstract: clock ideal"
}

# Write the timing view
set lib $out/erc_column_$corner.lib
write_timing_model -library_name erc_column_$corner -cell_name erc_column $lib.tmp
file rename -force $lib.tmp $lib
puts "abstract: wrote $lib"

# Write the abstract once, from the slow session
# Every layer that the column uses is blocked whole, so the top crosses it only above M6.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/erc_column.lef.tmp
  file rename -force $out/erc_column.lef.tmp $out/erc_column.lef
  puts "abstract: wrote $out/erc_column.lef"
}
