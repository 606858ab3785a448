# Transition that each column input adds inside the column

# The top judges its net into a column pin, and the column judges its own input wire from the
# port to its first cells; neither sees the sum. In the flat timing of make signoff's steps
# at a81a777, with the top's repeater pass of 4360865 run again on that build, the top's net
# read 113.8 ps at u_column1/fill_data[233] and the column's input wire took it to 151.0 ps
# at wire3866/A. What the wire adds grows with the edge that reaches it: driven from a
# BUFx16f, that port read 19.3 ps and its loads 50.7 ps; from a BUFx2, 88.6 and 123.4 ps;
# from an HB1xp67, 233.8 and 320.1 ps. A port driven with an ideal edge shows no wire in
# OpenSTA, so drivers stand in for the top's net. This session reads the column's final
# layout with its extraction at SS, drives every data input from each driver of a ladder in
# turn, and takes the port's transition and the worst at the loads of its net. For each
# transition limit it then finds, along that curve, the transition at the port at which the
# loads reach the limit (pin_limit below): on the curve above, 108.2 ps for 150 ps, where the
# top's 113.8 ps ended at 151.0 ps. The top's repeater pass (flow/lib/split.tcl) holds each column pin
# below it. The limits are the base revision's 150 ps and the next stepping's 110 ps.
# Writes BUILD_DIR/erc_column_inputs.txt: a line of the limits, then one line a port, its
# name and its pin limit for each.

source flow/lib/kit.tcl
source flow/erc_column/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count 4

read_kit $place_flavors slow $macro_masters
read_db $::env(COLUMN_DB)
read_sdc $sdc_files(func)
set spef [file rootname $::env(COLUMN_DB)].spef
if {![file exists $spef]} {
  utl::error FLW 120 "no extraction $spef beside $::env(COLUMN_DB)"
}
read_spef $spef
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $scan_enable_port]

set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
if {[llength $data_inputs] == 0} {
  utl::error FLW 121 "the column has no data input"
}
set limits {150 110}
set drivers {BUFx16f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
set curves [dict create]
foreach driver $drivers {
  set_driving_cell -lib_cell $driver -pin Y -input_transition_rise 150 -input_transition_fall 150 $data_inputs
  foreach port $data_inputs {
    set name [get_name $port]
    set net [get_nets -quiet [get_property $port full_name]]
    if {[llength $net] != 1} {
      utl::error FLW 122 "no net of the column's input $name"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} {
      utl::error FLW 123 "the column's input $name drives no pin"
    }
    set at_port [get_property $port slew_max]
    set worst $at_port
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    dict lappend curves $name [list $at_port $worst]
  }
}

# Transition at the port at which the loads reach a limit, along a port's curve
# Between two points of the curve that bracket the limit, the line through them is taken.
# Beyond the last point, the last point's ratio of load to port transition is kept if its port
# transition is at least half the limit, else its difference: a short wire driven from the
# weakest driver read 21.6 ps at the port and 24.4 ps at its load, and the line through that
# point and the one before it would have held its pin at 101.5 ps for 150 ps. A pin limit is
# never above the limit itself.
proc pin_limit {curve limit} {
  set points [lsort -real -index 0 $curve]
  lassign [lindex $points 0] p0 l0
  if {$l0 >= $limit} {
    return [expr {min($limit, $p0 * $limit / $l0)}]
  }
  foreach point [lrange $points 1 end] {
    lassign $point p1 l1
    if {$l1 >= $limit} {
      if {$p1 <= $p0 || $l1 <= $l0} {
        utl::error FLW 124 "a curve of port against load transition that does not rise: $points"
      }
      return [expr {min($limit, $p0 + ($limit - $l0) * ($p1 - $p0) / ($l1 - $l0))}]
    }
    set p0 $p1
    set l0 $l1
  }
  if {$p0 >= $limit / 2.0} {
    return [expr {min($limit, $p0 * $limit / $l0)}]
  }
  return [expr {min($limit, $limit - ($l0 - $p0))}]
}

set handle [open $out/erc_column_inputs.txt.tmp w]
puts $handle "# port and its pin limit at each transition limit in ps, from drivers $drivers (flow/erc_top/column_inputs.tcl)"
puts $handle "limits $limits"
set lowest {}
foreach port $data_inputs {
  set name [get_name $port]
  set pins [lmap limit $limits {pin_limit [dict get $curves $name] $limit}]
  puts $handle "$name [join [lmap value $pins {format %.1f $value}] { }]"
  if {$lowest eq "" || [lindex $pins 0] < [lindex $lowest 1]} {
    set lowest [list $name [lindex $pins 0]]
  }
}
close $handle
file rename -force $out/erc_column_inputs.txt.tmp $out/erc_column_inputs.txt
puts [format "column inputs: %d ports, lowest pin limit %.1f ps for %s ps (%s)" [llength $data_inputs] \
  [lindex $lowest 1] [lindex $limits 0] [lindex $lowest 0]]
