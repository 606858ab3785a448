# Flat timing of erc_top

suppress_msg 1212
source flow/lib/kit.tcl
source flow/sta/nets.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set columns {u_column0 u_column1 u_column2 u_column3}
puts "flat timing: $mode at $corner_names($corner)"

# Stop on a missing input
foreach name {TOP_NETLIST COLUMN_NETLIST TOP_SPEF COLUMN_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "flat timing: $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}]) cannot be read"
    exit 1
  }
}

# Read the kit's cells and macros
read_kit_liberty $corner

# Link the columns as their own netlist
read_verilog $::env(COLUMN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes erc_top
foreach column $columns {
  set inside [llength [get_cells -quiet $column/*]]
  if {$inside == 0} {
    puts "flat timing: $column is not linked to the column netlist"
    exit 1
  }
  puts "flat timing: $column holds $inside instances"
}

# Read parasitics, each column's under its instance
read_spef $::env(TOP_SPEF)
foreach column $columns {
  read_spef -path $column $::env(COLUMN_SPEF)
}
puts "flat timing: parasitics from $::env(TOP_SPEF) and, for each column, $::env(COLUMN_SPEF)"

# Open the clock gates in shift mode by their SE pins
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which left the registers
# behind the clock gates untimed in shift mode. Each gate's SE pin is therefore taken as 0, so
# the gate passes the clock as its enable allows. The clock path through it is the same.
# OpenSTA warns that the value differs from the one propagated from the port (message 1521).
set opened_gates [dict create]
if {$mode eq "shift"} {
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set test_pins [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
  set_case_analysis 0 $test_pins
  foreach pin $test_pins {
    dict set opened_gates [get_full_name $pin] 1
  }
  puts "flat timing: [llength $clock_gates] clock gates opened by their enables"
}

# Read the top's constraints with the tree built, after the parasitics
# Port budgets then count from the mean arrival over every register of the flat design, the
# columns' included, where the top's own sign-off counts only its own registers. The budgets'
# reference register is chosen when the constraints are read, so they are read on the
# extracted wires and with the clock gates open, as the ECO's timing sessions do; read
# before the parasitics, the reference was chosen on a tree without wire delay.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/erc_top/$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*(not found|matches nothing|no matching).*$} $messages line]} {
  puts "flat timing: constraints name an object that does not exist: $line"
  exit 1
}
set_propagated_clock [all_clocks]

# Derate the mantissa macros as the column's constraints do
# The top's constraints derate only the macros of the top, since they see a column as one block.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Level that owns a pin, from its hierarchical name
proc level_of {name} {
  if {[regexp {^(u_column[0-3])/} $name -> column]} {
    return $column
  }
  return erc_top
}

# Check that every loaded net that switches carries parasitics
if {[catch {unannotated_drivers} missing]} {
  puts "flat timing: $missing"
  exit 1
}
puts "flat timing: [llength $missing] switching drivers with loads lack parasitics"
if {[llength $missing] > 0} {
  puts "flat timing: no parasitics on [lrange $missing 0 9]"
  exit 1
}

# Count the registers without a clock and the switching endpoints without a check
# Endpoints held constant (tied macro inputs, constant ports) have nothing to time. check_setup
# also lists endpoints that only a set_max_delay bounds (the reset bypass in shift mode), so an
# endpoint with a slack counts as checked.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
set unclocked 0
set unconstrained {}
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {There (is|are) ([0-9]+) unclocked register/latch pins?\.} $line -> verb count]} {
    set unclocked $count
    set section clock
  } elseif {[regexp {There (is|are) [0-9]+ unconstrained endpoints?\.} $line]} {
    set section endpoint
  } elseif {[regexp {^ +(\S+)$} $line -> name] && $section eq "endpoint"} {
    set pin [find_pin $name]
    if {$pin eq "NULL"} {
      puts "flat timing: check_setup names $name, which is no pin"
      exit 1
    }
    set slack [get_property $pin slack_max]
    set timed [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
    if {[sta::pin_sim_logic_value $pin] ni {0 1} && !$timed} {
      lappend unconstrained $name
    }
  } elseif {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)/SE\.$} \
      $line -> gate] && [dict exists $opened_gates $gate/SE]} {
    continue
  } elseif {![regexp {^\s*$|^ +\S+$} $line]} {
    puts "flat timing: unparsed line from check_setup: $line"
    exit 1
  }
}
puts "flat timing: $unclocked register clock pins without a clock, [llength $unconstrained] switching endpoints without a check"
if {[llength $unconstrained] > 0} {
  puts "flat timing: unchecked endpoints include [lrange $unconstrained 0 9]"
}

# Slack figures in ps
proc slack_figures {side {listing ""}} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [dict create erc_top 0 u_column0 0 u_column1 0 u_column2 0 u_column3 0]
  set lines {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < 0} {
      set name [get_full_name $pin]
      dict incr failing [level_of $name]
      lappend lines [format "%.1f %s" $slack $name]
    }
  }
  if {$listing ne ""} {
    set handle [open $listing w]
    puts $handle [join [lsort -real -index 0 $lines] "\n"]
    close $handle
  }
  return [list $worst $total $failing]
}

# Nets above a transition limit, by the level of their driver
proc slow_nets_by_level {limit on_clock} {
  global out_dir mode corner
  set counts [dict create erc_top 0 u_column0 0 u_column1 0 u_column2 0 u_column3 0]
  set report $out_dir/${mode}_${corner}_slew_${limit}ps.txt
  if {[catch {slow_nets $limit $on_clock $report} drivers]} {
    puts "flat timing: $drivers"
    exit 1
  }
  set handle [open [file rootname $report]_[expr {$on_clock ? "clock" : "data"}]_drivers.txt w]
  foreach driver $drivers {
    dict incr counts [level_of $driver]
    puts $handle $driver
  }
  close $handle
  return $counts
}

proc total {counts} {
  set sum 0
  dict for {level count} $counts {
    incr sum $count
  }
  return $sum
}

set results [open $out_dir/${mode}_${corner}.txt w]
proc record {key args} {
  global results
  puts $results "$key [join $args]"
  puts "flat timing: $key [join $args]"
}

record unclocked $unclocked
record unconstrained [llength $unconstrained]

# Time the base revision
lassign [slack_figures max] wns tns failing
record setup [format "%.1f %.1f %d" $wns $tns [total $failing]] $failing
lassign [slack_figures min] wns tns failing
record hold_6ps [format "%.1f %.1f %d" $wns $tns [total $failing]] $failing
set clock_nets [slow_nets_by_level 80 1]
record clock_80ps [total $clock_nets] $clock_nets
set data_nets [slow_nets_by_level 150 0]
record data_150ps [total $data_nets] $data_nets

# Report the worst paths of the base revision
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out_dir/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out_dir/${mode}_${corner}_hold.txt

# Time the next revision
# Its hold uncertainty of 10 ps and data-net limit of 110 ps replace the base values. Clock nets
# keep 80 ps.
set_clock_uncertainty -hold 10 [all_clocks]
lassign [slack_figures min $out_dir/${mode}_${corner}_hold_10ps_endpoints.txt] wns tns failing
record hold_10ps [format "%.1f %.1f %d" $wns $tns [total $failing]] $failing
set data_nets [slow_nets_by_level 110 0]
record data_110ps [total $data_nets] $data_nets
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out_dir/${mode}_${corner}_hold_10ps.txt
close $results
puts "flat timing: $mode at $corner_names($corner) done"
