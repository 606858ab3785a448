# Final stage

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl

# Masters with no signal pin, such as taps and fillers
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        continue
      }
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Worst slack of one corner, in ps
# Each path group returns its own worst path, so the least of them is taken.
proc worst_slack_at {corner side} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 50 "no $side path at the $corner corner"
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write one corner's reports
proc report_corner {corner kit_corner} {
  global build
  set prefix $build/reports/final_[string tolower $kit_corner]
  report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold.txt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
    > ${prefix}_electrical.txt
  report_clock_skew -scenes $corner -digits 1 > ${prefix}_clock.txt
  report_clock_latency -scenes $corner -digits 1 >> ${prefix}_clock.txt
  puts [format "final: %s setup WNS %.1f ps, hold worst %.1f ps" $kit_corner \
    [worst_slack_at $corner max] [worst_slack_at $corner min]]
}

# Take up the wires of instances that are new or have moved since a snapshot
proc unroute_moved {snapshot} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [$inst getLocation]} {
      continue
    }
    incr count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $count
}

# Read the routed stage with its extracted wires and port budgets
set clock_tree_built 1
load_stage route $place_flavors {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $place_dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
file mkdir $build/reports
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
set setup_slack [worst_slack_at slow max]
set hold_slack [worst_slack_at fast min]
set slew_misses [sta::max_slew_violation_count]
puts [format "final: routed setup WNS %.1f ps at SS, hold worst %.1f ps at FF, %d slew misses" \
  $setup_slack $hold_slack $slew_misses]

# Repair on extracted wires
# This round runs only when the routed block misses timing or slew. New and moved cells lose
# their wires before the incremental global route, and the detailed router then makes a full
# pass over the block (25 minutes on the column). A block's setup or FINAL_REPAIR=0 in the
# environment turns the round off.
if {![info exists final_repair]} {
  set final_repair [expr {[info exists ::env(FINAL_REPAIR)] ? $::env(FINAL_REPAIR) : 1}]
}
if {$final_repair && ($setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0)} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental

  # Repair slew and setup without the delay cells
  # Given the HB cells, repair_design buffered long wires with HB1xp67, whose weak drive left
  # those nets at 360 ps and the column 68 ps further from setup after extraction.
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  set_dont_use $delay_cells
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  puts "final: [unroute_moved $snapshot] instances new or moved"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/congestion_final.rpt

  # Take up the wires of every other signal net too
  # With only the touched nets unrouted, the detailed router stopped on the column with
  # DRT-1231 at the scan enable pin of an unchanged flop. From the global routes alone it
  # routes the whole block in about the time of its full pass.
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build/reports/final_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/antenna_final.rpt
  report_stage_timing "repair round"
  save_stage repaired
}

# Fill the rows
# Only plain fillers are used: decap cells carry M1 shapes that can break spacing to the
# wires that are already routed. Every flavor in use needs its own fillers, since the placer
# fills beside each implant with its own kind.
filler_placement [lmap flavor $place_flavors {string cat FILLER*_ASAP7_75t_$flavor}]
check_placement -verbose

# Connect the supplies of every cell added since the grid
global_connect
check_supplies

# Write the layout views
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog -remove_cells [physical_only_masters] $build/final.v
write_sdc -no_timestamp $build/final.sdc
puts "final: wrote final.odb, final.def, final.v and final.sdc"

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
puts "final: wrote final.spef"

# Give M8 and M9 a resistance
# The kit leaves both at zero, which stops any analysis of a grid that uses them. The values
# are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Report both corners
report_corner slow SS
report_corner fast FF
report_floorplan
