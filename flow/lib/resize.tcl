# Size-up on the extracted layout

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl

# After the threshold swap, the top's final stage lets the resizer size cells up on the paths
# that still miss, timed on the extracted wires (flow/erc_top/top.mk). On the top, the swap alone
# left setup at -5.0 ps after the final round, which re-routes every signal net and loses
# 35 to 46 ps between its estimate and extraction (flow/lib/final.tcl). Sizing changes a
# cell's width and pins, so unlike the swap it needs a route: only the cells whose width
# changed are legalized, every other cell is locked in place, and only their nets are routed
# again. As in the swap, the resizer chooses in one session and a fresh session applies its
# choice with odb alone, since the resizer takes up the wires of the nets that it touches.
# An ECO passes its own constraints in RESIZE_SDC.
set clock_tree_built 1
if {[info exists ::env(RESIZE_SDC)]} {
  set sdc_files(func) $::env(RESIZE_SDC)
}
set phase $::env(RESIZE_PHASE)
set resize_list $build/reports/resize_list.txt
load_stage final $place_flavors {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
# The port budgets count from the extracted tree's arrivals (flow/lib/swap.tcl).
read_constraints func
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
file mkdir $build/reports

# Worst slack in ps of one scene and side, over the paths that the options select, or {}
proc scene_worst {scene side args} {
  set worst {}
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The least of a list of slacks, with {} for a side that has no path
proc least {values} {
  set result {}
  foreach value $values {
    if {$value ne {} && ($result eq {} || $value < $result)} {
      set result $value
    }
  }
  return $result
}

# The clock leaf buffer of the register or column at an endpoint, if the leaf drives only
# clock pins and the tree's load cells, or {}
proc register_leaf {endpoint} {
  set cell [get_cells -of_objects $endpoint]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] == 0} {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
  }
  if {[llength $clock_pin] != 1} {
    return {}
  }
  set net [get_nets -of_objects $clock_pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  set leaf [get_cells -of_objects $driver]
  if {![string match {BUFx*_ASAP7_75t_L} [get_property $leaf ref_name]]} {
    return {}
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name [get_cells -of_objects $load]]
    if {[get_property $load lib_pin_name] ni {CLK clk} && ![string match clkload* $name]} {
      return {}
    }
  }
  return $leaf
}

# Late clock leaves for the paths that still miss
# The port budgets count from the mean arrival of the register tree, and a register on an
# early leaf loses the difference on every path from an input port. On the top, the last
# misses after the size-up were of that kind: lkp_data[34] into c0_base_q, whose leaf arrived
# 62 ps before the mean from which the input delay counts (runs/closure_eighth_pass.rst). A
# column's clock pin has a buffer of its own, which is such a leaf too. For each endpoint
# below the margin, the leaf that clocks its register or column tries the other LVT
# buffers in turn, with the extracted wires, and keeps the one that gives the best setup slack
# over the paths into and out of its registers, provided that hold at those registers stays at
# or above the lesser of its figure before and the planned hold margin at SS and FF, the
# leaf's transition stays under the clock limit less the slew margin, and the worst setup
# slack of the whole design does not fall. The clock tree is otherwise left as built.
proc slow_early_leaves {margin hold_floor slew_limit} {
  set candidates {}
  foreach cell [get_lib_cells -quiet */BUFx*_ASAP7_75t_L] {
    if {![get_property $cell dont_use]} {
      lappend candidates [get_name $cell]
    }
  }
  set candidates [lsort -unique $candidates]
  set tried {}
  set changed 0
  while {$changed < 8} {
    set leaf {}
    foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set candidate [register_leaf [get_property $path endpoint]]
      if {$candidate ne {} && [get_full_name $candidate] ni $tried} {
        set leaf $candidate
        break
      }
    }
    if {$leaf eq {}} {
      break
    }
    set name [get_full_name $leaf]
    lappend tried $name
    set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
    set registers [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    set inputs [get_pins -of_objects $registers -filter "direction == input"]
    set outputs [get_pins -of_objects $registers -filter "direction == output"]
    set output_pin [get_full_name [get_pins -of_objects $leaf -filter "direction == output"]]
    set original [get_property $leaf ref_name]
    set design_before [scene_worst slow max]
    set setup_before [least [list [scene_worst slow max -to $inputs] [scene_worst slow max -from $outputs]]]
    set hold_ss [scene_worst slow min -to $inputs]
    set hold_ff [scene_worst fast min -to $inputs]
    set floor_ss [least [list $hold_ss $hold_floor]]
    set floor_ff [least [list $hold_ff $hold_floor]]
    set best $original
    set best_setup $setup_before
    foreach master $candidates {
      if {$master eq $original} {
        continue
      }
      replace_cell $name $master
      set setup [least [list [scene_worst slow max -to $inputs] [scene_worst slow max -from $outputs]]]
      set new_ss [scene_worst slow min -to $inputs]
      set new_ff [scene_worst fast min -to $inputs]
      set slew [get_property [get_pins $output_pin] slew_max]
      if {$setup > $best_setup + 0.5 && [scene_worst slow max] >= $design_before \
          && ($new_ss eq {} || $new_ss >= $floor_ss) && ($new_ff eq {} || $new_ff >= $floor_ff) \
          && $slew <= $slew_limit} {
        set best $master
        set best_setup $setup
      }
    }
    replace_cell $name $best
    if {$best ne $original} {
      incr changed
      puts [format "resize: clock leaf %s %s to %s for %d registers, setup %.1f to %.1f ps, hold at SS %.1f to %.1f ps, at FF %.1f to %.1f ps" \
        $name $original $best [llength $registers] $setup_before $best_setup \
        $hold_ss [scene_worst slow min -to $inputs] $hold_ff [scene_worst fast min -to $inputs]]
    } else {
      puts [format "resize: clock leaf %s kept as %s, no other buffer gained setup within the hold floor" $name $original]
    }
  }
  return $changed
}

