# Top clock tree

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Buffer the scan enable
# The functional constraints hold scan_en at 0, and repair_design leaves a constant net alone,
# so every scan flop would stay on the port, far over the shift mode's slew and fanout limits.
# The case analysis is lifted for this one repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Give every constant load a tie cell nearby
# Synthesis leaves one tie cell for each value, and its net reaches ports, the columns'
# constant pins and the reset synchronizers across the strip.
foreach {tie_cell tie_pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 2 $tie_library/$tie_cell/$tie_pin
}
detailed_placement
puts "clock: scan_en drives [[$block findNet scan_en] getITermCount] pins after repair"

# Take the macros and columns off the clock
# The tree builder would give them a macro tree of their own, clocked well apart from the
# registers, so their clock pins are held off now and hung on the register tree below.
set held {}
foreach inst [find_instances {fakeregfile_128x64 erc_column}] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend held $iterm
      $iterm disconnect
    }
  }
}
puts "clock: [llength $held] macro and column clock pins held off the tree"

# Build the tree on M5
# u_lite_gate is a sink of this tree and roots the lite_clk branch below it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# Move the roots beside the clock pin
# The tree builder puts the register tree's root at the middle of the strip, 80 um from the
# pin, and the port's driver then breaks the clock slew limit on that wire.
set clock_port [lindex [$clock_net getBTerms] 0]
set port_x [[$clock_port getBBox] xCenter]
foreach iterm [$clock_net getITerms] {
  set root [$iterm getInst]
  $root setLocation [expr {$port_x - [[$root getMaster] getWidth] / 2}] [expr {round(1.0 * $unit)}]
  $root setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set touched {}

# Move a pin to a net, and note both nets for the next timing update
proc connect_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# Estimate the wires of the nets changed since the last update, and time the design again
# Only those nets are estimated, which takes milliseconds where the whole design takes seconds.
# Every arrival is dropped first, because an incremental update keeps lite_clk's old source
# latency after its gate has moved.
proc refresh_timing {} {
  global touched block
  foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net $name]
    }
  }
  set touched {}
  sta::arrivals_invalid
  sta::worst_slack_cmd max
}

# Late clock arrival at an instance pin or a port, at the slow corner, in ps
# The caller brings the timing up to date first.
proc clock_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 50 "no timing pin $name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 51 "no clock reaches $name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Walk a clock tree through its buffers
# Returns the tree's nets and the registers and clock gates that it reaches. The walk stops at
# a clock gate, whose branch is timed apart.
proc walk_tree {root} {
  set nets {}
  set registers {}
  set gates {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[is_register $inst]} {
        lappend registers $inst
      }
    }
  }
  return [list $nets $registers $gates]
}

