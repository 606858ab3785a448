# Column clock tree

# Take the macros off the clock net
# Left on it, the tree builder gives the six macro clock pins a tree of their own and balances
# the gated branches only coarsely, so the pins are hung on the built tree instead.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_clock_pins] macro clock pins taken off clk"

# Build the tree on M5
# The latency balancer of the tree builder adds delay buffers ahead of the smaller gated
# branches, so every register, gated or not, gets about the same insertion delay. Branches are
# not steered around the macros: the tree's wires cross them on M5 and M6, and the detours
# spread the arrivals in the channels from 47 to 86 ps. The buffers are SLVT: with LVT buffers
# the registers' insertion delay was 343 to 434 ps at SS, and the 5% OCV on that unshared delay
# cost about 30 ps on every path between two gated branches.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -no_obstruction_aware -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
advance_ungated_registers

# Hang the macros on the ungated tree
# The macros are clocked ahead of the registers' mean arrival by macro_clock_lead. The 50 ps
# hold time of their inputs is then met by the clock and not by delay buffers, and the 218 ps
# read still leaves the C3 registers several hundred picoseconds of setup slack. Every macro
# pin has a buffer of its own, since two macros on one buffer reached 89 ps of clock slew.
set macro_clock_lead 120
set target [expr {[mean_clock_arrival clk slow] - $macro_clock_lead}]
foreach iterm $macro_clock_pins {
  hang_on_tree [list $iterm] $clock_net $target BUFx8_ASAP7_75t_SL
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach iterm $macro_clock_pins {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "clock: %s at %.1f ps (target %.1f ps)" $name [pin_arrival $name] $target]
}