# Clock tree buffers that drive a pin above the clock limit
# The SDC sets 80 ps on the clock paths, and OpenSTA does not apply that limit to the tree's
# pins, so the repairs and the repeater pass never see a clock net over it. In make signoff
# at bcbf4fa the top's register tree kept two such nets at SS: the root buffer beside the clock
# pin into the tree's first buffer, 80 um away (82.1 ps), and a fifth-level buffer into its far
# loads (87.3 ps at SS, 82.8 ps at FF). As in the project's timing scripts, the limit is set
# on the design for the query and the clock pins are picked out; the constraints are then read
# again. Returns a dictionary of driver cells and the worst slew in ps that they give.
proc slow_clock_drivers {limit} {
  set_max_transition $limit [current_design]
  set drivers [dict create]
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_check_types -scenes $scene -max_slew -violators -no_line_splits
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      if {![regexp {^(\S+) +[0-9.]+ +([0-9.]+) +-[0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
        utl::error FLW 77 "unparsed line in the slew report: $line"
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} {
        continue
      }
      if {[llength [get_pins -quiet $name]] != 1} {
        puts [format "resize: clock port %s at %.1f ps has no driver inside the block, left as it is" $name $slew]
        continue
      }
      set net [get_nets -of_objects [get_pins $name]]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 0 && [llength [get_ports -quiet -of_objects $net]] > 0} {
        puts [format "resize: clock pin %s at %.1f ps is driven by a port, left as it is" $name $slew]
        continue
      }
      if {[llength $driver] != 1} {
        utl::error FLW 78 "the clock pin $name has no single driver"
      }
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $cell] || [dict get $drivers $cell] < $slew} {
        dict set drivers $cell $slew
      }
    }
  }
  read_constraints func
  return $drivers
}

# Worst transition in ps at the loads of a cell's output, over both corners
proc load_slew {cell} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Late arrivals in ps at the loads of a cell's output, at SS; a load that no clock reaches (the
# tree's dummy loads) counts as 0
proc load_arrivals {cell} {
  sta::worst_slack_cmd max
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
  set arrivals {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0] rise max]
    lappend arrivals [expr {$path eq "NULL" || $path eq "" ? 0.0 : [sta::time_sta_ui [$path arrival]]}]
  }
  return $arrivals
}

