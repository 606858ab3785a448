# ECO procedures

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

# Open a routed layout for repairs, and return a snapshot of its instances
# Fill comes out so that new and resized cells find room in the rows, and goes back when the
# views are written. The global router starts in incremental mode, so that it follows each
# change of the repairs. Every net then gets a placement estimate under its extracted wires,
# so that a net that a repair changes is estimated again and not timed on its old wires
# (flow/lib/final.tcl). The estimate comes after the global router has started, as in the
# final round: made before it, the first repair stopped with EST-0104 (inconsistent
# parasitics state) in the column's ECO.
proc open_for_changes {slow_spef fast_spef} {
  global min_routing_layer max_routing_layer clock_min_routing_layer place_dont_use route_adjustment
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
  set_dont_use $place_dont_use
  set snapshot [instance_snapshot]
  remove_fillers
  if {![info exists route_adjustment]} {
    set route_adjustment 0.25
  }
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  return $snapshot
}

# Legalize only the cells that a repair added or resized, and return the changes since a snapshot
proc legalize_changed {snapshot} {
  set locked [lock_unchanged $snapshot]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [instance_changes $snapshot]
}

# Take up the wires of every net on a cell that was added, resized or moved, so that the next
# route lays only those nets again; returns the number of nets and of wires taken up
proc take_up_changed_nets {changes} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  return [list [dict size $nets] $unrouted]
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
# slack at SS in the functional mode must leave 60 ps after 45 ps a cell. An endpoint whose
# setup slack allows no HB4 gets one HB1 where that covers it: the kit's tables give an HB1
# with one small load 12.5 to 14 ps at FF and 22 to 25 ps at SS (LVT, 20 ps input, 0.36 to
# 0.72 fF), so it is taken as 10 ps of hold at FF and 15 ps at SS, and it must leave 20 ps of
# setup after 25 ps, which covers the table's 31 ps at 1.44 fF with room for its wire. The
# ECO's column had such an endpoint after its route (a port input into u_access_register,
# 0.4 ps short at FF with 66.8 ps of setup). Until the ninth closure pass an HB1 was taken as
# 8 ps at FF and had to leave 30 ps of setup, and in make signoff at f47e6af the column's mend
# then left three access register inputs 0.7 to 2.0 ps short at FF, with 49.4 to 52.1 ps of
# setup.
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
  set small [dict create]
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
      if {$count < 1} {
        continue
      }
      if {![dict exists $cells $name] || [dict get $cells $name] < $count} {
        dict set cells $name $count
      }
      set small_share [expr {($margin - $slack) / ($per_cell == 15.0 ? 10.0 : 15.0)}]
      if {![dict exists $small $name] || [dict get $small $name] < $small_share} {
        dict set small $name $small_share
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
    set cell HB4xp67_ASAP7_75t_L
    if {$count < 1 && [dict get $small $name] <= 1.0 && [dict get $setup $name] - 25 >= 20} {
      set count 1
      set cell HB1xp67_ASAP7_75t_L
    }
    if {$count < 1} {
      lappend left [format "%s (setup slack %.1f ps)" $name [dict get $setup $name]]
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [list $name] \
        -buffer_name hold_eco -net_name hold_eco_net -location $location
    }
    incr mended
    incr added $count
  }
  puts "eco: $added delay cells on $mended listed hold endpoints, [llength $left] left: [join [lrange $left 0 19] {, }]"
}
