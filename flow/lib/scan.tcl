# Scan insertion

# Replace every DFFHQN with the SDFH of the same drive and flavor
# odb cannot swap masters with different pins, so each flop is rebuilt under its own name with
# its clock, data and output nets, and its scan enable on the enable port.
proc swap_scan_flops {enable_port exclude_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept left out"
  return $swapped
}

# Scan flops sorted into chains by location
# Each chain takes a vertical strip of the core. It climbs the strip's western half and comes
# down its eastern half, so both of its ends lie near the south edge where the scan ports are.
proc order_scan_chains {count} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set chain {}
    foreach flop [concat $up $down] {
      lappend chain [lindex $flop 0]
    }
    lappend chains $chain
  }
  return $chains
}

# Stitch each chain from its scan input port to its scan output port
# The RTL ties the scan outputs low, so the tie cell and the buffers that drove only them are removed.
proc stitch_scan_chains {count first in_pattern out_pattern} {
  set block [ord::get_db_block]
  set chains [order_scan_chains $count]
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set in_port [$block findBTerm [format $in_pattern [expr {$first + $k}]]]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $in_net
    }
    set out_port [$block findBTerm [format $out_pattern [expr {$first + $k}]]]
    set out_net [$out_port getNet]

    # Free the scan output from its tie
    # Synthesis shares one tie net among all constant loads, so where the net holds other
    # loads only the port leaves it, and the tie cell stays for them.
    set other_loads [expr {[llength [$out_net getBTerms]] - 1}]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr other_loads
      }
    }
    if {$other_loads > 0} {
      $out_port disconnect

      # Rename the tie net if it still carries the port's name
      # The Verilog writer names a net after a port of the same name, which would join the
      # chain's output to every constant load in the netlist.
      if {[$out_net getName] eq [$out_port getName]} {
        $out_net rename "scan_tie_low_$k"
      }
    } else {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          remove_dangling_driver $driver
        }
      }
    }

    # Link scan input, flops and scan output
    set previous $in_net
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set last [lindex $chain end]
    $out_port connect [[$last findITerm QN] getNet]
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    puts "scan: chain $k has [llength $chain] flops, from [[lindex $chain 0] getName] to [$last getName]"
  }
}

# Remove a cell that drives nothing, and then its own drivers if they are left idle
proc remove_dangling_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  set upstream {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend upstream [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $upstream {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dangling_driver [$iterm getInst]
      }
    }
  }
}
