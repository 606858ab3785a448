# Column floorplan

# Size the core for the start utilization
# The width is fixed by the top's four columns and channels, so the height follows the cell area
# after scan insertion. A tap estimate of two endcaps and two taps a row is included.
set ram [[ord::get_db] findMaster fakeram_256x128]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set ram_width [expr {[$ram getWidth] / double($unit)}]
set ram_height [expr {[$ram getHeight] / double($unit)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($unit) / $unit}]
set cell_area [standard_cell_area]
set core_height [expr {2 * $ram_height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_estimate [expr {4 * $core_height / $row_height * $tap_area}]
  set free_area [expr {($cell_area + $tap_estimate) / $target_utilization}]
  set core_height [expr {($free_area + [macro_area]) / $core_width}]
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Stay inside the outline that the top was planned on
# A few cells more then raise the utilization a little, not the height.
set rows_allowed [expr {floor(($die_height_limit - 2 * $core_margin) / $row_height + 1e-6)}]
set core_height [expr {min($core_height, $rows_allowed * $row_height)}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 after scan, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# Outline and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Mantissa macros in two rows of two
# Macro q holds way pair q[1] and lane half q[0]. The lower row holds lanes 0 to 15 and the
# upper row lanes 16 to 31. The kit's view has every pin on its west edge, with the read data
# at the south end and the address and controls at the north end. Placed S on the west and FS
# on the east, both macros face their pins into the channel and bring the address to the south.
set core_top [expr {$core_margin + $core_height}]
set east_x [expr {$die_width - $core_margin - $ram_width}]
set rams {}
foreach inst [find_instances fakeram_256x128] {
  if {![regexp {u_macro([0-3])\.u_macro$} [$inst getName] -> q]} {
    utl::error FLW 10 "cannot tell the way pair and lane half of [$inst getName]"
  }
  dict set rams $q $inst
}
foreach q {1 3 0 2} {
  set x [expr {$q & 2 ? $east_x : $core_margin}]
  if {$q & 1} {
    set y [expr {$core_top - $ram_height}]
  } else {
    set y [expr {[[[dict get $rams [expr {$q + 1}]] getBBox] yMin] / double($unit) - $ram_height}]
  }
  set orientation [expr {$q & 2 ? "MX" : "R180"}]
  place_macro_at [dict get $rams $q] $x $y $orientation
}
set lower_y [expr {[[[dict get $rams 0] getBBox] yMin] / double($unit)}]

# Exponent macro at the foot of the lower channel
# It sits centered next to the south band, where its read address from access_set is short.
set channel_west [expr {$core_margin + $ram_width}]
set channel_east $east_x
set regfile [find_instances fakeregfile_128x64]
set regfile_width [expr {[[$regfile getMaster] getWidth] / double($unit)}]
place_macro_at $regfile [expr {($channel_west + $channel_east - $regfile_width) / 2}] $lower_y R0

# Pin order along the south edge
# Lane l takes its fill byte and its result half-word side by side. Lanes go in the order
# 0, 8, 16, 24, 1, 9, ..., so the four lanes that share one output of the top's beat
# multiplexer are neighbours. The controls sit in the middle, with the row access at the center.
set lane_order {}
for {set i 0} {$i < 8} {incr i} {
  for {set b 0} {$b < 4} {incr b} {
    lappend lane_order [expr {8 * $b + $i}]
  }
}
set lane_pins {}
foreach lane $lane_order {
  set group {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend group "fill_data\[[expr {8 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend group "result_data\[[expr {16 * $lane + $bit}]\]"
  }
  lappend lane_pins $group
}
set control_pins {}
foreach pattern {scan_in* scan_en rst_n column_index* fill_valid fill_beat* row_* hold
                 access_read access_write access_set* access_way* clk
                 drain_* scan_out*} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  foreach name [lsort -dictionary $names] {
    if {$name ni $control_pins} {
      lappend control_pins $name
    }
  }
}
set west_pins [concat {*}[lrange $lane_pins 0 15]]
set east_pins [concat {*}[lrange $lane_pins 16 31]]
set all_pins [concat $west_pins $control_pins $east_pins]
set port_count [llength [[ord::get_db_block] getBTerms]]
if {[llength $all_pins] != $port_count} {
  utl::error FLW 11 "pin order holds [llength $all_pins] of $port_count ports"
}
set pitch [expr {($die_width - 2 * $core_margin) / [llength $all_pins]}]
set x_control [expr {$core_margin + [llength $west_pins] * $pitch}]
set x_east [expr {$x_control + [llength $control_pins] * $pitch}]
place_south_pins $west_pins $core_margin $x_control $pin_layers
place_south_pins $control_pins $x_control $x_east $pin_layers
place_south_pins $east_pins $x_east [expr {$die_width - $core_margin}] $pin_layers
puts "pins: [llength $all_pins] on the south edge, [format %.3f $pitch] um apart on $pin_layers"
