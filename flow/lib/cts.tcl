# Clock tree stage

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
source flow/lib/mirror.tcl

# Latest clock arrival at a pin, in ps
proc pin_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    utl::error FLW 30 "no clock arrives at $name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Nets of the tree above the clock gates, with the arrival at each net's driver
proc ungated_tree_nets {net} {
  sta::worst_slack_cmd max
  set found {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    lappend found [list $net [pin_arrival $name]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[ungated_tree_nets [$output getNet]]
    }
  }
  return $found
}

# Registers whose clock passes no clock gate, and the arrival of every register, in ps
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set ungated {}
  set all {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival [get_full_name $pin]]
    lappend all $arrival
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set master [[$driver getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[$net getFirstOutput] eq "NULL"} {
      lappend ungated [list $iterm $arrival]
    }
  }
  return [list $ungated $all]
}

# Remove delay buffers ahead of the ungated registers until their mean arrival is within half
# a buffer of the tree's mean
# The latency balancer aligns the ungated registers with the slowest gated branch, not with the
# mean, which puts the registers on the column's input ports late against their budgets.
proc advance_ungated_registers {} {
  while {1} {
    lassign [register_arrivals] ungated all
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set sum 0.0
    foreach entry $ungated {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set ahead [expr {$sum / [llength $ungated] - $mean}]

    # Find the chain of single-fanout buffers above the first ungated register
    set net [[lindex $ungated 0 0] getNet]
    set chain {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      if {[llength [$net getITerms]] == 2 && [string match BUF* [[$buffer getMaster] getName]]} {
        lappend chain $buffer
      }
      set net $input
    }
    if {[llength $chain] == 0} {
      puts [format "clock: ungated registers %+.1f ps from the mean, no delay buffer left" $ahead]
      return
    }
    # Take the buffer whose delay comes nearest the excess
    set best ""
    foreach buffer $chain {
      set name [$buffer getName]
      set delay [expr {[pin_arrival $name/Y] - [pin_arrival $name/A]}]
      if {$best eq "" || abs($delay - $ahead) < abs($best_delay - $ahead)} {
        set best $buffer
        set best_delay $delay
      }
    }
    set buffer $best
    set name [$buffer getName]
    set delay $best_delay
    puts [format "clock: %d ungated registers %+.1f ps from the mean" [llength $ungated] $ahead]
    if {$ahead < $delay / 2} {
      return
    }

    # Bypass the buffer
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    puts [format "clock: removed %s (%.1f ps)" $name $delay]
  }
}

# Drive a group of clock pins from a new buffer beside them, fed from the ungated net whose
# arrival brings the pins nearest the target
# The buffer's own delay and wire are measured on a first connection and then allowed for.
proc hang_on_tree {iterms root target master_name {reach 30.0}} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set first [lindex $iterms 0]
  set label [[$first getInst] getName]
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_macro_*]]

  # Place the buffer at the middle of the pins
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # Keep to tree nets whose driver lies within reach of the buffer
  # A far driver leaves a long wire on the chosen net, and one such net broke the 80 ps clock
  # slew limit at 110 ps.
  set buffer_x [expr {$x / $count}]
  set buffer_y [expr {$y / $count}]
  set candidates {}
  foreach candidate [ungated_tree_nets $root] {
    set driver [[lindex $candidate 0] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y) <= $reach * $unit} {
      lappend candidates $candidate
    }
  }
  if {[llength $candidates] == 0} {
    set candidates [ungated_tree_nets $root]
  }

  # Try the net 40 ps ahead of the target, then correct by the measured offset
  set offset 40.0
  set chosen ""
  for {set round 0} {$round < 3} {incr round} {
    set best ""
    foreach candidate $candidates {
      lassign $candidate source arrival
      set error [expr {abs($arrival + $offset - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $source
        set best_error $error
        set best_arrival $arrival
      }
    }
    if {$best eq $chosen} {
      break
    }
    set input [$buffer findITerm A]
    if {$chosen ne ""} {
      $input disconnect
    }
    $input connect $best
    set chosen $best
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set name [[$first getInst] getName]/[[$first getMTerm] getName]
    set offset [expr {[pin_arrival $name] - $best_arrival}]
  }
  puts [format "clock: %s and %d more pins on clkbuf_macro_%d from %s (%.1f ps at the net, %.1f ps through the buffer)" \
    $label [expr {$count - 1}] $index [$chosen getName] $best_arrival $offset]
}

# Registers that a port reaches through logic only
# Ports held by case analysis (the scan enable in the functional mode) are left out.
proc port_registers {} {
  set found [dict create]
  foreach direction {INPUT OUTPUT} {
    set queue {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne $direction || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[sta::pin_sim_logic_value [sta::find_pin [$bterm getName]]] in {0 1}} {
        continue
      }
      lappend queue $net
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach next [$inst getITerms] {
          set next_net [$next getNet]
          if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
            continue
          }
          if {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend queue $next_net
          }
        }
      }
    }
  }
  return $found
}

