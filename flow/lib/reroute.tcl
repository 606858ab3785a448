# Routing a routed block again after cell changes

# Master and location of every instance
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Physical-only instances, which the ECO removes and places again
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Instances added, resized, moved and removed since a snapshot, fill aside
proc instance_changes {snapshot} {
  set changes [dict create added {} resized {} moved {} removed {}]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $snapshot $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $snapshot $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict lappend changes moved $name
    }
  }
  dict for {name record} $snapshot {
    if {![dict exists $present $name] && ![string match FILLER* [lindex $record 0]]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}
# Nets that an error message names through a pin, a port or the net itself
proc nets_in_message {message} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach token [regexp -all -inline {[^\s(),:;']+} $message] {
    set net NULL
    if {[regexp {^(.+)/([^/]+)$} $token -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "NULL"} {
      set bterm [$block findBTerm $token]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      }
    }
    if {$net eq "NULL"} {
      set net [$block findNet $token]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Route in detail, and route again where pin access fails
# On a routed block the router can stop with DRT-1231 on a pin of a net that no change
# touched, once a new neighbour has taken its access point. The wires of the nets that the
# message names are taken up and the router runs again.
proc route_detail_once {options} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* "$message $log"]} {
      error $message
    }
    set nets [nets_in_message [lindex [regexp -all -inline -line {^.*DRT-1231.*$} "$message\n$log"] end]]
    if {[llength $nets] == 0} {
      utl::error FLW 61 "DRT-1231 names no net: $message"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route: DRT-1231 on [join [lmap net $nets {$net getName}] {, }], wires taken up, route $attempt repeated"
  }
  utl::error FLW 62 "detailed routing still fails pin access after four rounds"
}

# Route in detail
# A block's setup can bound the router's iterations with route_iterations; what the bounded
# route leaves is routed again (route_leftovers). Without it the router runs to its own end.
proc route_detail {drc_report} {
  global route_iterations
  set options [list -output_drc $drc_report -verbose 1]
  if {[info exists route_iterations] && $route_iterations > 0} {
    lappend options -droute_end_iter $route_iterations
    route_detail_once $options
    route_leftovers $drc_report $options
  } else {
    route_detail_once $options
  }
}

# Violations in the router's report: type, the names of the nets, box and layer
# A report whose entries cannot all be read stops the stage.
proc drc_report_entries {drc_report} {
  set entries {}
  if {![file exists $drc_report]} {
    utl::error FLW 64 "the detailed router wrote no report $drc_report"
  }
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set number {\s*([-0-9.]+)\s*}
  foreach {-> type sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
      "^violation type: (.*)\n\\s*srcs:(.*)\n\\s*bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" \
      $text] {
    set names {}
    foreach source [regexp -all -inline {net:\S+} $sources] {
      lappend names [string range $source 4 end]
    }
    lappend entries [list $type $names $x0 $y0 $x1 $y1 $layer]
  }
  if {[llength $entries] != [route_violations $drc_report]} {
    utl::error FLW 63 "$drc_report: [route_violations $drc_report] violations, [llength $entries] read"
  }
  return $entries
}

# Net of a name in the router's report
# The report escapes brackets with a backslash. The database holds the bits of flattened
# buses with it (u_lookup_control.u_replay_queue.read_data\[31\]), so the name is looked up as
# written and then without its backslashes. Without the backslashes alone, the leftover rounds
# of the top's final round at a81a777 took up only the other net of each violation, and the
# end-of-line keep-out beside the replay queue's read_data[31] pin stayed to sign-off. A name
# found neither way stops the stage.
proc report_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 100 "the router's report names a net $name that the database does not hold"
  }
  return $net
}

