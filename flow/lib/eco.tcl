# ECO procedures

# Master and location of every instance
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Pins of every signal net
proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set snapshot [$net getName] [net_pins $net]
  }
  return $snapshot
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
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

# Lock every instance that the repair left as it was, so that legalization moves only the rest
proc lock_unchanged {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} {
      continue
    }
    if {[[$inst getMaster] getName] eq [lindex [dict get $snapshot $name] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Changed instances and the instances beside them in their rows
# A new cell can take the access points of a neighbour's pins. The detailed router then stops
# with DRT-1231 on the neighbour's net if that net is still routed, so those nets are routed
# again too. Clock nets keep their wires, since the tree is frozen.
proc with_neighbours {names} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set bucket_width [expr {2 * $unit}]
  set gap [expr {$unit / 5}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket_width}]} {$x <= [$box xMax] / $bucket_width} {incr x} {
      dict lappend buckets [$box yMin],$x $inst
    }
  }
  set found [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    dict set found $name $inst
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $gap}]
    set x_max [expr {[$box xMax] + $gap}]
    for {set x [expr {$x_min / $bucket_width}]} {$x <= $x_max / $bucket_width} {incr x} {
      if {![dict exists $buckets [$box yMin],$x]} {
        continue
      }
      foreach other [dict get $buckets [$box yMin],$x] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x_min && [$other_box xMin] <= $x_max} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}

# Take up the wires of every net whose pins changed, or that reaches a changed instance or
# one beside it
proc unroute_changed {net_before changed_instances} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst [with_neighbours $changed_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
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
# On a routed block the router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, once a new neighbour has taken its access point. The wires of the nets that the
# message names are taken up and the router runs again.
proc route_detail {drc_report} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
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
    puts "eco: DRT-1231 on [join [lmap net $nets {$net getName}] {, }], wires taken up, route $attempt repeated"
  }
  utl::error FLW 62 "detailed routing still fails pin access after four rounds"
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

# Route every signal net again where the incremental route left violations
# On the column, the incremental route of 997 nets kept 2,788 violations, most of them shorts
# between new and kept wires, through 64 rounds. The wires of every signal net are then taken
# up, and the block is routed globally and in detail in full. Clock nets keep their wires,
# since the tree is frozen.
proc route_again_if_dirty {drc_report} {
  set violations [route_violations $drc_report]
  if {$violations == 0} {
    puts "eco: detailed route clean"
    return
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "eco: $violations violations after the incremental route, $count signal nets routed again"
  global_route -allow_congestion -congestion_iterations 10
  route_detail $drc_report
  set violations [route_violations $drc_report]
  puts "eco: $violations violations after the full route"
}

# Worst slack of a scene, in ps
proc scene_worst_slack {scene side} {
  set worst {}
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    utl::error FLW 63 "no $side path in scene $scene"
  }
  return $worst
}

# Pins above their transition limit in a scene
proc scene_slew_misses {scene} {
  set count 0
  sta::redirect_string_begin
  report_check_types -scenes $scene -max_slew -violators -no_line_splits
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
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

# Print and record timing and slew at each corner of the session
proc eco_report {summary stage {labels {slow SS fast FF}}} {
  set parts {}
  foreach scene [get_scenes *] {
    set label [expr {[dict exists $labels $scene] ? [dict get $labels $scene] : $scene}]
    lappend parts [format "%s setup WNS %.1f ps, hold worst %.1f ps, %d pins above their transition limit" \
      $label [scene_worst_slack $scene max] [scene_worst_slack $scene min] [scene_slew_misses $scene]]
  }
  set line [format "%s: %s; setup TNS %.1f ps" $stage [join $parts "; "] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts "eco: $line"
  puts $summary $line
}

# Print and record the cells that the ECO changed and its run time
proc eco_record {summary changes seconds} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr cells
    }
  }
  set added [llength [dict get $changes added]]
  set resized [llength [dict get $changes resized]]
  set moved [llength [dict get $changes moved]]
  set removed [llength [dict get $changes removed]]
  set base [expr {$cells - $added + $removed}]
  set lines [list \
    [format "cells: %d added, %d resized, %d moved, %d removed" $added $resized $moved $removed] \
    [format "changed: %d of %d base cells, fill, taps and macros aside (%.2f%%, limit 3%%)" \
      [expr {$added + $resized}] $base [expr {100.0 * ($added + $resized) / $base}]] \
    [format "run time: %d min %d s" [expr {$seconds / 60}] [expr {$seconds % 60}]]]
  foreach line $lines {
    puts "eco: $line"
    puts $summary $line
  }
  set handle [open $::build/reports/eco_cells.txt w]
  foreach kind {added resized moved removed} {
    foreach name [dict get $changes $kind] {
      puts $handle "$kind $name"
    }
  }
  close $handle
}

# Delay the hold endpoints that sessions of one mode each listed
# Each line of a list gives an endpoint, its hold slack and its setup slack in ps, at the
# list's corner (slow or fast, from its name). An endpoint gets HB4 delay cells for what it
# lacks of the margin, taken as 15 ps a cell at FF and 30 ps at SS, up to three. The setup
# slack at SS in the functional mode must leave 60 ps after 45 ps a cell.
proc mend_listed_hold {lists margin setup_file} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set setup [dict create]
  set handle [open $setup_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set setup {*}$line
    }
  }
  close $handle
  set cells [dict create]
  foreach list_file $lists {
    set per_cell [expr {[string match *fast* [file tail $list_file]] ? 15.0 : 30.0}]
    set handle [open $list_file]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {![regexp {^(\S+) (-?[0-9.]+) (\S+)$} $line -> name slack -]} {
        utl::error FLW 64 "unparsed line in $list_file: $line"
      }
      set count [expr {int(ceil(($margin - $slack) / $per_cell))}]
      if {![dict exists $cells $name] || [dict get $cells $name] < $count} {
        dict set cells $name $count
      }
    }
    close $handle
  }
  set mended 0
  set added 0
  set left {}
  dict for {name count} $cells {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || ![dict exists $setup $name]} {
      lappend left "$name (no pin with a setup slack)"
      continue
    }
    set allowed [expr {int(floor(([dict get $setup $name] - 60) / 45.0))}]
    set count [expr {min(3, $count, $allowed)}]
    if {$count < 1} {
      lappend left [format "%s (setup slack %.1f ps)" $name [dict get $setup $name]]
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $name] \
        -buffer_name hold_eco -net_name hold_eco_net -location $location
    }
    incr mended
    incr added $count
  }
  puts "eco: $added delay cells on $mended listed hold endpoints, [llength $left] left: [join [lrange $left 0 19] {, }]"
}