# Registers that launch into an instance's inputs or capture from its outputs
proc neighbour_registers {target} {
  set found [dict create]
  set seen [dict create]
  foreach direction {INPUT OUTPUT} {
    set queue {}
    foreach iterm [$target getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq $direction && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend queue $net
      }
    }
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {[dict exists $seen $direction,[$net getName]]} {
        continue
      }
      dict set seen $direction,[$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $target || [[$inst getMaster] isBlock]} {
          continue
        }
        set facing [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
        if {[$iterm getIoType] ne $facing} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach next [$inst getITerms] {
          set next_net [$next getNet]
          if {[$next getIoType] eq $direction && $next_net ne "NULL" && [$next_net getSigType] eq "SIGNAL"} {
            lappend queue $next_net
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc mean_arrival {registers} {
  sta::worst_slack_cmd max
  set times {}
  foreach inst $registers {
    lappend times [clock_arrival [iterm_name [clock_pin $inst]]]
  }
  return [mean $times]
}

# The load of a tree net nearest a point: its distance and place in um and its late arrival
# in ps. A new pin on the net branches off there and arrives about as late.
proc nearest_load {net x y} {
  global unit
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] ok load_x load_y
    set load_x [expr {$load_x / double($unit)}]
    set load_y [expr {$load_y / double($unit)}]
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $iterm $load_x $load_y]
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best distance iterm load_x load_y
  return [list $distance [clock_arrival [iterm_name $iterm]] $load_x $load_y]
}

# Hang clock pins on the tree net that brings the clock closest to a target arrival
# The nets with a load near the pins are tried, those nearest the target first, and the pins
# stay on the best. With a buffer, the pins get a net of their own, driven by a buffer that
# sits where it branches off the tree, so that the tree's own loads see no long wire. Where
# every net near the pins is early, buffers are added in front until they reach the target.
# With an output reach, the buffer stands no further than that from the pins, so that a heavy
# pin load is not driven over a long wire; the tree net then carries the rest of the way. With
# an outline (x0 y0 x1 y1 in um) of the instance that owns the pins, the buffer stays outside
# it, on the side of the pins.
#
# With a tap buffer, the tree net carries no wire towards the pins at all: the tap buffer
# stands at the tree load nearest the pins and drives the wire to the pin buffer, and the delay
# buffers stand beside the tap. Any tree net with a load within the tap reach of the pins may
# then serve, the early ones near the root too. In make signoff at daa252e the delay buffers
# of two regfiles stood beside the pins and hung on the register tree's root net, whose wire
# then read 100.0 and 108.6 ps at SS against the 80 ps clock limit, and the tag regfile 1 was
# left on a late net 11 ps after its target, because only nets with a load within 30 um
# were tried.
proc hang_clock_pin {iterms target tree_nets buffer_master {out_reach 0.0} {outline {}} {tap_master {}} {tap_reach 40.0}} {
  global block unit touched
  set iterm [lindex $iterms 0]
  set name [iterm_name $iterm]
  set tag [string map {. _ / _ \\ {} [ {} ] {}} [[$iterm getInst] getName]]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set pin_x [expr {$pin_x / double($unit)}]
  set pin_y [expr {$pin_y / double($unit)}]
  set load $iterm
  set buffer ""
  set tap ""
  set allowance 0.0
  if {$buffer_master ne ""} {
    set load [add_clock_buffer $iterm $buffer_master $pin_x [expr {$pin_y - 2.0}] clkbuf_$tag clk_$tag]
    set buffer [$load getInst]
    foreach other [lrange $iterms 1 end] {
      connect_pin $other [[$buffer findITerm Y] getNet]
    }
    set allowance 25.0
  }
  if {$buffer ne "" && $tap_master ne ""} {
    set load [add_clock_buffer $load $tap_master $pin_x [expr {$pin_y - 4.0}] clktap_$tag clk_tap_$tag]
    set tap [$load getInst]
    set allowance 45.0
  }

  # Estimate the arrival that each net near the pins would give
  sta::worst_slack_cmd max
  set estimates {}
  set reaches {30 1000}
  if {$tap ne ""} {
    set reaches [list [expr {$out_reach + $tap_reach}]]
  }
  foreach reach $reaches {
    foreach net $tree_nets {
      set load_point [nearest_load $net $pin_x $pin_y]
      if {$load_point eq ""} {
        continue
      }
      lassign $load_point distance arrival x y
      if {$distance <= $reach} {
        lappend estimates [list $net [expr {$arrival + $allowance + 0.2 * $distance}] $x $y]
      }
    }
    if {[llength $estimates] >= 4} {
      break
    }
  }

  # Try the best few, correcting the estimates by the error of the last try
  # A net that is early counts as better than one equally late, because buffers can delay the
  # pins but nothing can advance them. A pin moves from net to net without being left open,
  # because OpenSTA crashes on a generated clock whose source pin is timed while it hangs on
  # no net.
  set best ""
  set bias 0.0
  set tries [expr {$tap eq "" ? 3 : 4}]
  for {set try 0} {$try < $tries && [llength $estimates] > 0} {incr try} {
    set ranked {}
    foreach entry $estimates {
      lassign $entry net estimate x y
      set early [expr {$target - $estimate - $bias}]
      lappend ranked [list [expr {$early >= 0 ? $early : -3.0 * $early}] $net $estimate $x $y]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] score net estimate x y
    set estimates [lsearch -all -inline -not -index 0 $estimates $net]
    place_hang_buffers $buffer $tap $x $y $pin_x $pin_y $out_reach $outline
    connect_pin $load $net
    refresh_timing
    set arrival [clock_arrival $name]
    set bias [expr {$arrival - $estimate}]
    set early [expr {$target - $arrival}]
    set score [expr {$early >= 0 ? $early : -3.0 * $early}]
    if {$best eq "" || $score < [lindex $best 2]} {
      set best [list $net $arrival $score $x $y]
    }
  }
  lassign $best net arrival score x y
  if {$tap ne ""} {
    place_hang_buffers $buffer $tap $x $y $pin_x $pin_y $out_reach $outline
  } elseif {$buffer ne ""} {
    lassign [buffer_spot $x $y $pin_x $pin_y $out_reach $outline] x y
    move_clock_buffer $buffer $x $y
  } else {
    set x $pin_x
    set y $pin_y
  }
  connect_pin $load $net
  refresh_timing

  # Hold the wire from the tap and the pins' own net to the clock build aim, and measure the
  # arrival again with the sizes kept
  global clock_build_slew
  foreach driver [list $tap $buffer] {
    if {$driver ne ""} {
      set driven [[$driver findITerm Y] getNet]
      set slew [size_tree_net $driven $clock_build_slew]
      if {$slew > $clock_build_slew} {
        puts [format "clock: %s at %.1f ps (estimate), above the %.1f ps aim with its strongest driver" \
          [$driven getName] $slew $clock_build_slew]
      }
    }
  }
  set arrival [clock_arrival $name]

  lassign [delay_clock_pin $load $name $x $y $tag $target $arrival] arrival load
  puts [format "clock: %s at %.1f ps, target %.1f ps, from %s%s" $name $arrival $target [$net getName] \
    [expr {$tap eq "" ? "" : [format " tapped at (%.1f, %.1f)" $x $y]}]]
  return [list $arrival $load]
}

# Place the buffers between a tree load point and the pins: the pin buffer at its spot
# (buffer_spot), the tap buffer, if any, at the load point
proc place_hang_buffers {buffer tap x y pin_x pin_y out_reach outline} {
  if {$buffer eq ""} {
    return
  }
  move_clock_buffer $buffer {*}[buffer_spot $x $y $pin_x $pin_y $out_reach $outline]
  if {$tap ne ""} {
    move_clock_buffer $tap $x $y
  }
}

# Where a buffer between a tree load point and the pins stands: at the load point, or no
# further than the output reach from the pins on the line between them
# A spot inside the owner's outline, or beyond it from the pins, moves to 3 um outside the
# outline's edge nearest the pins. In make signoff at b744ec9 the tag regfile 1 had its
# clock buffer legalized 1.2 um right of the macro, whose clock pins are on its left edge; the
# routed net went round the macro, and its pins read 113 ps at SS, 47.5 ps after the buffer.
proc buffer_spot {x y pin_x pin_y out_reach {outline {}}} {
  set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
  if {$out_reach > 0.0 && $distance > $out_reach} {
    set share [expr {$out_reach / $distance}]
    set x [expr {$pin_x + ($x - $pin_x) * $share}]
    set y [expr {$pin_y + ($y - $pin_y) * $share}]
  }
  if {$outline eq ""} {
    return [list $x $y]
  }
  lassign $outline x0 y0 x1 y1
  set edges [list [list [expr {abs($pin_x - $x0)}] left] [list [expr {abs($pin_x - $x1)}] right] \
    [list [expr {abs($pin_y - $y0)}] bottom] [list [expr {abs($pin_y - $y1)}] top]]
  set side [lindex [lsort -real -index 0 $edges] 0 1]
  switch $side {
    left { set outside [expr {$x < $x0 - 1.0}] }
    right { set outside [expr {$x > $x1 + 1.0}] }
    bottom { set outside [expr {$y < $y0 - 1.0}] }
    top { set outside [expr {$y > $y1 + 1.0}] }
  }
  if {$outside} {
    return [list $x $y]
  }
  switch $side {
    left { return [list [expr {$x0 - 3.0}] [expr {max($y0, min($y1, $pin_y - 1.0))}]] }
    right { return [list [expr {$x1 + 3.0}] [expr {max($y0, min($y1, $pin_y - 1.0))}]] }
    bottom { return [list [expr {max($x0, min($x1, $pin_x))}] [expr {$y0 - 3.0}]] }
    top { return [list [expr {max($x0, min($x1, $pin_x))}] [expr {$y1 + 3.0}]] }
  }
}

proc move_clock_buffer {buffer x y} {
  global unit touched
  $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

# Delay an early clock pin with buffers in front of the load that hangs on the tree
# A buffer that takes the pin further from the target than it was is taken out again.
# Returns the pin's arrival and the new front load.
proc delay_clock_pin {load name x y tag target arrival} {
  global added_buffers
  set step [llength [lsearch -all -glob $added_buffers clkdly_${tag}_*]]
  set first $step
  while {$target - $arrival > 10.0 && $step < $first + 8} {
    set input [add_clock_buffer $load BUFx2_ASAP7_75t_L $x $y clkdly_${tag}_$step clk_dly_${tag}_$step]
    refresh_timing
    set delayed [clock_arrival $name]
    if {abs($target - $delayed) >= abs($target - $arrival)} {
      remove_clock_buffer $input $load
      break
    }
    set load $input
    set arrival $delayed
    incr step
  }
  if {$step > $first} {
    puts [format "clock: %d delay buffers in front of %s" [expr {$step - $first}] $name]
  }
  return [list $arrival $load]
}

# Take out a buffer put in front of a load
proc remove_clock_buffer {input load} {
  global added_buffers
  set buffer [$input getInst]
  set output [[$buffer findITerm Y] getNet]
  connect_pin $load [$input getNet]
  set added_buffers [lsearch -all -inline -not -exact $added_buffers [$buffer getName]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  refresh_timing
}

# Put a buffer in front of a pin and return the buffer's input
proc add_clock_buffer {iterm master x y inst_name net_name} {
  global block unit added_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
  lappend added_buffers $inst_name
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    connect_pin $input $old
  }
  connect_pin [$buffer findITerm Y] $net
  connect_pin $iterm $net
  return $input
}

# Column latency from its slow view
# The view's min_clock_tree_path is the column's macros, which the column clocks early on
# purpose, so its max_clock_tree_path stands for the registers. A view written from a column
# without a tree has no minimum latency, and its arcs count from an ideal clock, so its
# latency is taken as zero.
proc column_latency {} {
  global block_lib
  set file [open $block_lib(erc_column,slow)]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk"\).*?min_clock_tree_path;.*?values\("([-0-9.e]+)"\).*?max_clock_tree_path;.*?values\("([-0-9.e]+)"\)} \
      $text -> least most]} {
    utl::error FLW 52 "$block_lib(erc_column,slow) gives no clock tree latency on clk"
  }
  if {$least <= 0.0} {
    puts "clock: the column view has no tree inside, so its latency counts as 0 ps"
    return 0.0
  }
  puts [format "clock: column latency %.1f ps (macros from %.1f ps in its view)" $most $least]
  return $most
}

set added_buffers {}

# Repeaters along each root's own wire
# The roots stand beside the clock pin, and the tree's first buffer near the middle of the
# strip. In make signoff from a clean checkout of 11a03a7 the register tree's root net spanned
# 125 um and read above the clock limit once routed, and the repeater put in on the routed top
# delayed the whole register tree against the columns and the lite_clk branch, which this
# script balances against it below. Repeaters put in here, before the tree's arrivals are
# measured, count in every target below. A root's wire is cut into pieces of at most
# root_span um, between the root and its one load.
set root_span 50.0
foreach iterm [$clock_net getITerms] {
  set root [$iterm getInst]
  set output [$root findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach load [[$output getNet] getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    puts "clock: root [$root getName] drives [llength $loads] pins, no repeaters on its wire"
    continue
  }
  set load [lindex $loads 0]
  lassign [$output getAvgXY] ok root_x root_y
  lassign [$load getAvgXY] ok load_x load_y
  set root_x [expr {$root_x / double($unit)}]
  set root_y [expr {$root_y / double($unit)}]
  set load_x [expr {$load_x / double($unit)}]
  set load_y [expr {$load_y / double($unit)}]
  set span [expr {abs($load_x - $root_x) + abs($load_y - $root_y)}]
  set count [expr {int(ceil($span / $root_span)) - 1}]
  # Each repeater goes in front of the last, from the load back towards the root
  for {set i $count} {$i >= 1} {incr i -1} {
    set share [expr {double($i) / ($count + 1)}]
    set load [add_clock_buffer $load BUFx12_ASAP7_75t_L [expr {$root_x + $share * ($load_x - $root_x)}] \
      [expr {$root_y + $share * ($load_y - $root_y)}] clkbuf_root_${i}_[$root getName] clk_root_${i}_[$root getName]]
  }
  puts [format "clock: root %s spans %.1f um to its load, %d repeaters" [$root getName] $span [expr {max($count, 0)}]]
}
refresh_timing

# Hold the tree's nets to the clock build aim on the estimate
# The tree is built and balanced on placement estimates, and its routed wires come out slower:
# in make signoff from a clean checkout of 145e4f4, clknet_5_10_0_clk_regs (BUFx12, 8 leaf
# buffers) read up to 86.3 ps at SS once routed where its estimate had stayed under the 64 ps
# aim then in use, at least 1.35 times its estimate. Once routed, only a stronger driver can
# mend such a net without moving its loads against the rest of the tree, and on that net even
# a BUFx24 gave 79.4 ps. So the tree is held here, before any arrival is measured, to the 80 ps
# clock limit divided by 1.45 (55 ps): a net above it first tries stronger drivers of its
# buffer's kind, and a net that even the strongest leaves above it, whose slew is then the
# wire's, has its loads split in two halves along their wider spread, each half driven by a
# buffer of the net's own size at its middle. The deepest nets go first, so that each buffer is
# judged with the inputs of the loads that it finally drives, and the arrivals that the targets
# below are measured from include every change.
set clock_build_slew 55.0
proc tree_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set pin [get_pins [iterm_name $iterm]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The middle of a list of instance pins, in um
proc pins_middle {iterms} {
  global unit
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs [expr {$x / double($unit)}]
    lappend ys [expr {$y / double($unit)}]
  }
  return [list [mean $xs] [mean $ys]]
}

# Split a tree net's loads in two halves along their wider spread, and drive the second half
# from a copy of the net's driver beside its own middle. Returns the new net.
proc split_tree_net {net} {
  global unit block touched
  set buffer [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap load [lrange $sorted 0 [expr {$half - 1}]] {lindex $load 0}]
  set second [lmap load [lrange $sorted $half end] {lindex $load 0}]
  set name [$buffer getName]_split
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  connect_pin [$copy findITerm A] [[$buffer findITerm A] getNet]
  connect_pin [$copy findITerm Y] $copy_net
  foreach iterm $second {
    connect_pin $iterm $copy_net
  }
  lassign [pins_middle $first] x y
  $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  lassign [pins_middle $second] x y
  $copy setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $copy setPlacementStatus PLACED
  lappend touched [[[$buffer findITerm A] getNet] getName] [$net getName]
  return $copy_net
}

# Try the stronger drivers of a tree net's buffer, from the next size up, until its loads come
# within the aim; the buffer keeps its size where none does. Returns the loads' worst slew.
set tree_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc size_tree_net {net aim} {
  global tree_sizes touched
  set buffer [[$net getFirstOutput] getInst]
  set master [[$buffer getMaster] getName]
  set index [lsearch -exact $tree_sizes $master]
  set slew [tree_load_slew $net]
  if {$index < 0 || $slew <= $aim} {
    return $slew
  }
  foreach candidate [lrange $tree_sizes [expr {$index + 1}] end] {
    replace_cell [$buffer getName] $candidate
    lappend touched [$net getName] [[[$buffer findITerm A] getNet] getName]
    refresh_timing
    set sized [tree_load_slew $net]
    if {$sized <= $aim} {
      puts [format "clock: %s %s to %s, loads %.1f to %.1f ps (estimate)" [$buffer getName] $master $candidate \
        $slew $sized]
      return $sized
    }
  }
  replace_cell [$buffer getName] $master
  lappend touched [$net getName] [[[$buffer findITerm A] getNet] getName]
  refresh_timing
  return $slew
}

# Size or split the nets of a list, in its order, whose loads read above an aim on the
# parasitics in use
proc hold_tree_nets {nets aim label} {
  set sized 0
  set split 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set slew [tree_load_slew $net]
    if {$slew <= $aim} {
      continue
    }
    set after [size_tree_net $net $aim]
    if {$after <= $aim} {
      incr sized
      continue
    }
    set load_count [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]]
    if {$load_count < 2} {
      puts [format "clock: %s drives one load at %.1f ps (%s), above the %.1f ps aim" [$net getName] $slew $label $aim]
      continue
    }
    set copy_net [split_tree_net $net]
    refresh_timing
    incr split
    set halves {}
    foreach half [list $net $copy_net] {
      lappend halves [format %.1f [size_tree_net $half $aim]]
    }
    puts [format "clock: %s split, %d loads at %.1f ps, halves at %s ps (%s)" [$net getName] $load_count $slew \
      [join $halves { and }] $label]
  }
  puts "clock: $sized tree nets sized and $split split to hold their loads to [format %.1f $aim] ps ($label)"
  return [expr {$sized + $split}]
}
hold_tree_nets [lreverse [lindex [walk_tree $clock_net] 0]] $clock_build_slew estimate

# Hold the tree's nets to the clock route aim on a global route
# The placement estimate takes each net's wire as a Steiner tree, and misses the detours that
# the router takes. On the routed top of make signoff at d03d2ac, against the flow's extraction
# at the routing stage, the placement estimate read clknet_5_10_0_clk_regs at 41.5 ps for
# 79.7 ps extracted, clknet_0_clk_regs at 33.8 for 73.4 ps and clknet_5_11_0_clk_regs at 43.8
# for 68.9 ps, while a global route of the same database read them at 68.2, 66.1 and 66.5 ps;
# over the nets above 50 ps the extracted figure was at most 1.18 times the global route's.
# (The same clknet_5_10_0_clk_regs read 86.3 ps in a clean run of 145e4f4.) So the design is
# routed globally here, and each net whose loads read above 60 ps on that route takes one
# step: its driver goes to the next stronger buffer of its kind, or, where it is the strongest
# already, its loads are split in two halves as above. A changed net loses its global route
# (the estimate falls back to the Steiner tree), so every step is judged on a new global
# route, for up to four rounds. The global route is dropped afterwards, and the targets below
# are measured on the placement estimate as before. On a trial top (d03d2ac with a placed
# column's views), BUFx24 in place of the BUFx12 of clknet_5_10_0_clk_regs took it from 71.7
# to 58.9 ps on a new global route; each global route gives somewhat other figures, since the
# router's detours change with the design.
set clock_route_slew 60.0
proc route_estimate {} {
  global min_routing_layer max_routing_layer route_adjustment
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# The clock nets above an aim, worst first, as pairs of net and slew
# With a list of nets, only those are looked at, in their order.
proc clock_nets_above {aim {nets {}}} {
  global block
  if {$nets eq {}} {
    set nets [$block getNets]
  }
  set above {}
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" && [$net getFirstOutput] ne ""} {
      set slew [tree_load_slew $net]
      if {$slew > $aim} {
        lappend above [list $net $slew]
      }
    }
  }
  return $above
}

