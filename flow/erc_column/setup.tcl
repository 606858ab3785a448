# Column settings

set design erc_column
set threads 8

# Sources, in the order that the design description lists them
set handle [open designs/erc_column.json]
regexp {"files": *\[([^]]*)\]} [read $handle] -> file_list
close $handle
set rtl_files [regexp -all -inline {rtl/[A-Za-z0-9_]+\.sv} $file_list]
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set black_boxes {}

# Constraints
set sdc_files(func) constraints/erc_column/func.sdc
set sdc_files(shift) constraints/erc_column/shift.sdc
set clock_period 943

# Synthesis
set synth_flavors {L SL}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Scan
set scan_chains 4
set scan_first_chain 0
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_enable_port scan_en
set scan_exclude {}

# Floorplan
set die_width 64.0
set core_margin 0.54
set target_utilization 0.52
set die_height_limit 216.81
set halo 1.08
set pin_layers {M3 M5}
set min_routing_layer M2
set max_routing_layer M6
# From the routing stage on, clock nets run on M5 and M6. On M4 and up, the long upper nets of
# the gated u_align and normalizer branches and the macro clock buffers' inputs came out over
# 80 ps (27 buffer inputs), and two register clock pins of u_align over the 60 ps limit at TT;
# routed on M5 and M6, whose wires the tree was built for, 14 buffer inputs were over 80 ps.
set clock_min_routing_layer M5

# Power grid
set power_pin_layer M6
set strap_pitch(M5) 5.4
set strap_pitch(M6) 5.4
set macro_strap_pitch 2.16
# The drop peaked at 0.85% beside the exponent macro and the macro clock buffers, 16 to 40 um
# from the core's west edge, where the straps are doubled.
set dense_strap_band {13.0 40.0}

# Placement
set place_flavors {L SL}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFL* SDFL*}
set place_density 0.62
set max_fanout 24
set setup_margin 0
# Slew is repaired to 120 ps, a fifth inside the 150 ps limit, because the extracted wires of
# the final layout come out slower than the estimates that each repair works from.
set slew_margin 20

# Clock tree
set hold_margin 10
