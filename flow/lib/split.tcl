# Repeaters on the extracted layout

# The final round repairs slew on estimated wires, and repair_design judges each net on its
# Steiner estimate. On the top, some long nets come out of the full route two to three times
# that length, across the register files under column 1 (one fill bus net: 64 um between its
# pins, about 165 um of wire, 5.0 kohm and 31 fF extracted, 192 ps at its load), so
# repair_design on the extracted layout changes nothing. This pass reads the routed layout
# with its extraction and, on each data net above the transition limit at SS, puts a repeater
# halfway between the driver and its far loads (those at least half as far from the driver as
# the farthest), which then drives them alone. A clock net above the clock limit gets a
# stronger driver, timed before it is kept (mend_clock_net), and no buffer: a buffer or a copy
# of the driver would move some of the tree's loads against the rest. A net into a column pin
# is held below the transition at which the column's own input wire takes its loads to the
# limit (flow/erc_top/column_inputs.tcl).
# Only the new cells are legalized and only their nets are routed again; every other wire
# stays as routed. A round ends with extraction, and the next round, up to split_rounds, takes
# the nets still above the limit.

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl
source flow/lib/eco.tcl
set start [clock seconds]

# Read the routed layout with its extraction
# An ECO passes its own constraints in SPLIT_SDC, and its frozen clock tree gets no buffer
# (SPLIT_CLOCKS=0).
set clock_tree_built 1
if {[info exists ::env(SPLIT_SDC)]} {
  set sdc_files(func) $::env(SPLIT_SDC)
}
set split_clocks [expr {[info exists ::env(SPLIT_CLOCKS)] ? $::env(SPLIT_CLOCKS) : 1}]
# A later pass on the same layout names its repeaters and reports by SPLIT_TAG.
set split_tag [expr {[info exists ::env(SPLIT_TAG)] ? $::env(SPLIT_TAG) : "split"}]
# With SPLIT_WIRE_DELAY, a net on a path that misses setup at SS gets a repeater too where its
# wire from the driver to a load on the path takes more than that many ps (slow_wires).
set split_wire_delay [expr {[info exists ::env(SPLIT_WIRE_DELAY)] ? $::env(SPLIT_WIRE_DELAY) : 0.0}]
load_stage final $place_flavors {slow fast}
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_constraints func
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set_propagated_clock [all_clocks]
file mkdir $build/reports
set summary [open $build/reports/${split_tag}_summary.txt w]
eco_report $summary "split, before"
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
# The clock pins are held 2 ps below the SDC's 80 ps clock limit, for the difference between
# the flow's extraction and sign-off's.
# A clock mend is kept only if no load's arrival moves by more than split_clock_shift and setup
# and hold stay above the floors of the size-up's clock drivers (flow/lib/resize.tcl).
foreach {setting value} {split_rounds 1 split_buffer BUFx12f_ASAP7_75t_L \
    split_clock_limit 78.0 split_clock_margin 0.0 split_clock_shift 5.0 split_clock_setup_floor 1.0 \
    split_clock_hold_floor 3.0} {
  if {![info exists $setting]} {
    set $setting $value
  }
}

# Nets with a pin above its transition limit at SS, the scan enable free (flow/lib/reroute.tcl)
# Returns the data nets and the clock nets.
proc nets_above_limit {} {
  sta::redirect_string_begin
  free_scan_enable {report_check_types -scenes slow -max_slew -violators -no_line_splits}
  set report [sta::redirect_string_end]
  set data_nets {}
  set clock_nets {}
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} {
      # A port above the limit has no driver inside the block to split from
      puts "split: [lindex $line 0] is not an instance pin, left as it is"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} {
      utl::error FLW 81 "no net found for [lindex $line 0]"
    }
    if {[$net getSigType] eq "CLOCK"} {
      if {$net ni $clock_nets} {
        lappend clock_nets $net
      }
    } elseif {$net ni $data_nets} {
      lappend data_nets $net
    }
  }
  return [list $data_nets $clock_nets]
}

