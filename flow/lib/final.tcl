# Final stage

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl

# Read the routed stage with its extracted wires and port budgets
set clock_tree_built 1
load_stage route $place_flavors {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $place_dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
file mkdir $build/reports
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
# The constraints are read again on the extracted tree, since the port budgets' reference
# register is chosen when they are read (flow/lib/swap.tcl).
read_constraints func
set setup_slack [worst_slack_at slow max]
set hold_slack [worst_slack_at fast min]

# Count the slew misses with the scan enable free (flow/lib/reroute.tcl)
free_scan_enable {set slew_misses [sta::max_slew_violation_count]}
puts [format "final: routed setup WNS %.1f ps at SS, hold worst %.1f ps at FF, %d slew misses" \
  $setup_slack $hold_slack $slew_misses]

# Repair on extracted wires
# This round runs only when the routed block misses timing or slew. A block's setup or
# FINAL_REPAIR=0 in the environment turns it off.
if {![info exists final_repair]} {
  set final_repair [expr {[info exists ::env(FINAL_REPAIR)] ? $::env(FINAL_REPAIR) : 1}]
}
if {$final_repair && ($setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0)} {
  set instances_before [instance_snapshot]
  # The repairs run inside the incremental global router, unless a block's setup sets
  # final_full_global_route: then the changed block is routed globally anew after them, as
  # in the routing stage (flow/lib/route.tcl). On the top the incremental router stopped the
  # round's setup repair with GRT-0703 (a pin that no segment of its global route reaches) on
  # two different layouts, also with a global route of the changed nets between the repairs.
  if {![info exists final_full_global_route]} {
    set final_full_global_route 0
  }
  if {!$final_full_global_route} {
    global_route -start_incremental
  }

  # Estimate the nets that the repair changes
  # Without an estimate, the resizer timed a changed net on its old extracted wires and a new
  # net with none: the column's round saw +2.4 ps of setup that came out at -43.2 ps after
  # extraction, and a scan input whose driver it had unloaded missed hold by 1.4 ps. The
  # placement estimate is made for every net and then replaced by the extracted wires, so
  # that only the nets that a change makes invalid are estimated again. On that routed column
  # the round then came out at -10.5 ps and the threshold swap at +10.2 ps, with hold at FF
  # 7.4 ps above the margin's base.
  estimate_parasitics -placement
  read_spef -corner slow $build/route.spef
  read_spef -corner fast $build/route.spef
  report_stage_timing "round start, extracted"

  # Repair slew and setup without the delay cells
  # Given the HB cells, repair_design buffered long wires with HB1xp67, whose weak drive left
  # those nets at 360 ps and the column 68 ps further from setup after extraction.
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  set_dont_use $delay_cells
  free_scan_enable {repair_design -slew_margin $slew_margin}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  # Setup repair takes out buffers too: on the column it left a BUFx24 driving one pin 150 um
  # away, at 240 ps once routed. Slew is repaired again after it.
  free_scan_enable {repair_design -slew_margin $slew_margin}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  free_scan_enable {set slew_misses [sta::max_slew_violation_count]}
  puts [format "final: repaired before routing, setup WNS %.1f ps at SS, hold worst %.1f ps at FF, %d slew misses" \
    [worst_slack_at slow max] [worst_slack_at fast min] $slew_misses]
  set changes [instance_changes $instances_before]
  puts [format "final: %d instances added, %d resized, %d moved, %d removed" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes removed]]]
  if {$final_full_global_route} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer \
      [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
    global_route -allow_congestion -congestion_iterations 10 \
      -congestion_report_file $build/reports/congestion_final.rpt
  } else {
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $build/reports/congestion_final.rpt
  }

  # Route the signal nets again
  # After a new global route, the clock nets on the cells that the round added, resized or
  # moved are routed again too. Their kept wires no longer reach a moved pin, and the detailed
  # router does not route a net that has wires: on the top, the legalizer moved the buffer in
  # front of column 1's clock buffer by two rows, and the router stopped on that net's open
  # pin (DRT-0206). With every clock net routed again, that top came out at -51.2 ps after
  # extraction, against -45.7 ps with only these.
  if {$final_full_global_route} {
    set clock_instances [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
  } else {
    set clock_instances {}
  }
  puts "final: [unroute_signal_nets $clock_instances] nets to route again"
  route_detail $build/reports/final_drc.rpt
  puts "final: [route_violations $build/reports/final_drc.rpt] violations after the detailed route"
  check_antennas -report_file $build/reports/antenna_final.rpt
  report_stage_timing "repair round"
  save_stage repaired
}

# Fill the rows, connect the supplies, and write and extract the layout views
# Only plain fillers are used: decap cells carry M1 shapes that can break spacing to the
# wires that are already routed. Every flavor in use needs its own fillers, since the placer
# fills beside each implant with its own kind. The database and DEF are written before
# extraction, which drops the router's patches. The supplies of every cell added since the
# grid are connected.
write_final_views final

# Give M8 and M9 a resistance
# The kit leaves both at zero, which stops any analysis of a grid that uses them. The values
# are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Report both corners
report_corner slow SS
report_corner fast FF
report_floorplan
