# Mirror cells to shorten their wires, in a process of its own
# optimize_mirroring chose differently on the same placement in two clean builds of the column
# at 145e4f4 (10,883 and 10,869 cells mirrored in the clock tree stage, after logs identical up
# to that point, and so two different columns), while one database mirrored in two fresh
# processes, on other cores and thread counts, gave byte-identical results. Its choice depends
# on what the process did before, so it runs in a fresh process on a copy of the block, and the
# orientations and locations that it chose are applied here.
proc mirror_cells {} {
  global build
  set copy $build/mirror_in.odb
  set list $build/mirror_out.txt
  file delete -force $list
  write_db $copy
  set ::env(MIRROR_DB) $copy
  set ::env(MIRROR_LIST) $list
  exec openroad -no_init -no_splash -exit -threads 1 flow/lib/mirror_cells.tcl >@ stdout 2>@ stderr
  if {![file readable $list]} {
    utl::error FLW 70 "the mirroring process wrote no list"
  }
  set block [ord::get_db_block]
  set handle [open $list]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+)$} $line -> name orient x y]} {
      utl::error FLW 71 "unparsed line in $list: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 72 "the mirroring process names no instance of this block: $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr count
  }
  close $handle
  file delete -force $copy $list
  puts "placement: $count cells mirrored"
}