# One step for each net above the aim: a stronger driver, or with split allowed a split
# Returns the number of nets changed.
proc route_step {above allow_split label} {
  global tree_sizes touched
  set changed 0
  foreach entry $above {
    lassign $entry net slew
    set buffer [[$net getFirstOutput] getInst]
    set master [[$buffer getMaster] getName]
    set index [lsearch -exact $tree_sizes $master]
    if {$index >= 0 && $index < [llength $tree_sizes] - 1} {
      set stronger [lindex $tree_sizes [expr {$index + 1}]]
      replace_cell [$buffer getName] $stronger
      lappend touched [$net getName] [[[$buffer findITerm A] getNet] getName]
      puts [format "clock: %s %s to %s, loads at %.1f ps (%s)" [$buffer getName] $master $stronger $slew $label]
      incr changed
    } elseif {$allow_split && [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]] >= 2} {
      split_tree_net $net
      puts [format "clock: %s split, loads at %.1f ps (%s)" [$net getName] $slew $label]
      incr changed
    } else {
      puts [format "clock: %s left at %.1f ps (%s), no stronger driver%s" [$net getName] $slew $label \
        [expr {$allow_split ? " and one load" : ""}]]
    }
  }
  return $changed
}
for {set round 1} {$round <= 4} {incr round} {
  route_estimate
  set above [clock_nets_above $clock_route_slew [lreverse [lindex [walk_tree $clock_net] 0]]]
  puts "clock: global route round $round, [llength $above] tree nets above [format %.1f $clock_route_slew] ps"
  if {[llength $above] == 0 || [route_step $above 1 "global route, round $round"] == 0} {
    break
  }
}
estimate_parasitics -placement
set touched {}
lassign [walk_tree $clock_net] tree_nets registers gates
set core_mean [mean_arrival $registers]
puts [format "clock: %d registers on clk, mean arrival %.1f ps" [llength $registers] $core_mean]

