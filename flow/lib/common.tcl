# Stage setup

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

# Take the hardened blocks' views from another folder, as an ECO of the top does
if {[info exists ::env(VIEWS_DIR)]} {
  foreach key [array names block_lef] {
    set block_lef($key) $::env(VIEWS_DIR)/[file tail $block_lef($key)]
  }
  foreach key [array names block_lib] {
    set block_lib($key) $::env(VIEWS_DIR)/[file tail $block_lib($key)]
  }
}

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

# Tell whether a pin or port is driven by a tie cell
# Port and repair buffers may stand between the tie cell and the endpoint, so the driver is
# followed back through buffers and inverters.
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
  for {set depth 0} {$depth < 32} {incr depth} {
    set drivers [get_pins -quiet -of_objects $nets -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction==input"]]
  }
  return 0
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
