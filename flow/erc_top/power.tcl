# Top power grid

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
load_stage floorplan $place_flavors

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and strip straps
# M5 and M6 feed the cells of the strip and the channels, as in a column. Over the columns those
# layers are the column's own, so the straps stop at their edges. The M9 straps are the supply
# pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over the whole die
# M7 crosses every column's M6 straps. M8 and M9 carry the current from the bumps, each net
# with a strap every 10 um, the two nets 5 um apart.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.46

# Join the layers
# V6 cuts stand 78 nm apart and V8 cuts 114 nm, where the default arrays break the deck's
# spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the columns' M6 straps from M7
define_pdn_grid -name columns -voltage_domains CORE -macro -cells erc_column
add_pdn_connect -grid columns -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grid over the tag and replay macros
# Upright, a macro's supply pins run east to west on M4, so M5 straps cross them, as in a column.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
pdngen

# Copy a net's M5 strap with its vias and fill sideways by dx, between two heights
# The new strap lands on the same rails and M6 straps as the old one, so its via stacks are
# the old ones moved over.
proc copy_strap {net strap dx y_min y_max} {
  set swire [lindex [$net getSWires] 0]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] < [$strap xMin] || [$box xMax] > [$strap xMax]} {
        continue
      }
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {$y >= $y_min && $y <= $y_max} {
          lappend shapes $box
        }
      } elseif {[$box yMax] > $y_min && [$box yMin] < $y_max} {
        lappend shapes $box
      }
    }
  }
  foreach box $shapes {
    set type [$box getWireShapeType]
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      odb::dbSBox_create $swire $via [expr {$x + $dx}] $y $type
    } else {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] \
        [expr {max([$box yMin], $y_min)}] [expr {[$box xMax] + $dx}] [expr {min([$box yMax], $y_max)}] $type
    }
  }
}

# Add straps in the slots between side-by-side regfiles
# The cells in a slot between two upright regfiles are fed by the one or two M5 straps of each
# net that the core grid leaves there, and they had the top's worst IR drop. The strap pair in
# the slot is copied at the regfile grid's 2.16 um pitch (45 tracks) wherever a copy keeps
# clear of the straps already there, only between the macros.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set step [expr {45 * [$m5 getPitch]}]
set clearance [expr {round(0.5 * $unit)}]
set slot_limit [expr {round(12.0 * $unit)}]
set halo_dbu [expr {round($halo * $unit)}]
set regfiles [find_instances fakeregfile_128x64]
foreach west $regfiles {
  foreach east $regfiles {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap <= 0 || $gap > $slot_limit || [$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} {
      continue
    }
    set x_min [expr {[$west_box xMax] + $halo_dbu}]
    set x_max [expr {[$east_box xMin] - $halo_dbu}]
    set y_min [expr {max([$west_box yMin], [$east_box yMin]) - $halo_dbu}]
    set y_max [expr {min([$west_box yMax], [$east_box yMax]) + $halo_dbu}]

    # Find the straps in the slot, and the pair to copy
    set straps {}
    foreach net_name {VDD VSS} {
      foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box xMin] >= $x_min && [$box xMax] <= $x_max \
              && [$box yMin] < $y_max && [$box yMax] > $y_min && [$box getWireShapeType] eq "STRIPE"} {
            lappend straps [list $net_name $box [$box xMin]]
          }
        }
      }
    }
    set straps [lsort -integer -index 2 $straps]
    set pair {}
    foreach net_name {VDD VSS} {
      set first [lsearch -inline -index 0 $straps $net_name]
      if {$first eq ""} {
        utl::error FLW 60 "no $net_name strap on M5 between [$west getName] and [$east getName]"
      }
      lappend pair [lindex $first 1]
    }
    set pair_min [tcl::mathfunc::min {*}[lmap box $pair {$box xMin}]]
    set pair_max [tcl::mathfunc::max {*}[lmap box $pair {$box xMax}]]

    # Copy the pair wherever it fits
    set added 0
    for {set k -4} {$k <= 4} {incr k} {
      set dx [expr {$k * $step}]
      set low [expr {$pair_min + $dx}]
      set high [expr {$pair_max + $dx}]
      if {$k == 0 || $low < $x_min || $high > $x_max} {
        continue
      }
      set clear 1
      foreach entry $straps {
        set box [lindex $entry 1]
        if {[$box xMin] < $high + $clearance && [$box xMax] > $low - $clearance} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      foreach net_name {VDD VSS} box $pair {
        copy_strap [$block findNet $net_name] $box $dx $y_min $y_max
      }
      incr added
    }
    puts [format "power: %d strap pairs added between %s and %s, %d there before" $added \
      [$west getName] [$east getName] [expr {[llength $straps] / 2}]]
  }
}

# Check the grid
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage power
