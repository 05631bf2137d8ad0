source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 4

set corner [require_env CORNER]
set mode [require_env MODE]
set sides {ss_100C_1v60 max ff_n40C_1v95 min}
if {![dict exists $sides $corner]} {
  fail "no side for corner $corner"
}
set side [dict get $sides $corner]

# partition's own mean register insertion
set clock_report [require_env QUADRANT_CLOCK]
if {![file isfile $clock_report]} {
  fail "no clock report $clock_report"
}
set channel [open $clock_report]
set text [read $channel]
close $channel
if {![regexp -line {^corner (\S+)$} $text -> report_corner] || $report_corner ne $corner} {
  fail "$clock_report is not of corner $corner"
}
if {![regexp -line {^registers \d+ .* mean (-?[\d.]+) } $text -> insertion]} {
  fail "no registers line in $clock_report"
}

# layout, libraries and parasitics
read_db [require_env SOURCE]
read_libraries [list $corner]
set spef [require_env SPEF]
if {![file isfile $spef]} {
  fail "no SPEF $spef"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::redirect_string_begin
set code [catch {read_spef $spef} message]
set text [sta::redirect_string_end]
sta::set_path_divider /
set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
if {$code || [llength $warnings]} {
  fail "SPEF $spef: [expr {$code ? $message : [lindex $warnings 0]}]"
}

# drivers whose nets the SPEF leaves out, wholly or in part
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# constraints
set ::clock_tree_built 1
read_constraints [require_env SDC]
set_propagated_clock [all_clocks]
# The partition's SDC applies its own uncertainty to every port path, so the
# top's is taken out here, to avoid counting it twice on the outputs.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set period [get_property [get_clocks clk] period]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

# Outside delay of one partition pin against the partition's mean register
# arrival, or "" where the top times no path through it.
proc outside_delay {pin direction mean} {
  global side period
  set arrivals [lmap edge {rise fall} { get_property $pin arrival_${side}_$edge }]
  set slacks [lmap edge {rise fall} { get_property $pin slack_${side}_$edge }]
  set times {}
  foreach arrival $arrivals slack $slacks {
    if {![finite $arrival]} {
      continue
    }
    if {$direction eq "input"} {
      lappend times $arrival
    } elseif {[finite $slack]} {
      lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {![llength $times]} {
    return ""
  }
  if {$direction eq "input"} {
    return [expr {[tcl::mathfunc::$side {*}$times] - $mean}]
  }
  if {$side eq "max"} {
    return [expr {$period + $mean - [tcl::mathfunc::min {*}$times]}]
  }
  return [expr {$mean - [tcl::mathfunc::max {*}$times]}]
}

proc driven_without_parasitics {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [concat [get_pins -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  foreach driver $drivers {
    if {[dict exists $::unannotated [get_full_name $driver]]} {
      return 1
    }
  }
  return 0
}

# partition instances
set quadrants {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tdc_quadrant"} {
    lappend quadrants $inst
  }
}
if {![llength $quadrants]} {
  fail "no tdc_quadrant instance in [require_env SOURCE]"
}

# every signal pin of each
set rows {}
set clocks {}
foreach inst [lsort -command by_name $quadrants] {
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    fail "no clock arrival at $name/clk"
  }
  set mean [expr {($early + $late) / 2 + $insertion}]
  lappend clocks [format "clock %s pin_early %.3f pin_late %.3f insertion %.3f mean %.3f" $name $early $late $insertion $mean]

  foreach term [lsort -command by_name [[$inst getMaster] getMTerms]] {
    set port [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $port eq "clk"} {
      continue
    }
    if {![regexp {^(code_|cal_|cfg_|stamp_|scan_|rst_n$)} $port -> group]} {
      fail "port $port belongs to no group"
    }
    set pin [get_pins $name/$port]
    if {$pin eq ""} {
      fail "no pin $name/$port in the timing graph"
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      fail "$name/$port is $direction"
    }
    set net [[$inst findITerm $port] getNet]
    set unloaded [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
    set delay [outside_delay $pin $direction $mean]
    if {$unloaded} {
      set value unloaded
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set value constant
    } elseif {[driven_without_parasitics $pin]} {
      fail "the net at $name/$port has no parasitics in $spef"
    } elseif {$delay eq ""} {
      set value untimed
    } else {
      set value [format %.3f $delay]
    }
    lappend rows [list $group $direction $name/$port $value]
  }
}

# worst of each group
set summary {}
foreach key [lsort -unique [lmap row $rows { lrange $row 0 1 }]] {
  lassign $key group direction
  set worst -
  set worst_port -
  set counts {timed 0 constant 0 unloaded 0 untimed 0}
  foreach row $rows {
    lassign $row row_group row_direction port value
    if {$row_group ne $group || $row_direction ne $direction} {
      continue
    }
    if {![string is double -strict $value]} {
      dict incr counts $value
      continue
    }
    dict incr counts timed
    if {$worst eq "-" || ($side eq "max" ? $value > $worst : $value < $worst)} {
      set worst $value
      set worst_port $port
    }
  }
  lappend summary [format "group %-7s %-6s %s %7s %-32s %s" $group $direction $side $worst $worst_port $counts]
}

set channel [open [require_env REPORT] w]
puts $channel [format "mode %s corner %s side %s period %.3f" $mode $corner $side $period]
puts $channel [join $clocks \n]
puts $channel [join $summary \n]
foreach row $rows {
  puts $channel "port [join $row]"
}
puts $channel end
close $channel
puts [join [concat $clocks $summary] \n]
