# Floorplan procedures

# Instances whose master is one of the given names
proc find_instances {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Standard-cell area, taps included, in square microns
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $unit / $unit}]
}

# Area of the macros, in square microns
proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $unit / $unit}]
}

# Core area in square microns
proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
}

# Place a macro at or below a corner given in microns, and fix it
# The corner is moved down row by row until it is on the placement grid and the macro's pins
# lie on the tracks of their layer, so that the router reaches them.
proc place_macro_at {inst x y orientation} {
  global site_width row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [expr {round($site_width * $unit)}]
  set row [expr {round($row_height * $unit)}]
  set x [expr {[$core xMin] + (round($x * $unit) - [$core xMin]) / $site * $site}]
  set y [expr {[$core yMin] + (round($y * $unit) - [$core yMin]) / $row * $row}]
  set pin [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  $inst setOrient $orientation
  for {set step 0} {$step < 64} {incr step} {
    $inst setLocation $x $y
    set box [$pin getBBox]
    set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set tracks [$grid getGridY]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    if {($center - [lindex $tracks 0]) % $pitch == 0} {
      break
    }
    set y [expr {$y - $row}]
  }
  if {$step == 64} {
    utl::error FLW 12 "no row puts the pins of [$inst getName] on their tracks"
  }
  $inst setPlacementStatus FIRM
  puts [format "macro: %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($unit)}] [expr {$y / double($unit)}] $orientation]
}

# Spread pins evenly along the south edge between two x positions, alternating layers
# Each pin lands on the nearest free track of its layer, so pins never share a track.
proc place_south_pins {pins x_start x_end layers} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set unit [$tech getDbUnitsPerMicron]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($x_end - $x_start) / $count}]
  set used [dict create]
  set i 0
  foreach pin $pins {
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set origin [expr {[lindex [$grid getGridX] 0] / double($unit)}]
    set pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($unit)}]
    set x [expr {$x_start + ($i + 0.5) * $step}]
    set track [expr {round(($x - $origin) / $pitch)}]
    while {[dict exists $used $layer_name,$track]} {
      incr track
    }
    dict set used $layer_name,$track 1
    set x [expr {$origin + $track * $pitch}]
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($unit)}]
    place_pin -pin_name $pin -layer $layer_name -location [list $x 0] \
      -pin_size [list $width 0.2] -force_to_die_boundary
    incr i
  }
}
