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

# Check the grid
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage power