# Clock nets with a pin above the clock limit at SS
# OpenSTA does not apply the SDC's limit on clock paths to the tree's pins, so the data limit
# alone would pass them. As in the project's timing scripts, the limit is set on the design for
# this query and the clock pins are picked out; the constraints are then read again. In make
# signoff at a81a777 the tag regfile 1's tap buffer drove its pin buffer 45 um away over
# 3.0 kohm and 26 fF of routed wire, and the pin buffer's input read 128.6 ps at SS after the
# route; the size-up found no stronger tap buffer below 115 ps.
proc clock_nets_above {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -scenes slow -max_slew -violators -no_line_splits
  set report [sta::redirect_string_end]
  read_constraints func
  set nets {}
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+) +[0-9.]+ +([0-9.]+) +-[0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
      utl::error FLW 89 "unparsed line in the slew report: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    if {[llength [get_pins -quiet $name]] != 1} {
      puts [format "split: clock port %s at %.1f ps has no driver inside the block, left as it is" $name $slew]
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {$net eq "NULL"} {
      utl::error FLW 90 "no net found for $name"
    }
    puts [format "split: clock pin %s at %.1f ps, above %.1f ps" $name $slew $limit]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Data limit of the constraints, from their set_max_transition on the design
proc data_limit {} {
  global sdc_files
  set handle [open $sdc_files(func)]
  set text [read $handle]
  close $handle
  if {![regexp {(?n)^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
    utl::error FLW 91 "$sdc_files(func) sets no transition limit on the design"
  }
  return $limit
}

# Pin limits of each hardened block's inputs, from the file beside its abstract
# Returns a dict of master, port and pin limit in ps at the given transition limit
# (flow/erc_top/column_inputs.tcl); a block without the file, or a file without that limit,
# stops the pass.
proc block_pin_limits {limit} {
  global block_lef
  set limits [dict create]
  foreach master [array names block_lef] {
    set file [file join [file dirname $block_lef($master)] ${master}_inputs.txt]
    if {![file exists $file]} {
      utl::error FLW 92 "no $file with the pin limits of $master"
    }
    set handle [open $file]
    set column -1
    set count 0
    foreach line [split [read $handle] "\n"] {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {[lindex $line 0] eq "limits"} {
        set column [lsearch -exact -real [lrange $line 1 end] $limit]
        if {$column < 0} {
          utl::error FLW 93 "$file gives no pin limits for $limit ps"
        }
        continue
      }
      if {$column < 0 || ![regexp {^\S+( [0-9.]+)+$} $line]} {
        utl::error FLW 94 "unparsed line in $file: $line"
      }
      dict set limits $master [lindex $line 0] [lindex $line [expr {$column + 1}]]
      incr count
    }
    close $handle
    if {$count == 0} {
      utl::error FLW 95 "$file lists no input"
    }
  }
  return $limits
}

# Nets into hardened-block pins above their pin limits
# A block's pin is held below the transition at which its own input wire takes its loads to
# the limit (flow/erc_top/column_inputs.tcl), judged at the worst corner read.
proc block_pin_nets {pin_limits limit} {
  set nets {}
  set checked 0
  set closest {}
  set closest_margin inf
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pin_limits $master]} {
      continue
    }
    dict for {port pin_limit} [dict get $pin_limits $master] {
      set pin [get_pins -quiet [$inst getName]/$port]
      if {[llength $pin] != 1} {
        utl::error FLW 96 "no pin [$inst getName]/$port"
      }
      set slew [get_property $pin slew_max]
      incr checked
      if {$pin_limit - $slew < $closest_margin} {
        set closest_margin [expr {$pin_limit - $slew}]
        set closest [format "%s/%s at %.1f ps against %.1f ps" [$inst getName] $port $slew $pin_limit]
      }
      if {$slew <= $pin_limit} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL"} {
        utl::error FLW 97 "no net found for [$inst getName]/$port"
      }
      puts [format "split: %s/%s at %.1f ps, above its pin limit of %.1f ps for %s ps" \
        [$inst getName] $port $slew $pin_limit $limit]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  if {$checked > 0} {
    puts "split: $checked block pins checked against their limits for $limit ps, closest $closest"
  }
  return $nets
}

# Nets on the worst paths that miss setup at SS whose wire from the driver to a load on the path
# takes more than split_wire_delay ps
# The size-up judges the nets that it changes on estimates, and a net's route can come out
# longer: on the top of 84ad71c, after the size-up, the net from rebuffer9188 to
# u_column0/access_read took 45.7 ps of wire on a path 59.1 ps short.
proc slow_wires {} {
  global split_wire_delay
  set nets {}
  foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max 0] {
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne {}} {
        lassign $previous driver driver_arrival
        if {[get_property $driver direction] eq "output" && [get_property $pin direction] eq "input"
            && $arrival - $driver_arrival > $split_wire_delay && [llength [get_pins -quiet $pin]] == 1} {
          set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
          if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && $net ni $nets} {
            lappend nets $net
            puts [format "split: %s to %s, %.1f ps of wire on a path %.1f ps short" [get_full_name $driver] \
              [get_full_name $pin] [expr {$arrival - $driver_arrival}] [expr {-[get_property $path slack]}]]
          }
        }
      }
      set previous [list $pin $arrival]
    }
  }
  return $nets
}