# Size up the clock buffers that drive a pin above the clock limit
# Each such buffer tries the stronger buffers of its flavor in turn, weakest first, and keeps the first
# that brings every load under the limit less the margin, provided that the worst setup slack
# of the design stays at or above the lesser of its figure before and the setup floor, hold at
# SS and FF at or above the lesser of its figure before and the planned hold margin, and no
# load's arrival moves by more than the shift bound, as in the repeater pass (flow/lib/split.tcl),
# so that the tree stays balanced at the buffer's depth.
# A stronger buffer moves every register below it earlier, so the constraints are read again
# for each trial and the port budgets count from the new arrivals. The flow's extraction gave
# the same slews as sign-off, pin for pin, on the top of bcbf4fa.
proc size_clock_drivers {limit margin setup_floor hold_floor shift_bound} {
  set changed 0
  set tried {}
  set drivers [slow_clock_drivers $limit]
  puts "resize: [dict size $drivers] clock buffers drive a pin above $limit ps"
  dict for {cell slew} $drivers {
    set original [get_property [get_cells $cell] ref_name]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|SL)$} $original -> strength flavor]} {
      puts [format "resize: clock driver %s (%s) at %.1f ps is no buffer, left as it is" $cell $original $slew]
      continue
    }
    set candidates {}
    foreach lib_cell [get_lib_cells -quiet */BUFx*_ASAP7_75t_$flavor] {
      set master [get_name $lib_cell]
      if {[get_property $lib_cell dont_use] || ![regexp "^BUFx(\[0-9\]+)f?_ASAP7_75t_$flavor\$" $master -> size]} {
        continue
      }
      if {$size > $strength || ($size == $strength && $master ne $original && [string match *f_* $master])} {
        lappend candidates [list $size $master]
      }
    }
    set candidates [lsort -unique $candidates]
    set candidates [lsort -integer -index 0 $candidates]
    set setup_before [worst_slack_at slow max]
    set hold_ss [worst_slack_at slow min]
    set hold_ff [worst_slack_at fast min]
    set floor_setup [least [list $setup_before $setup_floor]]
    set floor_ss [least [list $hold_ss $hold_floor]]
    set floor_ff [least [list $hold_ff $hold_floor]]
    set arrivals_before [load_arrivals $cell]
    set chosen $original
    foreach candidate $candidates {
      set master [lindex $candidate 1]
      replace_cell $cell $master
      read_constraints func
      set new_slew [load_slew $cell]
      set setup [worst_slack_at slow max]
      set new_ss [worst_slack_at slow min]
      set new_ff [worst_slack_at fast min]
      set shift 0.0
      foreach before $arrivals_before after [load_arrivals $cell] {
        set shift [expr {max($shift, abs($after - $before))}]
      }
      puts [format "resize: clock driver %s as %s: loads up to %.1f ps, arrivals moved up to %.1f ps, setup %.1f ps, hold %.1f ps at SS, %.1f ps at FF" \
        $cell $master $new_slew $shift $setup $new_ss $new_ff]
      if {$new_slew <= $limit - $margin && $setup >= $floor_setup && $new_ss >= $floor_ss && $new_ff >= $floor_ff
          && $shift <= $shift_bound} {
        set chosen $master
        break
      }
    }
    if {$chosen ne $original} {
      incr changed
      puts [format "resize: clock driver %s %s to %s, loads %.1f to %.1f ps" $cell $original $chosen $slew [load_slew $cell]]
    } else {
      replace_cell $cell $original
      read_constraints func
      puts [format "resize: clock driver %s kept as %s at %.1f ps, no stronger buffer met the limit within the floors and the shift bound" \
        $cell $original $slew]
    }
  }
  return $changed
}

