# Top floorplan

# Read the column outline
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set column_master [[ord::get_db] findMaster erc_column]
set column_width [expr {[$column_master getWidth] / double($unit)}]
set column_height [expr {[$column_master getHeight] / double($unit)}]

# Size the die from the columns
# A column's x is a multiple of 0.432 um, the least common multiple of the site (0.054) and the M3
# (0.036) and M5 (0.048) pitches, so that its pins land on the top's tracks. A 10 um channel
# therefore becomes 10.304 um.
set column_grid 0.432
set column_pitch [expr {ceil(($column_width + 10.0) / $column_grid - 1e-6) * $column_grid}]
set channel [expr {$column_pitch - $column_width}]
set side_margin [expr {15 * $column_grid}]
set core_margin 0.54

# Size the strip under the columns
# The strip carries every east-west wire of the top, since the columns leave only M7, which
# runs north to south. At 80 rows (21.6 um) global routing overflowed by 57,073 where the fill
# bus and the columns' results cross, and at 120 rows still by 36 edges. The regfile macros
# now stand upright in the strip, 33.6 um tall, so the strip has 200 rows (54 um), which leaves
# about 18 um of M2 to M4 under them.
set strip_rows 200
set column_y [expr {$core_margin + $strip_rows * $row_height}]
set die_width [expr {2 * $side_margin + 4 * $column_width + 3 * $channel}]
set die_height [expr {$column_y + $column_height + $core_margin}]
puts [format "floorplan: columns %.2f x %.2f um, channels %.3f um, strip %.2f um, die %.3f x %.2f um" \
  $column_width $column_height $channel $column_y $die_width $die_height]