# Location of an instance pin, in um
proc pin_xy {iterm} {
  global unit
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    utl::error FLW 82 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
  }
  return [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

# Split a data net between its driver and its far loads; returns 1 if a repeater went in
proc split_data_net {net buffer_cell name} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_xy $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_xy $iterm]]
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    puts "split: [$net getName] has a port or no driver, left as it is"
    return 0
  }
  lassign $driver dx dy
  set farthest 0.0
  foreach load $loads {
    lassign $load - x y
    set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load iterm x y
    if {abs($x - $dx) + abs($y - $dy) >= $farthest / 2} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {($dx + $sum_x / [llength $far]) / 2}]
  set y [expr {($dy + $sum_y / [llength $far]) / 2}]
  insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -load_pins $far \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  puts [format "split: %s, %d of %d loads up to %.1f um away, repeater at (%.1f, %.1f)" \
    [$net getName] [llength $far] [llength $loads] $farthest $x $y]
  return 1
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst transition in ps and the late clock arrival of each of the given load pins, at SS
proc clock_load_state {loads} {
  sta::worst_slack_cmd max
  set worst 0.0
  set arrivals {}
  foreach iterm $loads {
    set name [load_pin_name $iterm]
    set pin [get_pins $name]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    # The tree's dummy loads (clkload*) drive nothing and have no arrival
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
      lappend arrivals {}
    } else {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  return [list $worst $arrivals]
}

# Largest change of any arrival between two lists, in ps
proc arrival_shift {before after} {
  set shift 0.0
  foreach a $before b $after {
    if {$a ne {} && $b ne {}} {
      set shift [expr {max($shift, abs($b - $a))}]
    }
  }
  return $shift
}

# Judge a trial mend of a clock net: returns {} if it is kept, or the reason why not
# The loads must come under the clock limit less the margin, no load's arrival may move by
# more than split_clock_shift (the tree stays balanced at the net's depth), and the worst setup
# slack at SS and hold slack at SS and FF must stay at or above the lesser of their figures
# before and the floors.
proc clock_mend_verdict {net_name slew shift floors} {
  global split_clock_limit split_clock_margin split_clock_shift
  lassign $floors setup_floor hold_ss_floor hold_ff_floor
  set setup [worst_slack_at slow max]
  set hold_ss [worst_slack_at slow min]
  set hold_ff [worst_slack_at fast min]
  puts [format "split: clock net %s trial: loads %.1f ps, arrivals moved up to %.1f ps, setup %.1f ps, hold %.1f ps at SS, %.1f ps at FF" \
    $net_name $slew $shift $setup $hold_ss $hold_ff]
  set reasons {}
  if {$slew > $split_clock_limit - $split_clock_margin} {
    lappend reasons [format "loads at %.1f ps" $slew]
  }
  if {$shift > $split_clock_shift} {
    lappend reasons [format "arrivals moved by %.1f ps" $shift]
  }
  if {$setup < $setup_floor} {
    lappend reasons [format "setup %.1f ps" $setup]
  }
  if {$hold_ss < $hold_ss_floor || $hold_ff < $hold_ff_floor} {
    lappend reasons [format "hold %.1f ps at SS, %.1f ps at FF" $hold_ss $hold_ff]
  }
  return [join $reasons ", "]
}

# Stronger buffers of a buffer's flavor, weakest first
proc stronger_buffers {master} {
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|SL)$} $master -> strength flavor]} {
    return {}
  }
  set candidates {}
  foreach lib_cell [get_lib_cells -quiet */BUFx*_ASAP7_75t_$flavor] {
    set name [get_name $lib_cell]
    if {[get_property $lib_cell dont_use] || ![regexp "^BUFx(\[0-9\]+)f?_ASAP7_75t_$flavor\$" $name -> size]} {
      continue
    }
    if {$size > $strength} {
      lappend candidates [list $size $name]
    }
  }
  return [lmap candidate [lsort -integer -index 0 [lsort -unique $candidates]] {lindex $candidate 1}]
}

