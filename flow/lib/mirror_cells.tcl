# Mirror the cells of a block in a fresh process (flow/lib/mirror.tcl), and list the ones that
# changed with their new orientation and location

read_db $::env(MIRROR_DB)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getOrient] {*}[$inst getLocation]]
}
optimize_mirroring
set handle [open $::env(MIRROR_LIST).tmp w]
foreach inst [$block getInsts] {
  set now [list [$inst getOrient] {*}[$inst getLocation]]
  if {$now ne [dict get $before [$inst getName]]} {
    puts $handle "[$inst getName] $now"
  }
}
close $handle
file rename -force $::env(MIRROR_LIST).tmp $::env(MIRROR_LIST)
