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

# Write the timing view at several input transitions
# write_timing_model gives each input's setup and hold check as one number, taken at the
# transition that the port sees in this session. The top drives the column's inputs over long
# nets, at 40 to 150 ps at the slow corner, and a check taken at an ideal edge then misses the
# first cell's extra delay: about 24 ps at 80 ps and 40 ps at 150 ps on the column of the
# 6a88a22 sign-off run. The flat timing of that run found the top 30 ps optimistic on a path
# into an access pin. So the view is written once per transition, and the checks are merged
# into tables over the constrained pin's transition, which the top's timing reads at the slew
# that its own net gives.
set view_slews {0 40 80 150}
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set lib $out/erc_column_$corner.lib

# Slack of every data input, by edge, at one input transition
# A port's slack is the worst over the paths that start there. The column has no path from an
# input to an output, so every one of them ends on a register or macro check, as the view's
# checks do.
set slack_kinds {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
proc input_slacks {ports} {
  global slack_kinds
  set slacks {}
  foreach port $ports {
    dict set slacks [get_name $port] [lmap kind $slack_kinds {get_property $port $kind}]
  }
  return $slacks
}

# Measure the derating that the checks miss
# write_timing_model ignores set_timing_derate: views written with the column's 5% derating,
# without it and with 10% came out equal. The top's timing derates the column's arcs as cell
# delays, which covers the clock-to-output arcs, but it does not derate checks, so every input
# check missed the derating of the column's own data and clock paths behind it; flat timing in
# make signoff of commit 3093f99 found a path into the column 22.2 ps short at SS that the top
# had passed. At each transition the input slacks are taken with the column's derating and
# again without it; the difference, by pin and edge, is added to the check that
# write_timing_model gives, so that a view's check is the column's derated one.
foreach slew $view_slews {
  set_input_transition $slew $data_inputs
  set derated($slew) [input_slacks $data_inputs]
}
unset_timing_derate
set parts {}
foreach slew $view_slews {
  set_input_transition $slew $data_inputs
  set plain($slew) [input_slacks $data_inputs]
  write_timing_model -library_name erc_column_$corner -cell_name erc_column $lib.$slew.tmp
  lappend parts $lib.$slew.tmp
}
set_input_transition 0 $data_inputs

# Merge the checks into tables
# The views differ only in the checks' numbers; anything else is an error.
set check_pattern {(rise|fall)_constraint\(scalar\) \{\s*values\("([-+0-9.e]+)"\);\s*\}}
set texts {}
foreach part $parts {
  set handle [open $part]
  lappend texts [read $handle]
  close $handle
}
set base [lindex $texts 0]
set skeleton [regsub -all $check_pattern $base {\1_constraint}]
set columns {}
foreach text $texts slew $view_slews {
  if {[regsub -all $check_pattern $text {\1_constraint}] ne $skeleton} {
    utl::error FLW 41 "the view at $slew ps differs from the view at 0 ps in more than its checks"
  }
  lappend columns [lmap {whole edge value} [regexp -all -inline $check_pattern $text] {set value}]
}
set count [llength [lindex $columns 0]]
if {$count == 0} {
  utl::error FLW 42 "the view has no setup or hold check to merge"
}

# Add the derating to each check
# Each check is found by the pin and the check type that stand last before it in the view.
set checks {}
foreach {whole edge_range value_range} [regexp -all -inline -indices $check_pattern $base] {
  set head [string range $base 0 [lindex $whole 0]]
  if {![regexp {.*pin\("([^"]+)"\)} $head -> pin] || ![regexp {.*timing_type : ([a-z_]+);} $head -> type]} {
    utl::error FLW 84 "a check of the view has no pin or type before it"
  }
  set edge [string range $base {*}$edge_range]
  switch -- $type {
    setup_rising {set kind [lsearch $slack_kinds slack_max_$edge]}
    hold_rising {set kind [lsearch $slack_kinds slack_min_$edge]}
    default {utl::error FLW 85 "$pin has a $type check, which the derating does not cover"}
  }
  lappend checks [list $pin $type $edge $kind]
}
set widest {0.0 none}
set derated_columns {}
foreach column $columns slew $view_slews {
  set values {}
  foreach value $column check $checks {
    lassign $check pin type edge kind
    if {![dict exists $plain($slew) $pin]} {
      utl::error FLW 86 "the view checks $pin, which is no data input of the column"
    }
    set without [lindex [dict get $plain($slew) $pin] $kind]
    set with [lindex [dict get $derated($slew) $pin] $kind]
    if {![string is double -strict $without] || ![string is double -strict $with] || abs($without) > 1e6} {
      utl::error FLW 87 "$pin has a $type check at $slew ps, but no slack ($without, $with)"
    }
    set added [expr {$without - $with}]
    if {$added < -0.5} {
      utl::error FLW 88 "the derating takes [format %.1f [expr {-$added}]] ps from the $type check of $pin at $slew ps"
    }
    if {$added > [lindex $widest 0]} {
      set widest [list $added "$type $edge of $pin at $slew ps"]
    }
    lappend values [format %.5f [expr {$value + $added}]]
  }
  lappend derated_columns $values
}
set columns $derated_columns
puts [format "abstract: derating added to %d checks at %d transitions, at most %.1f ps (%s)" \
  $count [llength $view_slews] {*}$widest]
set template "  lu_table_template(constraint_slew) {\n"
append template "    variable_1 : constrained_pin_transition;\n"
append template "    index_1(\"[join $view_slews {, }]\");\n  }\n"
if {![regsub {(  lu_table_template\(template_1\) \{[^\}]*\}\n)} $base "\\1$template" merged]} {
  utl::error FLW 43 "the view has no template_1 to put the check template after"
}
set number 0
set result ""
set start 0
foreach {whole edge value} [regexp -all -inline -indices $check_pattern $merged] {
  lassign $whole first last
  set values [lmap column $columns {lindex $column $number}]
  append result [string range $merged $start [expr {$first - 1}]]
  append result "[string range $merged {*}$edge]_constraint(constraint_slew) {\n"
  append result "          values(\"[join $values {, }]\");\n        }"
  set start [expr {$last + 1}]
  incr number
}
append result [string range $merged $start end]
if {$number != $count} {
  utl::error FLW 44 "merged $number checks of $count"
}
set handle [open $lib.tmp w]
puts -nonewline $handle $result
close $handle
foreach part $parts {
  file delete $part
}
file rename -force $lib.tmp $lib
puts "abstract: wrote $lib, $count checks over input transitions of [join $view_slews {, }] ps"

# Write the abstract once, from the slow session
# Every layer that the column uses is blocked whole, so the top crosses it only above M6.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/erc_column.lef.tmp
  file rename -force $out/erc_column.lef.tmp $out/erc_column.lef
  puts "abstract: wrote $out/erc_column.lef"
}