# Mend a clock net above the clock limit, timed before it is kept
# In make signoff from a clean checkout of 11a03a7 this pass copied the register tree's first
# branch buffer for two of its five loads and put a buffer halfway along the tree's root net,
# untimed: the two halves of the tree then reached their leaves 22 ps apart at FF, and hold at
# FF went from +3.0 to -17.5 ps. A copy of a driver, or a buffer in front of some loads, moves
# those loads against the rest of the tree, so the pass now only tries the stronger buffers of
# the driver's flavor, weakest first: the net keeps its wires and all its loads move together.
# A trial is kept only as clock_mend_verdict allows. A net that no stronger driver mends stays
# as it is, and is reported. Returns 1 if a stronger driver is kept.
proc mend_clock_net {net} {
  global split_clock_resized split_clock_hold_floor split_clock_setup_floor
  set net_name [$net getName]
  set loads [net_loads $net]
  set driver [$net getFirstOutput]
  if {[llength $loads] == 0 || $driver eq "NULL" || $driver eq "" || [llength [$net getBTerms]] > 0} {
    puts "split: clock net $net_name has a port, no driver or no load, left as it is"
    return 0
  }
  lassign [clock_load_state $loads] slew_before arrivals_before
  set floors [list [expr {min([worst_slack_at slow max], $split_clock_setup_floor)}] \
    [expr {min([worst_slack_at slow min], $split_clock_hold_floor)}] \
    [expr {min([worst_slack_at fast min], $split_clock_hold_floor)}]]
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  puts [format "split: clock net %s, %d loads up to %.1f ps, driver %s (%s)" $net_name [llength $loads] \
    $slew_before [$inst getName] $original]
  # The master is swapped in odb, which the timer follows; the resizer's replace_cell left the
  # parasitic estimator in a state in which the next insert_buffer stopped (EST-0104).
  foreach master [stronger_buffers $original] {
    $inst swapMaster [[ord::get_db] findMaster $master]
    lassign [clock_load_state $loads] slew arrivals
    set reason [clock_mend_verdict $net_name $slew [arrival_shift $arrivals_before $arrivals] $floors]
    if {$reason eq ""} {
      lappend split_clock_resized [$inst getName]
      puts "split: clock net $net_name, driver [$inst getName] $original to $master, kept"
      return 1
    }
    puts "split: clock net $net_name, driver as $master not kept: $reason"
  }
  $inst swapMaster [[ord::get_db] findMaster $original]
  puts "split: clock net $net_name stays above the clock limit: no stronger driver was kept"
  return 0
}