# Hang the columns
# A column's pin is clocked ahead of the top registers that talk to it by the column's own
# latency, so that its registers line up with theirs. A column with a tree inside needs its
# clock earlier than any net of the register tree gives it, so the columns then get a trunk
# of their own from the clock pin, with a trunk buffer and a pin buffer beside each column's
# pin, and the register tree is delayed below the clock pin by as much as the latest column
# misses its target.
set latency [column_latency]
# The columns aim a lag behind their registers, for the reason given at the lite_clk branch
# below: their trunks' delay buffers keep their estimated delay once routed, while the register
# tree comes out slower. In make signoff at daa252e, against the clk registers' mean, column 0
# (8 delay buffers) came out 28 ps earlier than its estimate, columns 1 and 2 about 6 ps, and
# column 3 (none) 2.5 ps later; the worst setup paths of that top ran into column 0.
set column_clock_lag 15.0
set columns {}
set lateness 0.0
set trunk_net $clock_net
foreach iterm $held {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "erc_column"} {
    continue
  }
  set target [expr {[mean_arrival [neighbour_registers $inst]] - $latency + $column_clock_lag}]
  if {$latency > 0.0} {
    lassign [$iterm getAvgXY] ok x y
    set x [expr {$x / double($unit)}]
    set y [expr {$y / double($unit)}]
    set load [add_clock_buffer $iterm BUFx12_ASAP7_75t_L $x [expr {$y - 2.0}] clkbuf_[$inst getName] clk_[$inst getName]]
    set trunk [add_clock_buffer $load BUFx12_ASAP7_75t_L $x [expr {$y - 4.0}] \
      clkbuf_trunk_[$inst getName] clk_trunk_[$inst getName]]
    connect_pin $trunk $trunk_net
    # Split the trunk between two columns with a repeater halfway
    # The trunk net from column 0's trunk buffer to column 1's spans 79 um. Routed straight it
    # read 51.8 ps at SS (routed top of commit 1cb0de5), but in make signoff of commit 3093f99
    # the router took it 33 um down into the strip and back, some 150 um of M4 and M5, and it
    # read 132.7 ps against 80. A wire's slew grows with the square of its length, so a half
    # as long stays under the limit even on such a detour.
    if {$trunk_net ne $clock_net} {
      set previous [[$trunk_net getFirstOutput] getInst]
      lassign [$previous getLocation] previous_x previous_y
      add_clock_buffer $trunk BUFx12_ASAP7_75t_L [expr {($previous_x / double($unit) + $x) / 2.0}] \
        [expr {$y - 4.0}] clkbuf_trunk_half_[$inst getName] clk_trunk_half_[$inst getName]
    }
    set trunk_net [[[$trunk getInst] findITerm Y] getNet]
    refresh_timing
    set arrival [clock_arrival [iterm_name $iterm]]
    puts [format "clock: %s at %.1f ps on the column trunk, target %.1f ps" [iterm_name $iterm] $arrival $target]
  } else {
    lassign [hang_clock_pin $iterm $target $tree_nets BUFx12_ASAP7_75t_L] arrival load
  }
  lappend columns [list $iterm $load]
  set lateness [expr {max($lateness, $arrival - $target)}]
}

