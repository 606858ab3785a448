# Stage checks and reports

# Stop on a macro that is unplaced, off the placement grid, outside the core or overlapping another
proc check_macros {} {
  global site_width row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [expr {round($site_width * $unit)}]
  set row [expr {round($row_height * $unit)}]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "macro check: $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro check: $name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
      puts "macro check: $name is off the placement grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "macro check: $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    utl::error FLW 20 "$faults illegal macro placements"
  }
  puts "macro check: [llength $boxes] macros legal"
}

# Stop on an instance whose supply pins are not on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
          if {$open < 10} {
            puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
          }
          incr open
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 21 "$open supply pins are not connected"
  }
  puts "supply check: every supply pin connected"
}

# Print cell count, areas and utilization
proc report_floorplan {} {
  set block [ord::get_db_block]
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } else {
      incr cells
    }
  }
  set die [$block getDieArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area [standard_cell_area]
  set free [expr {[core_area] - [macro_area]}]
  puts [format "floorplan: die %.2f x %.2f um, core %.1f um2, macros %.1f um2" \
    [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}] [core_area] [macro_area]]
  puts [format "floorplan: %d cells and %d macros, cell area %.1f um2 with taps, utilization %.1f%% of the core outside macros" \
    $cells $macros $cell_area [expr {100.0 * $cell_area / $free}]]
}

# Print setup slack, violations and the share of each flavor
proc report_stage_timing {stage} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set unit [sta::time_sta_ui 1]
  set flavors [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr flavors $flavor
      incr total
    }
  }
  set shares {}
  dict for {flavor count} $flavors {
    lappend shares [format "%s %.1f%%" $flavor [expr {100.0 * $count / $total}]]
  }
  puts [format "%s: WNS %.1f ps, TNS %.1f ps at SS; %d cells (%s)" $stage \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $total [join $shares ", "]]
}

# Worst slack of one corner, in ps
# Each path group returns its own worst path, so the least of them is taken.
proc worst_slack_at {corner side} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 50 "no $side path at the $corner corner"
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write one corner's reports
proc report_corner {corner kit_corner} {
  global build
  set prefix $build/reports/final_[string tolower $kit_corner]
  report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold.txt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
    > ${prefix}_electrical.txt
  report_clock_skew -scenes $corner -digits 1 > ${prefix}_clock.txt
  report_clock_latency -scenes $corner -digits 1 >> ${prefix}_clock.txt
  puts [format "final: %s setup WNS %.1f ps, hold worst %.1f ps" $kit_corner \
    [worst_slack_at $corner max] [worst_slack_at $corner min]]
}