# Outline and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep rows only in the strip and the feet of the channels
# With rows up to the die's top the placer spreads the top's cells far up the channels, and
# repair buffers on nets between channels then land over the columns, where no row can take
# them. The rows stop 200 rows (54 um) above the strip.
set feet_rows 200
set row_limit [expr {round(($column_y + $feet_rows * $row_height) * $unit)}]
set removed 0
foreach row [[ord::get_db_block] getRows] {
  if {[lindex [$row getOrigin] 1] >= $row_limit} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts [format "floorplan: rows end %.2f um above the strip, %d rows removed" [expr {$feet_rows * $row_height}] $removed]

# Columns west to east over the strip
set columns [find_instances erc_column]
if {[llength $columns] != 4} {
  utl::error FLW 30 "expected four erc_column instances, found [llength $columns]"
}
set column_x {}
foreach inst $columns {
  if {![regexp {^u_column([0-3])$} [$inst getName] -> k]} {
    utl::error FLW 31 "cannot tell the position of [$inst getName]"
  }
  set x [expr {$side_margin + $k * $column_pitch}]
  dict set column_x $k $x
  $inst setOrient R0
  $inst setLocation [expr {round($x * $unit)}] [expr {round($column_y * $unit)}]
  $inst setPlacementStatus FIRM
  puts [format "macro: %s (erc_column) at %.3f %.3f R0" [$inst getName] $x $column_y]
}

# Tag and replay-queue macros at the top of the strip, under column 1
# A macro's pins are 24 nm squares on M4 along one long edge. Turned on its side, that edge
# runs east to west, across M4's direction, and the corner pin rdata_out[0] lies 24 nm from the
# end of a 96 nm supply stripe: no via can land on it within the wide-metal spacing, and the
# detailed router stopped on it (DRT-0073). Upright (R0), the pins face west and are reached
# along M4. The macros stand one halo below the columns, 18 um apart, so that the cells west
# of each one take its pins, and the strip under them stays open to east-west wires.
set regfiles [dict create]
foreach inst [find_instances fakeregfile_128x64] {
  set name [$inst getName]
  if {[regexp {u_tag_array\.g_macro\\?\[([01])\\?\]} $name -> m]} {
    dict set regfiles tag$m $inst
  } elseif {[string match *u_replay_queue.* $name]} {
    dict set regfiles replay $inst
  } else {
    utl::error FLW 32 "cannot tell the role of $name"
  }
}
set regfile_master [[dict get $regfiles tag0] getMaster]
set regfile_height [expr {[$regfile_master getHeight] / double($unit)}]
set regfile_y [expr {$column_y - $halo - $regfile_height}]
set regfile_pitch 18.0
set c1 [dict get $column_x 1]
set regfile_x [dict create \
  replay [expr {$c1 + 10.0}] \
  tag0 [expr {$c1 + 10.0 + $regfile_pitch}] \
  tag1 [expr {$c1 + 10.0 + 2 * $regfile_pitch}]]
foreach role {replay tag0 tag1} {
  place_macro_at [dict get $regfiles $role] [dict get $regfile_x $role] $regfile_y R0
}

# Pin order along the south edge, west to east
# Buses run from bit 0 in the west. Each group lies within its span, given in column positions.
proc bits {name low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
proc bus {name width} {
  return [bits $name 0 [expr {$width - 1}]]
}
set lite_pins [concat s_axil_awvalid s_axil_awready [bus s_axil_awaddr 12] \
  s_axil_wvalid s_axil_wready [bus s_axil_wdata 32] [bus s_axil_wstrb 4] \
  s_axil_bvalid s_axil_bready [bus s_axil_bresp 2] \
  s_axil_arvalid s_axil_arready [bus s_axil_araddr 12] \
  s_axil_rvalid s_axil_rready [bus s_axil_rdata 32] [bus s_axil_rresp 2]]
set tdata [bus m_axis_tdata 512]
set c0 [dict get $column_x 0]
set c1 [dict get $column_x 1]
set c2 [dict get $column_x 2]
set c3 [dict get $column_x 3]
set half [expr {$column_width / 2}]
# Each column's four chains end at its own scan pins, in the middle of its south edge, so the
# top's scan pins of that column stand at the middle of its span. With all of them at the
# west end, scan_out[15] missed its output budget by 7.3 ps from column 3.
proc column_scan {column} {
  set low [expr {4 * $column}]
  return [concat [bits scan_in $low [expr {$low + 3}]] [bits scan_out $low [expr {$low + 3}]]]
}
set pin_groups [list \
  [list $c0 [expr {$c0 + $half}] \
    [concat scan_mode scan_en [bits scan_in 16 19] [bits scan_out 16 19] lite_rst_n lite_phase $lite_pins \
      [column_scan 0] rst_n clk]] \
  [list [expr {$c0 + $half}] [expr {$c0 + $column_width}] [lrange $tdata 0 127]] \
  [list $c1 [expr {$c1 + $half}] [concat [lrange $tdata 128 255] [column_scan 1]]] \
  [list [expr {$c1 + $half}] [expr {$c1 + $column_width}] \
    [concat lkp_valid lkp_ready [bus lkp_data 64] \
      m_axi_arvalid m_axi_arready [bus m_axi_araddr 40] [bus m_axi_arlen 8] [bus m_axi_arsize 3] [bus m_axi_arburst 2]]] \
  [list [expr {$c1 + $column_width}] [expr {$c2 + $half}] \
    [concat m_axi_rvalid m_axi_rready [bus m_axi_rdata 256] [bus m_axi_rresp 2] m_axi_rlast [column_scan 2]]] \
  [list [expr {$c2 + $half}] [expr {$c2 + $column_width}] \
    [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tuser 17] [lrange $tdata 256 383]]] \
  [list $c3 [expr {$c3 + $half}] [concat [lrange $tdata 384 447] [column_scan 3]]] \
  [list [expr {$c3 + $half}] [expr {$c3 + $column_width}] [lrange $tdata 448 511]]]

# Check that the order holds every port once
set ordered {}
foreach group $pin_groups {
  lappend ordered {*}[lindex $group 2]
}
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend ports [$bterm getName]
}
if {[lsort $ordered] ne [lsort $ports] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
  utl::error FLW 34 "pin order holds [llength $ordered] names for [llength $ports] ports"
}

# Place the pins
foreach group $pin_groups {
  lassign $group x_start x_end pins
  place_south_pins $pins $x_start $x_end $pin_layers
}
puts "pins: [llength $ordered] on the south edge in [llength $pin_groups] spans, on $pin_layers"
