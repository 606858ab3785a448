# Hand-off constraints of one level and mode

suppress_message STA 1212
source flow/lib/kit.tcl
source flow/sta/nets.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set output $::env(OUTPUT)
puts "handoff sdc: $level, $mode mode, from $::env(SDC)"

# Stop on a missing input
set inputs {NETLIST SPEF SDC}
if {$level eq "erc_top"} {
  lappend inputs COLUMN_LEF COLUMN_LIB
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "handoff sdc: $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}]) cannot be read"
    exit 1
  }
}

# Read the kit and the column's views at the slow corner
# The reference registers of the port budgets are chosen at SS alone. With both corners in
# one session the top's divided clock takes the slow latency at the fast corner.
read_lef $tech_lef
foreach flavor {L SL} {
  read_lef [cell_lef $flavor]
  foreach lib [cell_libs $flavor slow] {
    read_liberty $lib
  }
}
foreach master {fakeram_256x128 fakeregfile_128x64} {
  read_lef [macro_lef $master]
  read_liberty [macro_lib $master slow]
}
if {$level eq "erc_top"} {
  read_lef $::env(COLUMN_LEF)
  read_liberty $::env(COLUMN_LIB)
}

# Link the netlist and its SS parasitics
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Open the clock gates in shift mode
# The SE pins are taken as 0 while the constraints are read, so that the registers behind the
# gates count in the mean arrival, and released before the constraints are written.
set gates [open_clock_gates $mode]
puts "handoff sdc: [llength $gates] clock gates opened by their enables"

# Read the mode's constraints with the tree built
# at_mean_arrival then names the register nearest the mean clock arrival, and write_sdc keeps
# it as the reference pin of every port budget, so the written file needs no helper script.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|matches nothing|no matching).*$} $messages line]} {
  puts "handoff sdc: $::env(SDC) names an object that does not exist: $line"
  exit 1
}

# Write the constraints as the timer holds them
if {[llength $gates] > 0} {
  unset_case_analysis $gates
}
write_sdc -no_timestamp $output.tmp

# Stop on budgets that count from the ideal clock
set handle [open $output.tmp]
set text [read $handle]
close $handle
set referenced [regexp -all -- {-reference_pin} $text]
if {$referenced == 0 || ![regexp {set_propagated_clock} $text]} {
  puts "handoff sdc: $output.tmp has no propagated clock or no budget against a register"
  exit 1
}
file rename -force $output.tmp $output
puts "handoff sdc: wrote $output, $referenced budgets against a reference register"
