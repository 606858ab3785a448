# Column clock tree

# Build the tree on M5
# The macros stay on the clock net and get the tree builder's own macro tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