if {$phase eq "choose"} {
  report_stage_timing "resize, before"
  if {![info exists resize_setup_margin]} {
    set resize_setup_margin 10
  }
  # The hold delay cells stay as they are (flow/lib/swap.tcl). The global router is started
  # only because the resizer reports each change to it; without it, the first change stopped
  # the session in the global router's callback (signal 11).
  set_dont_use $place_dont_use
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  set_dont_use $delay_cells
  set delay_instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend delay_instances [$inst getName]
    }
  }
  set_dont_touch [get_cells $delay_instances]
  set instances_before [instance_snapshot]
  global_route -start_incremental
  if {[worst_slack_at slow max] < $resize_setup_margin} {
    repair_timing -setup -sequence sizeup -skip_last_gasp -setup_margin $resize_setup_margin
  }
  # The ECO of the next stepping keeps the clock tree as built, and passes RESIZE_SDC.
  if {[info exists resize_leaf_skew] && $resize_leaf_skew && ![info exists ::env(RESIZE_SDC)]} {
    # Only the leaves of endpoints that miss are tried: a later leaf also moves the mean
    # arrival from which the port budgets count, and on the top a trial that changed the
    # leaves of every endpoint within the 10 ps margin (eight leaves) lost 1.5 ps of its
    # estimate that way. The leaf's transition stays inside the SDC's 80 ps clock limit by
    # the slew margin.
    if {[worst_slack_at slow max] < 0} {
      slow_early_leaves 0.0 $hold_margin [expr {80.0 * (1.0 - $slew_margin / 100.0)}]
    }
  }
  # The clock tree's own slew, last, so that no later change in this session undoes it. The
  # 2 ps margin covers the route of the resized buffer's nets in the apply phase. The floors
  # of 1 ps of setup and 3 ps of hold (past the SDC's uncertainty) cover the difference
  # between the flow's slack and sign-off's on the top of bcbf4fa (+1.4 against +0.5 ps of
  # setup, +4.6 against +4.6 ps of hold at FF). RESIZE_CLOCK_LIMIT sets another limit, so
  # that the pass can be tried on a layout whose clock nets meet 80 ps.
  if {![info exists ::env(RESIZE_SDC)]} {
    set clock_limit [expr {[info exists ::env(RESIZE_CLOCK_LIMIT)] ? $::env(RESIZE_CLOCK_LIMIT) : 80.0}]
    size_clock_drivers $clock_limit 2.0 1.0 3.0 5.0
  }
  report_stage_timing "resize, chosen"
  set changes [instance_changes $instances_before]
  foreach kind {added moved removed} {
    if {[llength [dict get $changes $kind]] > 0} {
      utl::error FLW 74 "the size-up $kind [llength [dict get $changes $kind]] instances"
    }
  }
  set handle [open $resize_list w]
  foreach name [dict get $changes resized] {
    puts $handle [list $name [[[[ord::get_db_block] findInst $name] getMaster] getName]]
  }
  close $handle
  puts "resize: [llength [dict get $changes resized]] cells chosen for another size or flavor"
  exit
}

# Apply the listed changes
set block [ord::get_db_block]
set handle [open $resize_list]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set relaid {}
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 75 "cannot resize $name to $master_name"
  }
  set old [$inst getMaster]
  $inst swapMaster $master
  if {[$old getWidth] != [$master getWidth]} {
    lappend relaid $name
  }
}
puts "resize: [llength $lines] cells changed, [llength $relaid] of them to another width"
report_stage_timing "resize, before the route"

if {[llength $relaid] > 0} {
  # Legalize the wider cells with every other cell locked in place
  remove_fillers
  set snapshot [instance_snapshot]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $relaid} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set changes [instance_changes $snapshot]
  set moved [dict get $changes moved]
  foreach name $moved {
    if {$name ni $relaid} {
      utl::error FLW 76 "legalizing the resized cells moved $name"
    }
  }

  # Take up the wires of every net on a cell whose width changed and route them again
  # The global route is made anew, as in the final round on the top (flow/lib/final.tcl).
  set nets [dict create]
  foreach name $relaid {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "resize: [llength $moved] cells moved to legal sites, [dict size $nets] nets to route again"
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer \
    [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
  global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $build/reports/congestion_resize.rpt
  route_detail $build/reports/resize_drc.rpt
  puts "resize: [route_violations $build/reports/resize_drc.rpt] violations after the detailed route"
  write_final_views resize
} else {
  # Only flavors changed: every wire stands, as after the swap
  save_stage final
  write_def $build/final.def
  write_verilog -remove_cells [physical_only_masters] $build/final.v
  write_sdc -no_timestamp $build/final.sdc
  puts "resize: wrote final.odb, final.def, final.v and final.sdc"
}

# Report both corners on the constraints read again
read_constraints func
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_stage_timing "resize, after"
report_corner slow SS
report_corner fast FF
