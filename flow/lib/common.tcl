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

# Stop on an unconstrained endpoint or an unclocked register
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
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
