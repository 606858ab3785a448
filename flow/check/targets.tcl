# Own targets of one level

source flow/lib/common.tcl
source flow/sta/nets.tcl
set_thread_count 2
set corner $::env(CORNER)
set revision $::env(REVISION)
set out_dir $::env(OUT_DIR)
set misses 0
puts "targets: $design at $corner_names($corner), $revision revision, from $::env(DATABASE)"

proc judge {passed target figure limit} {
  global misses
  if {$passed} {
    puts "pass $target: $figure (limit $limit)"
  } else {
    puts "FAIL $target: $figure (limit $limit)"
    incr misses
  }
}

# Stop on a figure that cannot be measured
proc unmeasured {target reason} {
  puts "FAIL $target: not measured, $reason"
  exit 1
}

# Stop on a missing input
set inputs {DATABASE SPEF}
if {$corner eq "slow"} {
  lappend inputs FLOORPLAN_DATABASE
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    unmeasured "input $name" "[expr {[info exists ::env($name)] ? $::env($name) : "unset"}] cannot be read"
  }
}

# Read the revision's constraints and the column views that its top was built on
if {$revision eq "next"} {
  set sdc_files(func) [file dirname $sdc_files(func)]/eco_func.sdc
}
if {[info exists ::env(VIEWS_DIR)]} {
  foreach key [array names block_lef] {
    set block_lef($key) $::env(VIEWS_DIR)/[file tail $block_lef($key)]
  }
  foreach key [array names block_lib] {
    set block_lib($key) $::env(VIEWS_DIR)/[file tail $block_lib($key)]
  }
}

read_kit $place_flavors $corner $macro_masters
read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# Area of a block's standard cells, in um2
# Fill and decap (class CORE SPACER) never count. Taps count toward utilization, as the
# floorplan defines it, but not toward the cell area against which hold buffers are judged.
proc cells_area {block with_taps} {
  set unit [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_SPACER" || ($type eq "CORE_WELLTAP" && !$with_taps)} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $unit / $unit}]
}

# Utilization of the core outside the macros, in percent
proc utilization {block} {
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set free [expr {$free - double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {$free <= 0} {
    unmeasured utilization "[$block getName] has no core area outside its macros"
  }
  return [expr {100.0 * [cells_area $block 1] / ($free / $unit / $unit)}]
}

# Measure the layout's own figures once, in the slow session
if {$corner eq "slow"} {

  # Check the start and final utilization
  # A column must start at 52%, within the one point that the floorplan check allows. The top
  # has no start figure of its own.
  set start_database [odb::dbDatabase_create]
  odb::read_db $start_database $::env(FLOORPLAN_DATABASE)
  set start_block [[$start_database getChip] getBlock]
  if {[$start_block getName] ne $design} {
    unmeasured "start utilization" "$::env(FLOORPLAN_DATABASE) holds [$start_block getName], not $design"
  }
  set start [utilization $start_block]
  if {$design eq "erc_column"} {
    judge [expr {abs($start - 52.0) <= 1.0}] "start utilization" [format "%.1f%%" $start] "52% within 1 point"
  } else {
    puts [format "report start utilization: %.1f%% (no limit for the top)" $start]
  }
  puts [format "report final utilization: %.1f%% (no limit)" [utilization $block]]

  # Check the channels between the columns
  if {$design eq "erc_top"} {
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "erc_column"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
    if {[llength $boxes] != 4} {
      unmeasured "channel width" "the top holds [llength $boxes] columns, not 4"
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set i 1} {$i < 4} {incr i} {
      lassign [lindex $boxes [expr {$i - 1}]] west_min west_max west_name
      lassign [lindex $boxes $i] east_min east_max east_name
      set width [expr {double($east_min - $west_max) / $unit}]
      judge [expr {$width >= 0 && $width <= 12.0}] "channel $west_name to $east_name" \
        [format "%.3f um" $width] "12 um"
    }
  }

  # Count the cells by threshold voltage
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    unmeasured "SLVT share" "the database holds no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  judge [expr {$share <= 25.0}] "SLVT share" [format "%.1f%% (%d of %d cells)" $share $slvt $cells] "25%"

  # Sum the hold buffers
  # Hold repair names its buffers hold<N>, and every HB delay cell comes from it too, because
  # synthesis and placement keep the HB cells out of use.
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
  }
  set cell_area [cells_area $block 0]
  if {$cell_area <= 0} {
    unmeasured "hold-buffer area" "the database holds no cell area"
  }
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  judge [expr {$hold_share < 10.0}] "hold-buffer area" \
    [format "%.1f%% (%d buffers, %.1f of %.1f um2)" $hold_share $hold_count $hold_area $cell_area] "under 10%"
}

# Time the tree with the layout's parasitics
set ::clock_tree_built 1
read_constraints func
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
if {[catch {unannotated_drivers} missing]} {
  unmeasured "parasitics" $missing
}
if {[llength $missing] > 0} {
  unmeasured "parasitics" "$::env(SPEF) leaves [llength $missing] switching drivers bare, such as [lrange $missing 0 4]"
}

# Report insertion delay and skew
# Each figure is the late arrival of the rising edge at a clock pin, from the clk port. The top's
# registers are its own, because a column stands there as one block.
set register_arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    unmeasured "insertion delay" "[get_full_name $pin] has no arrival"
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "erc_column"} {
    continue
  }
  if {$master in $macro_masters} {
    lappend macro_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
  }
}
if {[llength $register_arrivals] == 0} {
  unmeasured "insertion delay" "no register has a clock pin"
}
set register_arrivals [lsort -real $register_arrivals]
set early [lindex $register_arrivals 0]
set late [lindex $register_arrivals end]
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "report insertion delay at %s: %.1f to %.1f ps, mean %.1f ps over %d registers (no limit)" \
  $corner_names($corner) $early $late $mean [llength $register_arrivals]]