# One round: repeaters on the nets above the limit, the new cells legalized, their nets routed
# and the layout written and extracted; returns the number of repeaters
proc split_round {round} {
  global build block split_buffer split_clock_limit split_clocks split_tag summary split_clock_resized \
    split_wire_delay
  lassign [nets_above_limit] data_nets clock_nets
  set limit [data_limit]
  foreach net [block_pin_nets [block_pin_limits $limit] $limit] {
    if {$net ni $data_nets} {
      lappend data_nets $net
    }
  }
  if {$split_wire_delay > 0.0} {
    foreach net [slow_wires] {
      if {$net ni $data_nets} {
        lappend data_nets $net
      }
    }
  }
  foreach net [clock_nets_above $split_clock_limit] {
    if {$net ni $clock_nets} {
      lappend clock_nets $net
    }
  }
  if {!$split_clocks} {
    foreach net $clock_nets {
      puts "split: clock net [$net getName] is above the limit and stays, since the clock tree is frozen"
    }
    set clock_nets {}
  }
  puts "split: round $round, [llength $data_nets] data nets and [llength $clock_nets] clock nets above the limit"
  if {[llength $data_nets] + [llength $clock_nets] == 0} {
    return 0
  }
  set instances_before [open_for_changes $build/final.spef $build/final.spef]
  set split_clock_resized {}
  set count 0
  foreach net $clock_nets {
    incr count [mend_clock_net $net]
  }
  # The swaps leave nets that the parasitic estimator has not seen change; it estimates every
  # net again and the extracted wires are read back, as when the layout was opened.
  if {[llength $clock_nets] > 0} {
    estimate_parasitics -placement
    read_spef -corner slow $build/final.spef
    read_spef -corner fast $build/final.spef
  }
  foreach net $data_nets {
    incr count [split_data_net $net [lindex [get_lib_cells */$split_buffer] 0] ${split_tag}_${round}_$count]
  }
  if {$count == 0} {
    global_route -end_incremental
    return 0
  }
  eco_report $summary "split, round $round, estimated"

  # Legalize only the new cells (flow/lib/eco.tcl)
  set changes [legalize_changed $instances_before]
  if {[llength [dict get $changes removed]] > 0} {
    utl::error FLW 83 "the split removed [llength [dict get $changes removed]] instances"
  }
  # Only the clock drivers that it sized up may change master, and move when legalized
  foreach kind {resized moved} {
    foreach name [dict get $changes $kind] {
      if {$name ni $split_clock_resized} {
        utl::error FLW 83 "the split $kind $name, which is no clock driver that it sized up"
      }
    }
  }

  # Take up the wires of every net on a new cell or a clock driver sized up, and route those
  # nets again
  set nets [dict create]
  foreach name [concat [dict get $changes added] [dict get $changes resized]] {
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
  puts "split: round $round, [llength [dict get $changes added]] repeaters added, [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_${split_tag}_$round.rpt
  route_detail $build/reports/${split_tag}_drc_$round.rpt
  puts "split: round $round, [route_violations $build/reports/${split_tag}_drc_$round.rpt] violations after the detailed route"
  check_antennas -report_file $build/reports/antenna_${split_tag}_$round.rpt

  # Write and extract the layout views, and report on the constraints read again
  write_final_views split
  read_constraints func
  read_spef -corner slow $build/final.spef
  read_spef -corner fast $build/final.spef
  eco_report $summary "split, round $round, after"
  return $count
}

for {set round 1} {$round <= $split_rounds} {incr round} {
  if {[split_round $round] == 0} {
    break
  }
}
puts [format "split: run time %d min" [expr {([clock seconds] - $start) / 60}]]
close $summary
