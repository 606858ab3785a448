# Threshold swap on the extracted layout

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl

# Read the final layout with its extracted wires
# An ECO passes its own constraints, which the swap must time against. The swap runs in two
# sessions: the first chooses the cells with the resizer and lists them, and the second
# swaps them in the layout as read. The resizer took up the wires of every net on a cell
# that it swapped (89 nets on the column, found open by sign-off), so no database that it
# has touched is written.
set clock_tree_built 1
if {[info exists ::env(SWAP_SDC)]} {
  set sdc_files(func) $::env(SWAP_SDC)
}
set phase $::env(SWAP_PHASE)
set swap_list $build/reports/swap_list.txt
load_stage final $place_flavors {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Read the constraints again on the extracted clock tree
# The port budgets count from the clock's mean arrival when the constraints are read, which
# before the parasitics is the estimate's. On the column that left the access inputs 5 ps
# better than in sign-off.
read_constraints func
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
file mkdir $build/reports

# Count the routed nets that have lost their wires
proc nets_without_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

if {$phase eq "apply"} {
  set unwired [nets_without_wires]
  set handle [open $swap_list]
  set swaps [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $swaps {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 72 "cannot swap $name to $master_name"
    }
    $inst swapMaster $master
  }
  if {[nets_without_wires] != $unwired} {
    utl::error FLW 73 "[expr {[nets_without_wires] - $unwired}] nets lost their wires in the swap"
  }
  puts "swap: [llength $swaps] cells swapped in the layout as routed, every wire kept"
  report_stage_timing "swap, after"
  report_corner slow SS
  report_corner fast FF

  # Write the layout views again
  # The wires are those of the final stage, so its parasitics stand.
  save_stage final
  write_def $build/final.def
  write_verilog -remove_cells [physical_only_masters] $build/final.v
  write_sdc -no_timestamp $build/final.sdc
  puts "swap: wrote final.odb, final.def, final.v and final.sdc"
  exit
}
report_stage_timing "swap, before"
report_worst_slack -min -digits 1

# Swap cells on failing paths to the faster flavor
# The flavors of one cell share its layout but for the implant layers, so a swap leaves every
# wire as routed and the extraction valid, and needs no new route. Resizing and buffering
# would both need one, and the full route again that this avoids cost the top 26 ps. The
# global router is started only because the resizer reports each change to it.
if {![info exists swap_setup_margin]} {
  set swap_setup_margin 10
}
# The hold delay cells stay as they are, since the resizer takes a buffer of the same
# size for the same footprint.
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
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp \
  -setup_margin $swap_setup_margin

# Check that every change is a swap within one layout
# The flavors differ in their implant shapes, which the router does not see, so only pins
# and obstructions on routing and cut layers are compared.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list obstruction [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

set changes [instance_changes $instances_before]
foreach kind {added moved removed} {
  if {[llength [dict get $changes $kind]] > 0} {
    utl::error FLW 70 "the swap $kind [llength [dict get $changes $kind]] instances"
  }
}
set swapped [dict get $changes resized]
foreach name $swapped {
  set inst [[ord::get_db_block] findInst $name]
  set old [[ord::get_db] findMaster [lindex [dict get $instances_before $name] 0]]
  set new [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] \
      || [pin_shapes $old] ne [pin_shapes $new]} {
    utl::error FLW 71 "$name changed layout from [$old getName] to [$new getName]"
  }
}
puts "swap: [llength $swapped] cells chosen for another flavor, layouts unchanged"

# List the chosen cells for the second session
set handle [open $swap_list w]
foreach name $swapped {
  puts $handle [list $name [[[[ord::get_db_block] findInst $name] getMaster] getName]]
}
close $handle
