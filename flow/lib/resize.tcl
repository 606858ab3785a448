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
