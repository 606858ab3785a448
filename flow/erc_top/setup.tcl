# Top settings

set design erc_top

# Sources
# The columns come in as their own views, which slang takes as black boxes, so their RTL stays out.
set rtl_files {
  rtl/erc_pkg.sv
  rtl/erc_clock_gate.sv
  rtl/erc_regfile_128x64.sv
  rtl/erc_reset_sync.sv
  rtl/erc_control_regs.sv
  rtl/erc_fill_master.sv
  rtl/erc_tag_array.sv
  rtl/erc_pseudo_lru.sv
  rtl/erc_miss_table.sv
  rtl/erc_replay_queue.sv
  rtl/erc_lookup_control.sv
  rtl/erc_drain_sequencer.sv
  rtl/erc_result_stream.sv
  rtl/erc_bag_control.sv
  rtl/erc_top.sv
}
set black_boxes {}
set macro_masters {fakeregfile_128x64 erc_column}
set block_lef(erc_column) build/erc_top/erc_column.lef
set block_lib(erc_column,slow) build/erc_top/erc_column_slow.lib
set block_lib(erc_column,fast) build/erc_top/erc_column_fast.lib

# Constraints
set sdc_files(func) constraints/erc_top/func.sdc
set sdc_files(shift) constraints/erc_top/shift.sdc
set clock_period 943
set setup_uncertainty 28

# Synthesis
set synth_flavors {L SL}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Scan
# The top's own chains are 16 to 19. The reset synchronizers stay out of the chains, so that
# no chain passes through a synchronizer stage.
set scan_chains 4
set scan_first_chain 16
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_enable_port scan_en
set scan_exclude {u_core_reset.* u_lite_reset.*}

# Floorplan
set halo 1.08
set pin_layers {M3 M5}
set min_routing_layer M2
set max_routing_layer M7
set clock_min_routing_layer M4

# Placement
set place_flavors {L SL}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFL* SDFL*}
# Rows stop above the strip, which leaves about 16,600 um2 of rows for 3,200 um2 of cells
set place_density 0.55
# With the routability mode, global placement on the upright register files kept a weighted
# congestion of 1.16 through 44 rounds of inflation and then diverged (GPL-0305), so the top
# places for timing and density only, and global routing judges its congestion.
set place_routability 0
set max_fanout 24
set setup_margin 0
# Slew is repaired to 90 ps, 40% inside the 150 ps limit. The extracted wires of the final
# layout come out slower than the estimates that each repair works from, and the next stepping
# holds data nets to 110 ps with a change budget of 3% of the top's instances. Repaired to
# 120 ps, the routed top left its ECO 204 pins over 110 ps at SS after the ECO's own session,
# and its repeater passes then took 240 and 116 more nets (make signoff at 47a77b7); at 90 ps
# the base layout already keeps most nets inside the next stepping's limit.
set slew_margin 40
# After the size-up on the extracted layout, clock leaves of registers that still miss setup
# may take a weaker buffer (flow/lib/resize.tcl)
set resize_leaf_skew 1
set threads 4
if {[info exists ::env(TOP_THREADS)]} {
  set threads $::env(TOP_THREADS)
}

# Clock tree
# Hold is repaired to 12 ps in all, the SDC's 6 ps of uncertainty and this margin, which
# covers the change order's 10 ps and part of what flat timing loses at the column pins.
set hold_margin 6
# On the global routes hold is repaired with 6 ps more, because the routed top lost 7.5 ps
# of hold against that estimate at FF on the AXI4-Lite inputs (s_axil_wdata into write_data,
# -1.5 ps at sign-off without the final round).
set route_hold_margin 12

# Routing
# Global routing holds back 10% of each layer's tracks, not the kit's 25%, because the strip's
# east-west buses need the room. On the top with its tree, 50 congestion rounds still left an
# overflow at 15%, and the router asked for 9%.
set route_adjustment 0.10

# Detailed routing of a routed top, in the final round and the ECO, stops after ten of the
# router's iterations and routes what is left again (flow/lib/reroute.tcl). Unbounded, the
# final round's route kept one short on M4 from its ninth iteration through its 53rd.
set route_iterations 10
set route_leftover_rounds 3
# The final round routes the repaired top globally anew instead of in the incremental router
# (flow/lib/final.tcl).
set final_full_global_route 1
# After the swap, two rounds of repeaters on the nets above the transition limit
# (flow/lib/split.tcl).
set split_rounds 2
