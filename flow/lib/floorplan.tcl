# Floorplan stage

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

# Read netlist
read_kit $place_flavors slow $macro_masters
read_verilog $build/synth.v
link_design $design

# Swap flops for scan flops
swap_scan_flops $scan_enable_port $scan_exclude

# Read constraints
read_constraints func

# Outline, macros and pins
source flow/$design/floorplan.tcl

# Insert taps and endcaps
# Rows are cut back by the halo around each macro, which keeps cells clear of its pins.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $place_flavors 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $place_flavors 0] \
  -halo_width_x $halo -halo_width_y $halo

# Check macros and report
check_macros
report_floorplan
save_stage floorplan
