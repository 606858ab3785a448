# Global placement stage

source flow/lib/common.tcl
source flow/lib/layout.tcl
source flow/lib/report.tcl
load_stage power $place_flavors
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $place_dont_use

# Limit fanout for the placer's repair
# The scan enable reaches every flop; with no fanout limit the repair strings its buffers into
# one long chain along the wire, hundreds of picoseconds deep, instead of building a tree.
set_max_fanout $max_fanout [current_design]

# Remove synthesis buffers
# ABC buffered for fanout without wires; the placer's own repair buffers from real distances.
remove_buffers

# Place timing and routing driven
# A block's setup can turn the routability mode off with place_routability 0.
if {![info exists place_routability]} {
  set place_routability 1
}
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density
estimate_parasitics -placement
report_stage_timing "global placement"
save_stage global
