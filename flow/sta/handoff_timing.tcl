# Hand-off timing of one level, mode and corner

suppress_msg 1212
source flow/lib/kit.tcl
source flow/sta/nets.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set kit_corner $corner_names($corner)
set prefix $::env(REPORT_PREFIX)
puts "handoff timing: $level, $mode mode at $kit_corner"

# Stop on a missing input
set inputs {NETLIST SPEF SDC}
if {$level eq "erc_top"} {
  lappend inputs COLUMN_LIB
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "handoff timing: $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}]) cannot be read"
    exit 1
  }
}

# Stop on constraints that lean on another script
set handle [open $::env(SDC)]
set sdc_text [read $handle]
close $handle
if {[regexp -line {^\s*source\s.*$} $sdc_text line]} {
  puts "handoff timing: $::env(SDC) is not standalone: $line"
  exit 1
}

# Read the kit at one corner, and the column through its own view
read_kit_liberty $corner
if {$level eq "erc_top"} {
  read_liberty $::env(COLUMN_LIB)
}
read_verilog $::env(NETLIST)
link_design -no_black_boxes $level
puts "handoff timing: linked $::env(NETLIST)"

# Open the clock gates in shift mode
set gates [open_clock_gates $mode]
puts "handoff timing: [llength $gates] clock gates opened by their enables"

# Read the hand-off constraints, then the parasitics
# The constraints set the port loads, which OpenSTA times correctly only when they come before
# the SPEF.
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*(not found|matches nothing|no matching|Error).*$} $messages line]} {
  puts "handoff timing: $::env(SDC) does not read back cleanly: $line"
  exit 1
}
read_spef $::env(SPEF)
puts "handoff timing: constraints from $::env(SDC), parasitics from $::env(SPEF)"

# Stop on a switching net without parasitics
if {[catch {unannotated_drivers} missing]} {
  puts "handoff timing: $missing"
  exit 1
}
if {[llength $missing] > 0} {
  puts "handoff timing: [llength $missing] switching drivers lack parasitics, [lrange $missing 0 9]"
  exit 1
}

# Report setup and hold
set title "$level, $mode mode at $kit_corner"
foreach {side name} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($worst) > 1e9} {
    puts "handoff timing: no $name path is timed"
    exit 1
  }
  set figures($name) [format "%.1f %.1f" $worst $total]
  set handle [open ${prefix}_$name.rpt w]
  puts $handle "$name of $title"
  puts $handle [format "worst slack %.1f ps, total negative slack %.1f ps\n" $worst $total]
  close $handle
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> ${prefix}_$name.rpt
  puts [format "handoff timing: %s worst slack %.1f ps, total %.1f ps" $name $worst $total]
}

# Report the pins above their transition limit
set violations [sta::max_slew_violation_count]
set handle [open ${prefix}_transition.rpt w]
puts $handle "max transition of $title"
puts $handle "$violations pins above the limits of the constraints and the libraries\n"
close $handle
report_check_types -max_slew -violators -no_line_splits >> ${prefix}_transition.rpt
puts "handoff timing: $violations pins above their transition limit"

# Report the clock nets above the clock-path limit
# OpenSTA holds clock pins to the design's limit and not to the one of set_max_transition
# -clock_path, so that limit is taken from the constraints and set on the whole design, and
# only the violators on the clock network are kept.
set clock_limits [regexp -all -inline -line {^set_max_transition -clock_path ([0-9.]+) } $sdc_text]
if {[llength $clock_limits] == 0} {
  puts "handoff timing: $::env(SDC) sets no clock-path transition limit"
  exit 1
}
set clock_limit [tcl::mathfunc::min {*}[lmap {line value} $clock_limits {set value}]]
if {[catch {slow_nets $clock_limit 1 ${prefix}_clock.tmp} clock_drivers]} {
  puts "handoff timing: $clock_drivers"
  exit 1
}
file delete ${prefix}_clock.tmp
set handle [open ${prefix}_transition.rpt a]
puts $handle [format "\nclock nets above %.0f ps, by driver: %d" $clock_limit [llength $clock_drivers]]
foreach driver $clock_drivers {
  puts $handle "  $driver"
}
close $handle
puts [format "handoff timing: %d clock nets above %.0f ps" [llength $clock_drivers] $clock_limit]

# Record the figures of the session
set handle [open $::env(FIGURES) w]
puts $handle "$level $mode $kit_corner $figures(setup) $figures(hold) $violations [llength $clock_drivers]"
close $handle
puts "handoff timing: $title done"