# Keep the layer above a violation off the macro edge beside it
# The top's final round at a81a777 ended with an end-of-line keep-out on M4 between net5140 and
# the replay queue regfile's unconnected rdata_out[31] pin: net5140 ran up the M5 track next to
# the regfile's west edge, where its pins lie on M4, and stepped onto M4 42 nm from the edge.
# Routed again alone, it ended beside another unconnected pin of that edge each round
# (rdata_out[47], [34], [31]); blockages in front of the unconnected pins on M4 moved it to
# the connected ones. With M5 blocked in a 0.2 um strip outside that edge, the router moved
# net5140 and the wires that the strip met, and ended with no violation (a scratch round on
# that top's final layout). So for each violation within 0.25 um of a macro's edge, a
# leftover round blocks the routing layer above the violation's layer in a 0.2 um strip
# outside that edge, along its whole length, while it routes; the strips go again before
# anything is written. Returns the blockages.
proc edge_strips_create {entries} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$tech getDbUnitsPerMicron]
  set reach [expr {round(0.25 * $unit)}]
  set width [expr {round(0.2 * $unit)}]
  set strips {}
  set made [dict create]
  foreach entry $entries {
    lassign $entry type - x0 y0 x1 y1 layer_name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 101 "the router's report names a layer $layer_name that the technology does not hold"
    }
    set beside {}
    foreach step {-1 1} {
      set other [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + $step}]]
      if {$other ne "NULL"} {
        lappend beside $other
      }
    }
    set bx0 [expr {round($x0 * $unit)}]
    set by0 [expr {round($y0 * $unit)}]
    set bx1 [expr {round($x1 * $unit)}]
    set by1 [expr {round($y1 * $unit)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set edge [$inst getBBox]
      if {$bx1 < [$edge xMin] - $reach || $bx0 > [$edge xMax] + $reach
          || $by1 < [$edge yMin] - $reach || $by0 > [$edge yMax] + $reach} {
        continue
      }
      set sides [list \
        [list [expr {abs($bx0 - [$edge xMin])}] [expr {[$edge xMin] - $width}] [$edge yMin] [$edge xMin] [$edge yMax]] \
        [list [expr {abs($bx1 - [$edge xMax])}] [$edge xMax] [$edge yMin] [expr {[$edge xMax] + $width}] [$edge yMax]] \
        [list [expr {abs($by0 - [$edge yMin])}] [$edge xMin] [expr {[$edge yMin] - $width}] [$edge xMax] [$edge yMin]] \
        [list [expr {abs($by1 - [$edge yMax])}] [$edge xMin] [$edge yMax] [$edge xMax] [expr {[$edge yMax] + $width}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance sx0 sy0 sx1 sy1
      if {$distance > $reach} {
        continue
      }
      foreach other $beside {
        set key "[$inst getName] [$other getName] $sx0 $sy0"
        if {[dict exists $made $key]} {
          continue
        }
        dict set made $key 1
        lappend strips [odb::dbObstruction_create $block $other $sx0 $sy0 $sx1 $sy1]
        puts "route: [$other getName] kept off a 0.2 um strip beside [$inst getName] for the $type at ($x0, $y0)"
      }
    }
  }
  return $strips
}

# Route again where a bounded detailed route left violations
# The top's final round routed every signal net again and came down to one short on M4 by the
# router's ninth iteration, then kept it through 44 more, each of its stubborn-tile
# iterations taking five to ten minutes. The top therefore bounds the router's iterations and
# routes what is left again: the wires of the nets that the violations name are taken up and
# routed, up to route_leftover_rounds times. Taking up the signal nets whose global routes
# pass through the violations' boxes as well made it worse on that top: one short became 5,
# 14 and 54 violations over three rounds of 18, 49 and 78 nets. What is left after the last
# round stays in the report, for sign-off's routing check.
proc route_leftovers {drc_report options} {
  global route_leftover_rounds
  set rounds [expr {[info exists route_leftover_rounds] ? $route_leftover_rounds : 3}]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set entries [drc_report_entries $drc_report]
    if {[llength $entries] == 0} {
      return
    }
    set nets [dict create]
    foreach entry $entries {
      foreach name [lindex $entry 1] {
        set net [report_net $block $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    set taken 0
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
    puts "route: [llength $entries] violations left, wires of $taken nets taken up, leftover round $round"
    if {$taken == 0} {
      puts "route: no wire to take up for the violations left"
      return
    }
    set strips [edge_strips_create $entries]
    route_detail_once $options
    foreach strip $strips {
      odb::dbObstruction_destroy $strip
    }
  }
  puts "route: [route_violations $drc_report] violations left after $rounds leftover rounds"
}

# Violations that the detailed router left in its report
proc route_violations {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set handle [open $drc_report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Take up the wires of every signal net but the clock nets
# An incremental detailed route did not converge on the column. The 997 nets of an ECO kept
# 2,788 violations through 64 rounds, most of them shorts between new and kept wires, and the
# 1,864 nets of a repair round kept about 3,000 through the first rounds while the router
# stopped twice with DRT-1231 on pins of unchanged cells. Every signal net is therefore routed
# again in detail from its global route. The clock nets keep their wires, so that the tree's
# arrivals stay as routed.
# With a list of instances, the wires of the clock nets on those instances are taken up too.
proc unroute_signal_nets {{clock_instances {}}} {
  set block [ord::get_db_block]
  set count 0
  foreach name $clock_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# Masters with no signal pin, such as taps and fillers
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        continue
      }
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Free the scan enable around a script
# The functional constraints hold the enable at 0, which hides its tree from the slew count and
# the slew repairs, though sign-off checks it: 44 of the top's 84 slew pins in the third closure
# pass were SE pins. The final round and the ECOs free the enable for their slew counts and
# slew repairs.
proc free_scan_enable {script} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  uplevel 1 $script
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# Fill the rows, connect the supplies, and write and extract the layout views as final
# Only plain fillers are used (flow/lib/final.tcl gives the reasons).
proc write_final_views {label} {
  global build place_flavors platform_dir
  filler_placement [lmap flavor $place_flavors {string cat FILLER*_ASAP7_75t_$flavor}]
  check_placement -verbose
  global_connect
  check_supplies
  save_stage final
  write_def $build/final.def
  write_verilog -remove_cells [physical_only_masters] $build/final.v
  write_sdc -no_timestamp $build/final.sdc
  puts "$label: wrote final.odb, final.def, final.v and final.sdc"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/final.spef
  read_spef -corner slow $build/final.spef
  read_spef -corner fast $build/final.spef
  puts "$label: wrote final.spef"
}