# Delay the register tree below the clock pin
if {$latency > 0.0 && $lateness > 10.0} {
  set entries {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [$inst getName] ni $added_buffers} {
      lappend entries $iterm
    }
  }
  # Add one buffer, then as many as that one's delay says are missing, until the mean is met
  set start_mean $core_mean
  set step 0
  set count 1
  while {$count > 0 && $step < 30} {
    for {set i 0} {$i < $count} {incr i} {
      foreach iterm $entries {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] ok x y
        add_clock_buffer $iterm BUFx4_ASAP7_75t_L [expr {$x / double($unit)}] [expr {$y / double($unit)}] \
          clkdly_tree_${step}_[$inst getName] clk_dly_tree_${step}_[$inst getName]
      }
      incr step
    }
    refresh_timing
    set core_mean [mean_arrival $registers]
    set each [expr {max(($core_mean - $start_mean) / $step, 5.0)}]
    set count [expr {int(floor(($lateness - ($core_mean - $start_mean)) / $each))}]
  }
  puts [format "clock: register tree delayed by %.1f ps with %d buffers, mean arrival %.1f ps" \
    [expr {$core_mean - $start_mean}] $step $core_mean]

  # Bring each column back to its target
  foreach column $columns {
    lassign $column iterm load
    set inst [$iterm getInst]
    set target [expr {[mean_arrival [neighbour_registers $inst]] - $latency + $column_clock_lag}]
    lassign [$iterm getAvgXY] ok x y
    delay_clock_pin $load [iterm_name $iterm] [expr {$x / double($unit)}] [expr {$y / double($unit) - 2.0}] \
      [$inst getName] $target [clock_arrival [iterm_name $iterm]]
  }
}

