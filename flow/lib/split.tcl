# Repeaters on the extracted layout

# The final round repairs slew on estimated wires, and repair_design judges each net on its
# Steiner estimate. On the top, some long nets come out of the full route two to three times
# that length, across the register files under column 1 (one fill bus net: 64 um between its
# pins, about 165 um of wire, 5.0 kohm and 31 fF extracted, 192 ps at its load), so
# repair_design on the extracted layout changes nothing. This pass reads the routed layout
# with its extraction and, on each data net above the transition limit at SS, puts a repeater
# halfway between the driver and its far loads (those at least half as far from the driver as
# the farthest), which then drives them alone. A clock net above the limit whose loads all
# sit on one macro gets a clock buffer beside the macro's pins, outside the macro's edge
# nearest them: the replay queue regfile's buffer stands where it leaves the tree, east of
# the macro, and its 50 fF of pins on the west edge read 251 ps at SS. Moving that buffer
# instead meant routing its tree net again, which moved the arrivals of the registers on
# that net and cost 5.7 ps of hold at FF on a scan path. A clock net above the clock limit
# with a single load gets a clock buffer halfway along it, and one with several loads a
# second driver (below). A net into a column pin is held below the transition at which the
# column's own input wire takes its loads to the limit (flow/erc_top/column_inputs.tcl).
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
foreach {setting value} {split_rounds 1 split_buffer BUFx12f_ASAP7_75t_L split_clock_buffer BUFx12_ASAP7_75t_L \
    split_clock_limit 78.0} {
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

# Put a clock buffer beside the pins of a clock net whose loads sit on one macro, or halfway
# along a clock net with a single load; returns 1 if it went in
proc split_clock_net {net buffer_cell name} {
  global unit
  set loads {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set macros [lsort -unique [lmap iterm $loads {[$iterm getInst] getName}]]
  if {[llength $loads] == 1 && $driver ne "" && [llength [$net getBTerms]] == 0
      && ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    return [split_clock_wire $net $driver [lindex $loads 0] $buffer_cell $name]
  }
  if {[llength $macros] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      puts "split: clock net [$net getName] has a port or no driver, left for the size-up"
      return 0
    }
    return [clone_clock_driver $net $driver $loads $name]
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set px [expr {$sum_x / [llength $loads]}]
  set py [expr {$sum_y / [llength $loads]}]
  set x0 [expr {[$box xMin] / double($unit)}]
  set y0 [expr {[$box yMin] / double($unit)}]
  set x1 [expr {[$box xMax] / double($unit)}]
  set y1 [expr {[$box yMax] / double($unit)}]
  set sides [list [list [expr {$px - $x0}] [expr {$x0 - 1.0}] $py] [list [expr {$x1 - $px}] [expr {$x1 + 1.0}] $py] \
    [list [expr {$py - $y0}] $px [expr {$y0 - 1.0}]] [list [expr {$y1 - $py}] $px [expr {$y1 + 1.0}]]]
  lassign [lindex [lsort -real -index 0 $sides] 0] - x y
  insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  # The resizer appends a number to the names that it is given, so the new net is found
  # from a load pin
  [[lindex $loads 0] getNet] setSigType CLOCK
  puts [format "split: clock net %s, a clock buffer beside %s's pins at (%.1f, %.1f)" [$net getName] \
    [lindex $macros 0] $x $y]
  return 1
}

# Put a clock buffer halfway between the driver and the single load of a clock net
proc split_clock_wire {net driver load buffer_cell name} {
  lassign [pin_xy $driver] dx dy
  lassign [pin_xy $load] lx ly
  set x [expr {($dx + $lx) / 2}]
  set y [expr {($dy + $ly) / 2}]
  insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] \
    -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  [$load getNet] setSigType CLOCK
  puts [format "split: clock net %s, %.1f um from driver to load, a clock buffer at (%.1f, %.1f)" \
    [$net getName] [expr {abs($lx - $dx) + abs($ly - $dy)}] $x $y]
  return 1
}

# Give a clock net with several loads a second driver for its far half
# A leaf net of the register tree can come out of the route with its far loads above the clock
# limit: in a run of make signoff at a81a777, six leaf buffers on clkbuf_5_10_0_clk_regs read up
# to 86.6 ps at SS. A buffer in front of the far loads would clock them one stage later than
# the rest of the tree. Instead a copy of the driver, on the same input nets, takes the loads
# on the far side of the median along the wider spread of the loads, and stands halfway
# between the driver and their centre; the driver keeps the near loads. Each half then sees
# about half the wire and load, at the same depth of the tree. The net that loses its far
# loads is routed again with the new ones (split_taken_nets).
proc clone_clock_driver {net driver loads name} {
  global unit split_taken_nets
  set block [ord::get_db_block]
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[pin_xy $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [pin_xy $driver] dx dy
  set centres {}
  foreach group [list $low $high] {
    set cx 0.0
    set cy 0.0
    foreach point $group {
      set cx [expr {$cx + [lindex $point 1]}]
      set cy [expr {$cy + [lindex $point 2]}]
    }
    lappend centres [list [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]]
  }
  set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}}]
  set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
  set group [lindex [list $low $high] $far]
  lassign [lindex $centres $far] cx cy
  set x [expr {($dx + $cx) / 2}]
  set y [expr {($dy + $cy) / 2}]

  # The copy takes the driver's master and every input net of the driver
  set original [$driver getInst]
  set master [$original getMaster]
  set copy [odb::dbInst_create $block $master $name]
  if {$copy eq "NULL"} {
    utl::error FLW 98 "no copy $name of [$original getName] could be made"
  }
  foreach iterm [$original getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$input_net isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
  }
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  $copy setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $copy setPlacementStatus PLACED
  lappend split_taken_nets $net
  puts [format "split: clock net %s, %d of %d loads to a copy of %s (%s) at (%.1f, %.1f)" [$net getName] \
    [llength $group] [llength $loads] [$original getName] [$master getName] $x $y]
  return 1
}

# One round: repeaters on the nets above the limit, the new cells legalized, their nets routed
# and the layout written and extracted; returns the number of repeaters
proc split_round {round} {
  global build block split_buffer split_clock_buffer split_clock_limit split_clocks split_tag summary \
    split_taken_nets
  lassign [nets_above_limit] data_nets clock_nets
  set limit [data_limit]
  foreach net [block_pin_nets [block_pin_limits $limit] $limit] {
    if {$net ni $data_nets} {
      lappend data_nets $net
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
  set split_taken_nets {}
  set count 0
  foreach net $data_nets {
    incr count [split_data_net $net [lindex [get_lib_cells */$split_buffer] 0] ${split_tag}_${round}_$count]
  }
  foreach net $clock_nets {
    incr count [split_clock_net $net [lindex [get_lib_cells */$split_clock_buffer] 0] ${split_tag}_${round}_$count]
  }
  if {$count == 0} {
    global_route -end_incremental
    return 0
  }
  eco_report $summary "split, round $round, estimated"

  # Legalize only the new cells (flow/lib/eco.tcl)
  set changes [legalize_changed $instances_before]
  foreach kind {resized moved removed} {
    if {[llength [dict get $changes $kind]] > 0} {
      utl::error FLW 83 "the split $kind [llength [dict get $changes $kind]] instances"
    }
  }

  # Take up the wires of every net on a new cell, and of each net that lost loads to a copy,
  # and route those nets again
  set nets [dict create]
  foreach net $split_taken_nets {
    dict set nets [$net getName] $net
  }
  foreach name [dict get $changes added] {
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
