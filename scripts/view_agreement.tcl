source [file join [file dirname [info script]] .. flow common.tcl]
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

set corner [require_env CORNER]
set side [require_env SIDE]
set quadrants {u_quadrant_0 u_quadrant_1 u_quadrant_2 u_quadrant_3}

# A SPEF that does not fit the netlist only warns, so any warning fails.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set code [catch {read_spef {*}$args $file} result]
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  if {$code} {
    fail "read_spef $file: $result"
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|\[WARNING)}]
  if {[llength $warnings]} {
    fail "SPEF $file does not fit the netlist: [lindex $warnings 0]"
  }
}

# The port budgets count from the mean clock arrival at the registers, which
# the views session takes over fewer registers than the flat one, so the
# launch (into) or capture (out of) reference is taken out of the slack.
proc referred_slack {end kind} {
  set slack [get_property $end slack]
  if {$kind eq "into"} {
    return [expr {$slack + [sta::time_sta_ui [[[$end path] start_path] arrival]]}]
  }
  return [expr {$slack - [sta::time_sta_ui [$end target_clk_delay]]}]
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports -quiet $name]
  }
  if {![llength $found]} {
    fail "no pin or port $name"
  }
  return $found
}

# views: the worst path into and out of a partition
if {[require_env ROLE] eq "views"} {
  read_db [require_env SOURCE]
  read_libraries [list $corner]
  read_parasitics [require_env SPEF]
  set ::clock_tree_built 1
  read_constraints [require_env SDC]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation

  set inputs {}
  set outputs {}
  foreach name $quadrants {
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {[get_full_name $pin] ne "$name/clk"} {
        lappend inputs $pin
      }
    }
  }
  set channel [open [require_env OUT] w]
  # a path end does not outlive the next query, so each is written at once
  foreach kind {into out_of} {
    if {$kind eq "into"} {
      set end [lindex [find_timing_paths -to $inputs -path_delay $side -group_path_count 1] 0]
    } else {
      set end [lindex [find_timing_paths -through $outputs -path_delay $side -group_path_count 1] 0]
    }
    if {$end eq ""} {
      fail "no $side path $kind a partition"
    }
    set points [get_property $end points]
    set from [get_full_name [get_property [lindex $points 0] pin]]
    set to [get_full_name [get_property [lindex $points end] pin]]
    set through ""
    foreach point $points {
      set pin [get_property $point pin]
      if {[lsearch -exact $outputs $pin] >= 0} {
        set through [get_full_name $pin]
        break
      }
    }
    if {$kind eq "out_of" && $through eq ""} {
      fail "the worst $side path out of a partition leaves by no partition output"
    }
    puts $channel [list $kind $from $through $to [format %.4f [get_property $end slack]] [format %.4f [referred_slack $end $kind]]]
    report_checks -path_delay $side -from [pin_or_port $from] -through [pin_or_port [expr {$kind eq "into" ? $to : $through}]] -to [pin_or_port $to] -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  }
  close $channel
  exit 0
}

# flat: the same paths through the partitions' netlists
set cell_lib $::kit_lib/sky130_fd_sc_hd__$corner.lib
foreach lib [list $cell_lib [require_env RAM_LIB] [require_env FRONTEND_LIB]] {
  read_liberty $lib
}
foreach netlist [require_env NETLISTS] {
  read_verilog $netlist
}
link_design kaval_tdc
read_parasitics [require_env TOP_SPEF]
foreach name $quadrants {
  read_parasitics [require_env QUADRANT_SPEF] -path $name
}
set ::clock_tree_built 1
read_constraints [require_env SDC]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# the flat level's own worst paths across the partition pins, for the record
set inputs {}
set outputs {}
foreach name $quadrants {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[get_full_name $pin] ne "$name/clk"} {
      lappend inputs $pin
    }
  }
}
foreach {kind pins} [list into $inputs out_of $outputs] {
  set end [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1] 0]
  if {$end eq ""} {
    fail "no flat $side path $kind a partition"
  }
  puts "$corner $side $kind flat_worst [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]] slack_ns [format %.4f [get_property $end slack]]"
}

set limit [require_env LIMIT_PS]
set channel [open [require_env PATHS]]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[llength $lines] != 2} {
  fail "expected a path into and a path out of a partition in [require_env PATHS]"
}
set failed 0
foreach line $lines {
  lassign $line kind from through to view_slack view_referred
  if {$kind eq "into"} {
    # the view's check sits on the partition pin, the flat path's endpoint inside
    set ends [find_timing_paths -from [pin_or_port $from] -through [get_pins $to] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -through [get_pins $through] -to [pin_or_port $to] -path_delay $side -group_path_count 1]
  }
  if {![llength $ends]} {
    fail "no flat path for $kind $from $through $to"
  }
  set end [lindex $ends 0]
  set flat_slack [get_property $end slack]
  set flat_referred [referred_slack $end $kind]
  set gap [expr {round(($view_referred - $flat_referred) * 1000.0)}]
  set verdict [expr {abs($gap) <= $limit ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    set failed 1
  }
  puts "$corner $side $kind [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]] views_slack_ns $view_slack flat_slack_ns [format %.4f $flat_slack] views_referred_ns $view_referred flat_referred_ns [format %.4f $flat_referred] gap_ps $gap limit_ps $limit $verdict"
  report_checks -path_delay $side -through [get_pins [expr {$kind eq "into" ? $to : $through}]] -to [get_property $end endpoint] -from [get_property $end startpoint] -format full_clock_expanded -fields {slew cap input_pins} -digits 3 > [file rootname [require_env PATHS]].$kind.flat.rpt
}
exit $failed
