source [file dirname [info script]]/common.tcl

# Clock arrival at every register and macro clock pin, one corner a session,
# grouped by the clock gate or the macro that the pin belongs to. The late
# and early arrivals of a pin are its setup and hold latencies.
set corner [require_env CORNER]
read_db [require_env SOURCE]
read_libraries [list $corner]
set ::clock_tree_built 1
read_constraints [require_env SDC]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

proc gate_of {pin} {
  # the clock gate that drives this pin's branch, or "free"
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 12} {incr depth} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return free
    }
    set driver [lindex $drivers 0]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match *sdlclkp* $cell]} {
      return [get_property [get_cells -of_objects $driver] full_name]
    }
    if {![string match *clkbuf* $cell] && ![string match *clkinv* $cell] && ![string match *buf* $cell]} {
      return free
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  return free
}

set rows {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    continue
  }
  if {[string match *sdlclkp* $cell]} {
    set group "gate_clock_pins"
  } else {
    set group [gate_of $pin]
  }
  lappend rows [list $group [get_full_name $pin] $early $late]
}
foreach pin [get_pins -hierarchical */clk*] {
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  if {[string match sky130_fd_sc_hd__* $cell]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    continue
  }
  lappend rows [list "macro $cell" [get_full_name $pin] $early $late]
}
if {[llength $rows] == 0} {
  fail "clock report: no clock pin has an arrival"
}

# summary by group, then every register's spread
set channel [open [require_env REPORT] w]
puts $channel [format "corner %s" $corner]
puts $channel [format "%-48s %6s %8s %8s %8s %8s" group pins early_min late_max mean spread]
set all_late {}
foreach group [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set early {}
  set late {}
  foreach row $rows {
    if {[lindex $row 0] eq $group} {
      lappend early [lindex $row 2]
      lappend late [lindex $row 3]
    }
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
  set low [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  puts $channel [format "%-48s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $late] $low $high $mean [expr {$high - $low}]]
  if {![string match "macro *" $group] && $group ne "gate_clock_pins"} {
    set all_late [concat $all_late $late]
    foreach value $early {
      lappend all_early $value
    }
  }
}
set mean [expr {([tcl::mathop::+ {*}$all_early] + [tcl::mathop::+ {*}$all_late]) / (2.0 * [llength $all_late])}]
puts $channel [format "registers %d late_min %.3f late_max %.3f mean %.3f late_spread %.3f" [llength $all_late] \
  [tcl::mathfunc::min {*}$all_late] [tcl::mathfunc::max {*}$all_late] $mean \
  [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]

# the top's trunk: arrival at each buffer's output and worst slew at its loads
set trunk [lsort [lmap cell [get_cells -quiet {clk_trunk_* clk_station_*}] {get_full_name $cell}]]
if {[llength $trunk]} {
  puts $channel [format "%-24s %8s %8s %9s" trunk early late load_slew]
  foreach name $trunk {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set slew 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    puts $channel [format "%-24s %8.3f %8.3f %9.3f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $slew]
  }
}
close $channel
puts [exec cat [require_env REPORT]]
