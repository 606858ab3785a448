# Top ECO for the next stepping

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl
source flow/lib/eco.tcl
set start [clock seconds]
set base $::env(BASE_DIR)
set parasitics $::env(PARASITICS_DIR)
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}

# Take the columns' views from the column's ECO database
set block_lef(erc_column) $build/erc_column.lef
set block_lib(erc_column,slow) $build/erc_column_slow.lib
set block_lib(erc_column,fast) $build/erc_column_fast.lib

# Read the routed base top with sign-off's parasitics
set clock_tree_built 1
read_kit $place_flavors {slow fast} $macro_masters
read_db $base/final.odb
puts "eco: $design from $base/final.odb"

# Give the columns the abstract of the column's ECO
# The base database holds the base column's abstract, whose obstructions end where the base
# column's cells end; the column's ECO adds cells, so its abstract differs, and the macro check
# of the signed-off layout compares the columns with the ECO's abstract. The ECO's abstract is
# read as a library of its own name, since the base's library is called erc_column too, the
# columns are moved onto it (the pins are the same), and the base's library is dropped.
set db [ord::get_db]
set base_master [$db findMaster erc_column]
set base_library [$base_master getLib]
set stepping_lef $build/erc_column_stepping.lef
file copy -force $block_lef(erc_column) $stepping_lef
read_lef $stepping_lef
set stepping_library [$db findLib erc_column_stepping]
if {$stepping_library eq "NULL" || [set stepping_master [$stepping_library findMaster erc_column]] eq "NULL"} {
  utl::error FLW 60 "$stepping_lef gives no erc_column"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $base_master} {
    if {![$inst swapMaster $stepping_master]} {
      utl::error FLW 61 "[$inst getName] does not take the abstract of the column's ECO"
    }
    incr swapped
  }
}
if {[llength [$base_library getMasters]] != 1} {
  utl::error FLW 62 "the base column's library holds more than the column"
}
odb::dbLib_destroy $base_library
puts "eco: $swapped columns on the abstract of the column's ECO"
set sdc_files(func) constraints/erc_top/eco_func.sdc
set_kit_parasitics
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
# The constraints follow the parasitics, since the port budgets' reference register is chosen
# when they are read (flow/lib/swap.tcl).
read_constraints func
set_propagated_clock [all_clocks]
file mkdir $build/reports
set summary [open $build/reports/eco_summary.txt w]
eco_report $summary "before, func"

# Open the routed database for repair (flow/lib/eco.tcl)
set instances_before [open_for_changes $parasitics/SS.spef $parasitics/FF.spef]

# Repair data transitions
# Slew is repaired right at the 110 ps limit, without the column's margin, to hold down the
# cell count: with a 15% margin, a trial on the base top added 1,304 buffers and resized 476
# cells, 6.8% of its cells. Clock nets are not touched. The HB delay cells stay out of use
# here, since repair_design takes them as repeaters (see the column's ECO).
free_scan_enable {repair_design -slew_margin 0}

# Delay the hold endpoints of both modes
# Sessions of their own timed the base in each mode, one corner each, and listed the endpoints
# below 6 ps above the 10 ps of uncertainty. They are delayed here, with the functional setup
# slack at SS as the bound. repair_timing is not used, because with both corners loaded it
# sees the divided control clock with the slow latency at FF, and chases hold misses of up to
# 120 ps between the control registers and the core that sign-off does not report.
unset_dont_use [get_lib_cells {*/HB4xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_L}]
mend_listed_hold [glob -nocomplain $build/reports/hold_before_*.txt] 6 \
  $build/reports/setup_before_func_slow.txt

# Legalize only new and resized cells
set changes [legalize_changed $instances_before]

# Route only the nets of the changed cells, globally and in detail
# Until the eighth closure pass the top's ECO routed every signal net again in detail, as the
# column's does since its incremental route of about 1,000 nets did not converge
# (flow/lib/reroute.tcl). On the top that undid the base's wires: in make signoff at 6a88a22
# hold at FF fell from -0.5 to -16.8 ps and 191 pins stayed over 110 ps, which the mend, routing
# only its own 414 nets with no violation left, could not recover. Every other wire now stays
# as routed, as in the mend and the final stage's passes. Should the detailed route leave
# violations, every signal net is routed again as before.
lassign [take_up_changed_nets $changes] net_count unrouted
puts "eco: $net_count nets on changed cells, $unrouted wires taken up"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
route_detail $build/reports/eco_drc.rpt
set violations [route_violations $build/reports/eco_drc.rpt]
puts "eco: $violations violations after the detailed route of the changed nets"
if {$violations > 0} {
  puts "eco: [unroute_signal_nets] signal nets to route again"
  route_detail $build/reports/eco_drc.rpt
  puts "eco: [route_violations $build/reports/eco_drc.rpt] violations after the detailed route"
}
check_antennas -report_file $build/reports/antenna_eco.rpt

# Write and extract the stepping's layout views
write_final_views eco
eco_report $summary "after, func"
eco_record $summary $changes [expr {[clock seconds] - $start}]
close $summary
