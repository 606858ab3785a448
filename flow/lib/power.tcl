# Power grid stage

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
load_stage floorplan $place_flavors

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps are the block's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch(M5) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch(M6) -offset 0.513

# Add M5 straps halfway between the others over a band of the core
# A block's setup may name such a band, in um from the core's west edge, where its drop map
# shows the cells farthest from a strap.
if {[info exists dense_strap_band]} {
  lassign $dense_strap_band band_start band_end
  set first [expr {int(ceil(($band_start - 0.3 - $strap_pitch(M5) / 2) / $strap_pitch(M5)))}]
  set last [expr {int(floor(($band_end - 0.3 - $strap_pitch(M5) / 2) / $strap_pitch(M5)))}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch(M5) \
    -offset [expr {0.3 + $strap_pitch(M5) / 2 + $first * $strap_pitch(M5)}] \
    -number_of_straps [expr {$last - $first + 1}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids on the SRAM supply pins
# The macros' supply pins run across them on M4, so denser M5 straps over each macro pick them up.
# The core straps stop at the grid's halo, and with the full placement halo they stopped one
# rail short of the last row under each macro: the VSS rail on the halo's edge was fed along M1
# and M2 from the next full-height strap, 17 um away, and the column's drop peaked there at
# 0.79%. Half the placement halo lets the straps cross that rail.
set grid_halo [expr {$halo / 2}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Check the grid
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage power
