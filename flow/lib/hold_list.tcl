# Hold endpoints of a routed level in one mode and corner

source flow/lib/common.tcl
source flow/lib/eco.tcl
set database $::env(DATABASE)
set mode $::env(MODE)
set corner $::env(CORNER)
set margin $::env(HOLD_MARGIN)
set list_file $::env(LIST_FILE)
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}

# Read the level at one corner
# One corner a session, as sign-off times it: with both loaded, the divided clock of the top
# took the slow latency at the fast corner and showed hold misses of 120 ps that sign-off does
# not see.
set clock_tree_built 1
read_kit $place_flavors $corner $macro_masters
read_db $database

# Open the clock gates by their test enables
# OpenSTA passes no clock through a clock gate whose SE pin is held at 1, which leaves the
# registers behind it untimed in shift mode. Each SE pin is taken as 0 before the constraints
# are read, so that the port budgets count from the mean arrival over every register.
set gates {}
if {$mode eq "shift"} {
  set gates [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == SE"]
  if {[llength $gates] > 0} {
    set_case_analysis 0 $gates
  }
}
puts "hold list: $design from $database, $mode mode at $corner_names($corner), [llength $gates] clock gates opened"

# Read the corner's parasitics and then the mode's constraints
# The port budgets' reference register is chosen when the constraints are read, so they are
# read on the extracted wires, as sign-off times them (flow/lib/swap.tcl).
set sdc_files($mode) constraints/$design/eco_$mode.sdc
set_kit_parasitics
read_spef $::env(SPEF)
read_constraints $mode
set_propagated_clock [all_clocks]

# Report the corner
set summary [open [file rootname $list_file].summary w]
eco_report $summary "$::env(STAGE), $mode" [dict create [get_scenes *] $corner_names($corner)]
close $summary

# List the endpoints below the margin, with their hold and setup slack
set handle [open $list_file w]
set count 0
foreach pin [sta::endpoints] {
  set hold [get_property $pin slack_min]
  if {[string is double -strict $hold] && $hold < $margin} {
    puts $handle [format "%s %.2f %s" [get_full_name $pin] $hold [get_property $pin slack_max]]
    incr count
  }
}
close $handle
puts "hold list: $count endpoints below $margin ps listed in $list_file"

# Record the setup slack of every endpoint
if {[info exists ::env(SETUP_FILE)]} {
  set handle [open $::env(SETUP_FILE) w]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      puts $handle "[get_full_name $pin] $slack"
    }
  }
  close $handle
  puts "hold list: setup slack of every endpoint in $::env(SETUP_FILE)"
}
