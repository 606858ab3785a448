# Column ECO for the next stepping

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

# Read the routed base column with sign-off's parasitics
set clock_tree_built 1
read_kit $place_flavors {slow fast} $macro_masters
read_db $base/final.odb
puts "eco: $design from $base/final.odb"
set sdc_files(func) constraints/erc_column/eco_func.sdc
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
# Slew is repaired to 94 ps, 15% inside the 110 ps limit, because new wires are timed on
# estimates until the layout is extracted again. Clock nets are not touched. The HB delay
# cells stay out of use here: with them free, repair_design put HB1xp67 cells on long wires
# as repeaters, 60 to 77 ps each, and setup at SS fell from -44.5 to -161.7 ps.
free_scan_enable {repair_design -slew_margin 15}

# Delay the hold endpoints of both modes
# Sessions of their own timed the base in each mode, one corner each, and listed the endpoints
# below 6 ps above the 10 ps of uncertainty. They are delayed here, with the functional setup
# slack at SS as the bound. repair_timing is not used, because with both corners loaded it
# read the column's hold at SS 6 ps better than a session with SS alone, whose figure agrees
# with sign-off.
unset_dont_use [get_lib_cells {*/HB4xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_L}]
mend_listed_hold [glob -nocomplain $build/reports/hold_before_*.txt] 6 \
  $build/reports/setup_before_func_slow.txt

# Legalize only new and resized cells
set changes [legalize_changed $instances_before]

# Route the changed nets globally, then every signal net in detail
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
puts "eco: [unroute_signal_nets] signal nets to route again"
route_detail $build/reports/eco_drc.rpt
puts "eco: [route_violations $build/reports/eco_drc.rpt] violations after the detailed route"
check_antennas -report_file $build/reports/antenna_eco.rpt

# Write and extract the stepping's layout views
write_final_views eco
eco_report $summary "after, func"
eco_record $summary $changes [expr {[clock seconds] - $start}]
close $summary
