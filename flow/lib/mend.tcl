# Mend the hold and slew misses that an ECO leaves after its route

# The ECO delays its hold endpoints from lists made on the base layout and repairs slew on
# estimated wires, and then routes every signal net again, so some endpoints and nets come
# out short of the stepping's limits once extracted. This pass reads the routed ECO with its
# extraction, delays the endpoints that sessions of one mode and corner each listed after the
# route, repairs the nets above the transition limit, and routes only the nets on the cells
# that it adds, resizes or moves. Every other wire stays as routed.

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl
source flow/lib/eco.tcl
set start [clock seconds]
set stage $::env(MEND_STAGE)
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}

# Read the routed ECO with its extraction
# The constraints are read again on the extracted tree, so that the port budgets count from
# its arrivals (flow/lib/swap.tcl).
set clock_tree_built 1
set sdc_files(func) constraints/$design/eco_func.sdc
load_stage final $place_flavors {slow fast}
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_constraints func
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set_propagated_clock [all_clocks]
set summary [open $build/reports/mend_summary.txt w]
eco_report $summary "mend, before, func"

# Open the layout for changes (flow/lib/eco.tcl)
set instances_before [open_for_changes $build/final.spef $build/final.spef]

# Repair the nets above the transition limit
# The margin is small, so that only nets at or near the limit change: each changed net is
# routed again on a layout that is otherwise kept. The scan enable is freed, since the
# functional constraints hold it at 0 and sign-off times its tree in shift mode.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set_dont_use $delay_cells
if {![info exists mend_slew_margin]} {
  set mend_slew_margin 5
}
free_scan_enable {repair_design -slew_margin $mend_slew_margin}

# Delay the endpoints still short of hold
# The lists hold every endpoint below 6 ps above the 10 ps of uncertainty, in each mode at
# each corner; those below the mend's margin get delay cells, bounded by their setup slack.
unset_dont_use [get_lib_cells {*/HB4xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_L}]
if {![info exists mend_hold_margin]} {
  set mend_hold_margin 3
}
mend_listed_hold [glob -nocomplain $build/reports/hold_${stage}_*.txt] $mend_hold_margin \
  $build/reports/setup_${stage}_func_slow.txt

# Legalize only new and resized cells
set changes [legalize_changed $instances_before]
if {[llength [dict get $changes removed]] > 0} {
  utl::error FLW 80 "the mend removed [llength [dict get $changes removed]] instances, whose nets it cannot route again"
}

# Take up the wires of every net on a changed cell (flow/lib/eco.tcl)
lassign [take_up_changed_nets $changes] net_count unrouted
puts "mend: $net_count nets on changed cells, $unrouted wires taken up"

# Route those nets
global_route -end_incremental -congestion_report_file $build/reports/congestion_mend.rpt
route_detail $build/reports/mend_drc.rpt
puts "mend: [route_violations $build/reports/mend_drc.rpt] violations after the detailed route"
check_antennas -report_file $build/reports/antenna_mend.rpt

# Write and extract the mended layout views
write_final_views mend
eco_report $summary "mend, after, func"
set lines [list [format "mend cells: %d added, %d resized, %d moved; %d nets routed again; run time %d min" \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] \
  [llength [dict get $changes moved]] $net_count [expr {([clock seconds] - $start) / 60}]]]
foreach line $lines {
  puts "mend: $line"
  puts $summary $line
}
close $summary
set handle [open $build/reports/mend_cells.txt w]
foreach kind {added resized moved} {
  foreach name [dict get $changes $kind] {
    puts $handle "$kind $name"
  }
}
close $handle
