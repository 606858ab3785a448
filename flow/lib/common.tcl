# Stage setup

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

# Read one mode's constraints, and stop on a name that matches nothing
proc read_constraints {mode} {
  global sdc_files
  utl::teeStringBegin
  read_sdc $sdc_files($mode)
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matches nothing|no matching).*$} $messages line]} {
    utl::error FLW 1 "$sdc_files($mode) names an object that does not exist: $line"
  }
}

# Tell whether a pin or port is driven only by tie cells
proc tied_endpoint {name} {
  set pins [get_pins -quiet $name]
  set ports [get_ports -quiet $name]
  if {[llength $pins] == 1} {
    set nets [get_nets -quiet -of_objects $pins]
  } elseif {[llength $ports] == 1} {
    set nets [get_nets -quiet [get_property $ports full_name]]
  } else {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $nets -filter "direction==output"]
  if {[llength $drivers] == 0} {
    return 0
  }
  foreach driver $drivers {
    if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 0
    }
  }
  return 1
}

# Stop on an unconstrained endpoint or an unclocked register
# An endpoint held by a tie cell (a constant output, a strap into a partition) has no timing,
# so it is counted and reported apart; every other line of check_setup stops the stage.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  set tied {}
  set problems {}
  foreach line [split $messages "\n"] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $item]} {
      continue
    }
    if {[tied_endpoint $item]} {
      lappend tied $item
    } else {
      lappend problems $item
    }
  }
  if {[llength $tied] > 0} {
    puts "check_setup: [llength $tied] endpoints held by tie cells are not timed: [lrange $tied 0 7]"
  }
  if {[llength $problems] > 0} {
    puts [join $problems "\n"]
    utl::error FLW 2 "check_setup is not clean"
  }
  puts "check_setup: clean"
}

# Open the database that a stage saved
proc load_stage {name flavors {corners slow}} {
  global build macro_masters
  read_kit $flavors $corners $macro_masters
  read_db $build/$name.odb
  read_constraints func
  set_kit_parasitics
}

# Save a stage's database under its final name only when it is complete
proc save_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}
