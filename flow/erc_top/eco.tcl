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

# Delay the launch side of listed hold endpoints whose own setup slack takes no delay cell
# A register fed from a port and from the control registers through one mux (c0_base_q) has
# too little setup slack at its input for mend_listed_hold, while the first gate input behind
# each control register has hundreds of ps. Such an endpoint gets its delay cells at the first
# load pin of its worst hold path whose setup slack takes them under the same rule (60 ps plus
# 45 ps a cell), counted at 15 ps a cell at FF from the session's slack.
proc mend_launch_hold {lists margin setup_file} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set setup [dict create]
  set handle [open $setup_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set setup {*}$line
    }
  }
  close $handle
  set needs [dict create]
  set small [dict create]
  foreach list_file $lists {
    set per_cell [expr {[string match *fast* [file tail $list_file]] ? 15.0 : 30.0}]
    set handle [open $list_file]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {![regexp {^(\S+) (-?[0-9.]+) (\S+)$} $line -> name slack -]} {
        utl::error FLW 65 "unparsed line in $list_file: $line"
      }
      set count [expr {int(ceil(($margin - $slack) / $per_cell))}]
      if {$count >= 1 && (![dict exists $needs $name] || [dict get $needs $name] < $count)} {
        dict set needs $name $count
      }
      set small_share [expr {($margin - $slack) / ($per_cell == 15.0 ? 10.0 : 15.0)}]
      if {![dict exists $small $name] || [dict get $small $name] < $small_share} {
        dict set small $name $small_share
      }
    }
    close $handle
  }

  # The endpoints that the endpoint rule cannot cover
  set endpoints {}
  dict for {name count} $needs {
    if {[dict exists $setup $name]} {
      set endpoint_setup [dict get $setup $name]
      set allowed [expr {int(floor(($endpoint_setup - 60) / 45.0))}]
      if {$allowed >= min(3, $count) || ([dict get $small $name] <= 1.0 && $endpoint_setup - 25 >= 20)} {
        continue
      }
    }
    lappend endpoints $name
  }

  # Delay the worst hold path of each, round by round
  # Each round delays one leg of the mux, after which the next leg may be the worst.
  set added 0
  set pins [dict create]
  set left {}
  for {set round 0} {$round < 8 && [llength $endpoints] > 0} {incr round} {
    set next {}
    foreach name $endpoints {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        lappend left "$name (no pin)"
        continue
      }
      set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
      if {[llength $paths] != 1} {
        lappend left "$name (no hold path)"
        continue
      }
      set path [lindex $paths 0]
      set path_slack [get_property $path slack]
      if {$path_slack >= $margin} {
        continue
      }
      set count [expr {min(3, int(ceil(($margin - $path_slack) / 15.0)))}]
      set found ""
      foreach point [get_property $path points] {
        set load [get_property $point pin]
        set load_name [get_full_name $load]
        if {$load_name eq $name || [get_property $load direction] ne "input"} {
          continue
        }
        # A top input port is a point of the path too, but no buffer goes in front of a port
        if {[llength [get_pins -quiet $load_name]] != 1} {
          continue
        }
        set slack [get_property $load slack_max]
        if {$slack ne "" && $slack - 60 >= 45.0 * $count} {
          set found $load_name
          break
        }
      }
      if {$found eq ""} {
        lappend left [format "%s %.1f ps from %s (no load pin on the path with the setup slack)" $name $path_slack \
          [get_full_name [get_property $path startpoint]]]
        continue
      }
      set box [[sta::sta_to_db_pin [get_pins $found]] getBBox]
      set location [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $found] \
          -buffer_name hold_launch -net_name hold_launch_net -location $location
      }
      dict set pins $found 1
      incr added $count
      lappend next $name
    }
    set endpoints $next
  }
  foreach name $endpoints {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1] 0]
    if {[get_property $path slack] < $margin} {
      lappend left [format "%s %.1f ps after 8 rounds" $name [get_property $path slack]]
    }
  }
  puts "eco: $added delay cells on [dict size $pins] launch-side pins, [llength $left] endpoints left: [join [lrange $left 0 19] {, }]"
}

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
mend_launch_hold [glob -nocomplain $build/reports/hold_before_*.txt] 6 \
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