# Balance the lite_clk branch into the core tree
# The gate takes its clock from a buffer on the clock pin's own net, and the branch is delayed
# behind the gate's output. With both corners loaded, OpenSTA takes a generated clock's early
# source latency from the fast corner, so delay ahead of the gate counted about half at hold:
# the old chain of 15 buffers there gave lite_clk registers 240 ps of false hold skew, and their
# repair cost 1,400 hold buffers and some 65 ps of setup.
#
# The branch aims a lag behind the core mean. Its delay is a chain of buffers side by side,
# which routing leaves as the estimate gave it, while the register tree's long wires come out
# slower once routed. In make signoff at daa252e the branch was balanced 3 ps behind the core
# registers on the placement estimate, and the routed top then had the lite_clk registers
# 24 ps ahead of the clk registers at SS (547.3 against 571.4 ps) and 32 ps ahead at FF; the
# flow's own extraction gave the same 24 ps. The clk tree had come out 30 ps later than its
# estimate, the branch 2 ps. Hold from the lite_clk registers into the clk registers at FF
# was then 3.9 ps short (table_base into c0_base_q, whose setup from lkp_data left no room
# for delay cells).
set lite_clock_lag 25.0
set lite_target [expr {$core_mean + $lite_clock_lag}]
foreach gate $gates {
  set gate_pin [clock_pin $gate]
  set gate_output [$gate findITerm GCLK]
  set branch_net [$gate_output getNet]
  lassign [walk_tree $branch_net] lite_nets lite_registers
  set old_net [$gate_pin getNet]
  set tag [string map {. _} [$gate getName]]
  lassign [$gate_pin getAvgXY] ok x y
  set gate_x [expr {$x / double($unit)}]
  set gate_y [expr {$y / double($unit)}]
  set feed [add_clock_buffer $gate_pin BUFx4_ASAP7_75t_L $gate_x [expr {$gate_y - 2.0}] clkbuf_$tag clk_$tag]
  connect_pin $feed $clock_net

  # Remove the buffers that fed only the gate, up to the clock pin
  while {[$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
    set old_buffer [[$old_net getFirstOutput] getInst]
    set input_net [[$old_buffer findITerm A] getNet]
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $old_net]
    set added_buffers [lsearch -all -inline -not -exact $added_buffers [$old_buffer getName]]
    foreach iterm [$old_buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $old_net
    set old_net $input_net
    lappend touched [$old_net getName]
  }
  refresh_timing

  # Delay the branch behind the gate until its registers meet the core mean and the lag
  # Each buffer goes between the gate and the one before it, and one that takes the mean
  # further from the target than it was is taken out again.
  set arrival [mean_arrival $lite_registers]
  set step 0
  while {$lite_target - $arrival > 10.0 && $step < 40} {
    set net [odb::dbNet_create $block clk_dly_${tag}_$step]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkdly_${tag}_$step]
    lappend added_buffers [$buffer getName]
    $buffer setLocation [expr {round($gate_x * $unit)}] [expr {round(($gate_y + 2.0) * $unit)}]
    $buffer setPlacementStatus PLACED
    set first [$gate_output getNet]
    connect_pin $gate_output $net
    connect_pin [$buffer findITerm A] $net
    connect_pin [$buffer findITerm Y] $first
    refresh_timing
    set delayed [mean_arrival $lite_registers]
    if {abs($lite_target - $delayed) >= abs($lite_target - $arrival)} {
      connect_pin $gate_output $first
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set added_buffers [lrange $added_buffers 0 end-1]
      refresh_timing
      break
    }
    set arrival $delayed
    incr step
  }
  puts [format "clock: %d registers behind %s with %d delay buffers, mean arrival %.1f ps (target %.1f ps), gate at %.1f ps" \
    [llength $lite_registers] [$gate getName] $step [mean_arrival $lite_registers] $lite_target \
    [clock_arrival [iterm_name $gate_pin]]]
}