puts [format "report clock skew at %s: %.1f ps between the registers (no limit)" $corner_names($corner) \
  [expr {$late - $early}]]
if {[llength $macro_arrivals] > 0} {
  set macro_arrivals [lsort -real $macro_arrivals]
  puts [format "report insertion delay of the macros at %s: %.1f to %.1f ps over %d clock pins (no limit)" \
    $corner_names($corner) [lindex $macro_arrivals 0] [lindex $macro_arrivals end] [llength $macro_arrivals]]
}
if {$design eq "erc_top"} {
  foreach pin [get_pins u_column*/clk] {
    puts [format "report clock arrival at %s at %s: %.1f ps (no limit)" [get_full_name $pin] \
      $corner_names($corner) [get_property $pin arrival_max_rise]]
  }
}

# Count the nets above each transition limit
if {[catch {
  set clock_nets [llength [slow_nets 80 1 $out_dir/${design}_${corner}_slew_80ps.txt]]
  set data_150 [llength [slow_nets 150 0 $out_dir/${design}_${corner}_slew_150ps.txt]]
  set data_110 [llength [slow_nets 110 0 $out_dir/${design}_${corner}_slew_110ps.txt]]
} message]} {
  unmeasured "transition" $message
}
judge [expr {$clock_nets == 0}] "clock nets above 80 ps at $corner_names($corner)" $clock_nets 0
if {$revision eq "next"} {
  judge [expr {$data_110 == 0}] "data nets above 110 ps at $corner_names($corner)" $data_110 0
  puts "report data nets above 150 ps at $corner_names($corner): $data_150 (base revision)"
} else {
  judge [expr {$data_150 == 0}] "data nets above 150 ps at $corner_names($corner)" $data_150 0
  puts "report data nets above 110 ps at $corner_names($corner): $data_110 (next revision's limit)"
}

if {$misses > 0} {
  puts "targets: $design at $corner_names($corner), $misses missed"
  exit 1
}
puts "targets: $design at $corner_names($corner), every target met"
