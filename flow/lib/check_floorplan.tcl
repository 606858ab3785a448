# Floorplan and scan targets

source flow/lib/common.tcl
source flow/lib/layout.tcl
read_kit $place_flavors slow $macro_masters
read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc pass {message} {
  puts "pass $message"
}

# Find the stage: chains are stitched once a scan input drives a flop
set stitched 0
set first_in [$block findBTerm [format $scan_in_pattern $scan_first_chain]]
if {[$first_in getNet] ne "NULL" && [llength [[$first_in getNet] getITerms]] > 0} {
  set stitched 1
}
set placed 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
puts "check: $::env(DATABASE), cells [expr {$placed ? "placed" : "not placed"}], chains [expr {$stitched ? "stitched" : "not stitched"}]"

# Flow settings
if {$target_utilization != 0.52} {
  fault "start utilization is set to $target_utilization, not 0.52"
}
if {$max_routing_layer ne "M6" || $power_pin_layer ne "M6"} {
  fault "routing ends on $max_routing_layer and supply pins are on $power_pin_layer, not M6"
}
if {$scan_chains != 4} {
  fault "$scan_chains scan chains are set, not 4"
}

# Utilization
# At the floorplan it must be the start value; afterwards repair may add cells up to 70%.
set utilization [expr {[standard_cell_area] / ([core_area] - [macro_area])}]
if {$placed} {
  if {$utilization > 0.70} {
    fault [format "utilization %.1f%% after placement is above 70%%" [expr {100 * $utilization}]]
  } else {
    pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
  }
} elseif {abs($utilization - $target_utilization) > 0.01} {
  fault [format "utilization %.1f%% at the floorplan is not %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  pass [format "utilization %.1f%% at the floorplan" [expr {100 * $utilization}]]
}

# Macro keep-outs: no row inside a macro's halo
set halo_dbu [expr {round($halo * $unit)}]
set intrusions 0
foreach inst [find_instances $macro_masters] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      incr intrusions
    }
  }
}
if {$intrusions > 0} {
  fault "$intrusions rows reach into macro halos"
} else {
  pass "no row within $halo um of a macro"
}

# Macro orientation: pins face the channel, address at the south end
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [find_instances fakeram_256x128] {
  set box [$inst getBBox]
  set address [[$inst findITerm {addr_in[0]}] getBBox]
  set inward [expr {([$box xMin] + [$box xMax]) / 2 < $center_x ? [$address xMax] == [$box xMax] : [$address xMin] == [$box xMin]}]
  set south [expr {[$address yMin] < ([$box yMin] + [$box yMax]) / 2}]
  if {!$inward || !$south} {
    fault "[$inst getName] placed [$inst getOrient]: pins [expr {$inward ? "face" : "turn away from"}] the channel, address at the [expr {$south ? "south" : "north"}]"
  } else {
    pass "[$inst getName] placed [$inst getOrient], pins face the channel, address at the south"
  }
}

# Pin sides and layers
set wrong 0
foreach bterm [$block getBTerms] {
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$signal && ([$box yMin] != [$die yMin] || $layer ni $pin_layers)} {
        incr wrong
      }
      if {!$signal && $layer ne $power_pin_layer} {
        incr wrong
      }
    }
  }
}
if {$wrong > 0} {
  fault "$wrong pin shapes off the south edge or off their layers"
} else {
  pass "signal pins on the south edge on $pin_layers, supply pins on $power_pin_layer"
}

# Nothing routed or pinned above the top routing layer
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {$high > 0} {
  fault "$high supply shapes above $max_routing_layer"
} else {
  pass "no supply shape above $max_routing_layer"
}

# Scan flops and chains
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      incr plain
    }
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}
if {$plain > 0} {
  fault "$plain flops are not scan flops"
} else {
  pass "[llength $scan_flops] scan flops, no plain flop outside the exclusions"
}
# Follow a chain from a net through buffers, inverters and delay cells to the next scan input
# or to the scan output port. Returns the flop, "port" or "".
proc next_in_chain {net out_port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} {
          return port
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

if {$stitched} {
  set visited [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set k [expr {$scan_first_chain + $chain}]
    set out_port [format $scan_out_pattern $k]
    set net [[$block findBTerm [format $scan_in_pattern $k]] getNet]
    set length 0
    set ends_at_port 0
    while {1} {
      set next [next_in_chain $net $out_port]
      if {$next eq "port"} {
        set ends_at_port 1
        break
      }
      if {$next eq "" || [dict exists $visited [$next getName]]} {
        break
      }
      dict set visited [$next getName] 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ends_at_port} {
      fault "chain $chain leaves [format $scan_in_pattern $k] and does not reach $out_port"
    } else {
      pass "chain $chain: $length flops from [format $scan_in_pattern $k] to $out_port"
    }
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    fault "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
  }
}

if {$faults > 0} {
  puts "check: $faults targets missed"
  exit 1
}
puts "check: every floorplan and scan target met"