# Hang the regfile macros on the register tree
# Both clock pins of a macro share a buffer, fed from the net that clocks them with the
# registers that they talk to. The two pins load the buffer with about 50 fF; at the slow
# corner a BUFx16f gives 44.5 ps into 46 fF (LVT table, 20 ps input), where a BUFx12 gives
# 55.8 ps, and a buffer within 10 um of the pins leaves the wire the rest of the 80 ps clock
# limit. On the placed top of 1cb0de5 the tag regfile 1's BUFx12 stood 24 um from its pins,
# which read 97.6 ps (90.6 ps routed, in the sign-off run at 6a88a22).
#
# The regfiles are clocked ahead of their registers. A regfile read takes 239.8 ps from the
# clock at SS, and its data then passes the tag compare or the replay decode. In make signoff
# at b744ec9 these were the only paths that still missed setup after the threshold swap (tag
# regfile 0 into u_column0/access_read -48.7 ps with its clock on target, the replay queue into
# slot_set_q -34.2 ps), while every path from a register into a regfile had at least 90.9 ps of
# setup at SS, and an earlier capture only adds to those paths' hold. Both tag regfiles take the
# same lead, so the path from one tag read into the other's write enable keeps its time. With a
# lead of 40 ps the tag regfile 1's read into u_column0/access_read still missed setup at SS on
# the routed top (-28.0 ps at 47a77b7, -2.6 ps in a clean run of 145e4f4); a lead of 60 ps
# leaves the paths into the regfiles some 30 ps of the 90.9 ps above.
set regfile_clock_reach 10.0
set regfile_clock_lead 60.0
set regfile_tap_reach 40.0
foreach inst [find_instances fakeregfile_128x64] {
  set pins {}
  foreach iterm $held {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  set box [$inst getBBox]
  set outline [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
  hang_clock_pin $pins [expr {[mean_arrival [neighbour_registers $inst]] - $regfile_clock_lead}] $tree_nets \
    BUFx16f_ASAP7_75t_L $regfile_clock_reach $outline BUFx8_ASAP7_75t_L $regfile_tap_reach
}

# Hold every clock net to the clock route aim on a global route, and report those above it
# The taps, trunks and pin buffers added above come after the tree's rounds, so each clock net
# still above the aim on a new global route takes the stronger drivers of its kind, a step a
# round for up to three rounds; a split would move loads that are balanced by now.
for {set round 1} {$round <= 4} {incr round} {
  route_estimate
  set above [lsort -real -decreasing -index 1 [clock_nets_above $clock_route_slew]]
  puts [format "clock: %d clock nets above the %.1f ps aim on a global route%s" [llength $above] $clock_route_slew \
    [join [lmap entry [lrange $above 0 9] {format " %s %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]}] ,]]
  if {$round == 4 || [llength $above] == 0 || [route_step $above 0 "clock nets, round $round"] == 0} {
    break
  }
}
estimate_parasitics -placement
set touched {}
global_connect