# Delay the scan inputs that hold repair left short of the margin
# repair_timing does not buffer a net whose driver has little setup slack, even for a load
# whose own setup is free, such as the scan input of the next flop in a chain. Each such pin
# gets delay cells of its own, up to three.
proc mend_scan_hold {margin} {
  for {set round 0} {$round < 3} {incr round} {
    set mended 0
    set left {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_name [$pin port]] ne "SI"} {
        lappend left [format "%s %.1f ps" $name [get_property $path slack]]
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $name] \
        -buffer_name hold_scan -net_name hold_scan_net \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      incr mended
    }
    if {$mended == 0} {
      break
    }
    estimate_parasitics -placement
    puts "hold: delayed $mended scan inputs"
  }
  puts "hold: [llength $left] endpoints below the margin: [join $left {, }]"
}

# Print the spread of clock arrivals over all registers and over those on port paths
proc report_clock_arrivals {stage} {
  sta::worst_slack_cmd max
  set port_registers [port_registers]
  set all {}
  set ports {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival [get_full_name $pin]]
    lappend all $arrival
    if {[dict exists $port_registers [$inst getName]]} {
      lappend ports $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "%s: clock arrival at SS over %d registers %.1f to %.1f ps, mean %.1f ps" $stage \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
  puts [format "%s: %d registers on port paths %+.1f to %+.1f ps from the mean" $stage [llength $ports] \
    [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
}

load_stage place $place_flavors {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $place_dont_use
set_max_fanout $max_fanout [current_design]

# Build the tree
source flow/$design/clock.tcl
report_clock_arrivals "clock tree"

# Count port budgets from the tree's mean arrival
# The constraints are read again now that the tree exists, so that each port delay is taken from
# a reference register at the mean clock arrival.
set clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew
report_stage_timing "clock tree"

# Repair slew after the tree
# The tree builder moves each clock gate to the middle of its registers, often far from the
# logic that drives its enable, and leaves that net unbuffered.
repair_design -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement
report_stage_timing "slew repaired"

# Repair setup at SS
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement
report_stage_timing "setup repaired"

# Repair hold with margin
# Hold is repaired to 16 ps in all: 6 ps of uncertainty in the SDC and the margin here, which
# covers the change order's 10 ps and the 4 to 6 ps that flat timing loses inside the top.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_stage_timing "hold repaired"

# Repair setup again, then hold
# Hold buffers and legalizing take back some setup slack, so both are repaired once more.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
mend_scan_hold $hold_margin
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    incr hold_cells
  }
}
puts [format "hold: %d hold buffers, %.1f um2, %.1f%% of cell area" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / [standard_cell_area]}]]

# Legalize and report
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "clock tree repaired"
report_worst_slack -min
report_tns -min
report_clock_arrivals "clock tree repaired"
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/cts_hold.txt
report_floorplan
save_stage cts
