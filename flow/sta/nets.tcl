# Net queries of the timing scripts

# Pin of an instance or of a port of the top
proc find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [[sta::top_instance] find_pin $name]
  }
  return $pin
}

# Driver of the net at a pin
proc driver_of {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set driver $pin
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  return $driver
}

# Drivers of the clock or data nets that have a pin above the limit
# Clock pins were held to the design's limit here, not to the clock-path one, so each limit is
# set on the design in turn and the clock network is told apart by pin. The report must hold
# nothing but its header and violations.
proc slow_nets {limit on_clock report} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -no_line_splits > $report
  set drivers {}
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*$|^max slew$|^Pin +Limit +Slew +Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+) +[0-9.]+ +[0-9.]+ +-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "unparsed line in $report: $line"
    }
    set pin [find_pin $name]
    if {$pin eq "NULL"} {
      error "$report names $name, which is no pin"
    }
    if {[sta::is_clock $pin] == $on_clock} {
      lappend drivers [get_full_name [driver_of $pin]]
    }
  }
  return [lsort -unique $drivers]
}

# Has a driver at least one load
proc has_loads {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set loads 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  return [expr {$loads > 0}]
}

# Drivers with loads that switch and carry no parasitics
# A driver without loads, or one held constant (ties, case analysis), has nothing to annotate.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^( +)(\S+)$} $line -> indent name]} {
      error "unparsed line in the annotation report: $line"
    }
    if {[string length $indent] > 1} {
      continue
    }
    set pin [find_pin $name]
    if {$pin eq "NULL"} {
      error "the annotation report names $name, which is no pin"
    }
    if {[has_loads $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend missing $name
    }
  }
  return $missing
}

# Read the kit's cell and macro timing at one corner
proc read_kit_liberty {corner} {
  foreach flavor {L SL} {
    foreach lib [cell_libs $flavor $corner] {
      read_liberty $lib
    }
  }
  foreach master {fakeram_256x128 fakeregfile_128x64} {
    read_liberty [macro_lib $master $corner]
  }
}

# Open the clock gates by their test enables in shift mode
# OpenSTA passes no clock through a clock gate whose SE pin is held at 1, which leaves the
# registers behind it untimed. Each SE pin is taken as 0 before the constraints are read, so
# the gate passes the clock as its enable allows, and the clock path through it is the same.
proc open_clock_gates {mode} {
  if {$mode ne "shift"} {
    return {}
  }
  set gates [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == SE"]
  if {[llength $gates] > 0} {
    set_case_analysis 0 $gates
  }
  return $gates
}
