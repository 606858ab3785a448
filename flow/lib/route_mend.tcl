# Route again what the last detailed route left, in a session of its own

# A pass's leftover rounds (flow/lib/reroute.tcl) run in the session that routed, and the
# router of that session does not take in blockages made after its first run: in make signoff
# at 7ddd006 the final round's leftover rounds kept M3 and M5 off the replay queue regfile's
# pin edge, saw no wire in the way, and ended as before, with net5140 beside another
# unconnected pin of that edge. In a new session the same strips met 161 wires in their first
# iteration, and the router moved them all and ended with no violation (a scratch round on the
# top of 4360865). This session reads the final layout and the newest of the router's reports
# named in ROUTE_MEND_REPORTS, takes up the wires of the nets that its violations name, keeps
# the layers beside a violation off the macro edge next to it (edge_strips_create), routes
# those nets and the wires that the strips meet, and writes and extracts the layout again.
# With no violation in the report it changes nothing.

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl
source flow/lib/eco.tcl
set start [clock seconds]
set tag $::env(ROUTE_MEND_TAG)

# The newest report of the router in this stage
set newest {}
foreach report $::env(ROUTE_MEND_REPORTS) {
  if {[file exists $report] && ($newest eq "" || [file mtime $report] > [file mtime $newest])} {
    set newest $report
  }
}
if {$newest eq ""} {
  puts "route mend: no router report among $::env(ROUTE_MEND_REPORTS), since no pass of this stage routed"
  exit
}
set entries [drc_report_entries $newest]
puts "route mend: [llength $entries] violations in $newest"
if {[llength $entries] == 0} {
  exit
}

# Read the final layout with its extraction
# An ECO passes its own constraints in ROUTE_MEND_SDC, which the written views keep.
set clock_tree_built 1
if {[info exists ::env(ROUTE_MEND_SDC)]} {
  set sdc_files(func) $::env(ROUTE_MEND_SDC)
}
load_stage final $place_flavors {slow fast}
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set before [open_for_changes $build/final.spef $build/final.spef]

# Take up the named nets, keep the layers beside a macro edge off it, and route
set taken 0
foreach entry $entries {
  foreach name [lindex $entry 1] {
    set net [report_net $block $name]
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
}
puts "route mend: wires of $taken nets taken up"
set strips [edge_strips_create $entries]
global_route -end_incremental -congestion_report_file $build/reports/congestion_route_mend_$tag.rpt
route_detail $build/reports/route_mend_${tag}_drc.rpt
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
puts "route mend: [route_violations $build/reports/route_mend_${tag}_drc.rpt] violations after the detailed route"
set changes [instance_changes $before]
foreach kind {added resized moved removed} {
  if {[llength [dict get $changes $kind]] > 0} {
    utl::error FLW 102 "the route mend $kind [llength [dict get $changes $kind]] instances"
  }
}
check_antennas -report_file $build/reports/antenna_route_mend_$tag.rpt

# Write and extract the layout views, and report
write_final_views "route mend"
read_constraints func
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set_propagated_clock [all_clocks]
puts [format "route mend: SS setup WNS %.1f ps, hold worst %.1f ps at FF" [worst_slack_at slow max] \
  [worst_slack_at fast min]]
puts [format "route mend: run time %d min" [expr {([clock seconds] - $start) / 60}]]
