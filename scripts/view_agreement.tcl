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
# launch (into) or capture (out of) reference is taken out of the slack. A
# later launch leaves less setup slack and more hold slack, so the sign
# follows the side.
proc referred_slack {end kind side} {
  set slack [get_property $end slack]
  if {$kind eq "into"} {
    set reference [sta::time_sta_ui [[[$end path] start_path] arrival]]
  } else {
    set reference [expr {-[sta::time_sta_ui [$end target_clk_delay]]}]
  }
  return [expr {$side eq "max" ? $slack + $reference : $slack - $reference}]
}

# port groups of the budgets, each compared on its worst paths
set groups {
  code_* into
  cal_* into
  cfg_* into
  rst_n into
  scan_in into
  stamp_* out_of
  scan_out out_of
}
# scan_en is held by case analysis in the func mode
set untimed {clk scan_en VPWR VGND}
set path_count 5

proc group_pins {quadrants groups untimed} {
  set found {}
  foreach name $quadrants {
    foreach pin [get_pins $name/*] {
      set port [regsub {\[.*} [regsub {^.*/} [get_full_name $pin] {}] {}]
      if {$port in $untimed} {
        continue
      }
      set group ""
      foreach {pattern kind} $groups {
        if {[string match $pattern $port]} {
          set group $pattern
          break
        }
      }
      if {$group eq ""} {
        fail "[get_full_name $pin] is in no port group"
      }
      set direction [expr {$kind eq "into" ? "input" : "output"}]
      if {[get_property $pin direction] ne $direction} {
        fail "[get_full_name $pin] is not an $direction"
      }
      dict lappend found $group $pin
    }
  }
  return $found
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

# one line of the paths file: group, kind, start, partition output, end,
# slack and referred slack
proc path_line {pattern kind end outputs side} {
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
    fail "a $side path of group $pattern leaves by no partition output"
  }
  return [list $pattern $kind $from $through $to [format %.4f [get_property $end slack]] [format %.4f [referred_slack $end $kind $side]]]
}

# views: the worst paths of each group
if {[require_env ROLE] eq "views"} {
  read_db [require_env SOURCE]
  read_libraries [list $corner]
  read_parasitics [require_env SPEF]
  set ::clock_tree_built 1
  read_constraints [require_env SDC]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation

  set pins [group_pins $quadrants $groups $untimed]
  set outputs {}
  foreach {pattern kind} $groups {
    if {$kind eq "out_of"} {
      lappend outputs {*}[dict get $pins $pattern]
    }
  }
  set channel [open [require_env OUT] w]
  # a path end does not outlive the next query or report, so each is
  # written at once
  foreach {pattern kind} $groups {
    if {![dict exists $pins $pattern]} {
      fail "no partition pin in group $pattern"
    }
    if {$kind eq "into"} {
      set ends [find_timing_paths -to [dict get $pins $pattern] -path_delay $side -group_path_count $path_count -endpoint_path_count 1]
      if {![llength $ends]} {
        fail "no $side path into a partition in group $pattern"
      }
      foreach end $ends {
        puts $channel [path_line $pattern $kind $end $outputs $side]
      }
      continue
    }
    # The worst paths out of a group can all leave by one pin (a valid bit
    # to many registers), so those of the worst pins are taken, one a pin.
    set ranked {}
    foreach pin [dict get $pins $pattern] {
      set end [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
      if {$end ne ""} {
        lappend ranked [list [get_property $end slack] $pin]
      }
    }
    if {![llength $ranked]} {
      fail "no $side path out of a partition in group $pattern"
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] {
      set end [lindex [find_timing_paths -through [lindex $entry 1] -path_delay $side -group_path_count 1] 0]
      puts $channel [path_line $pattern $kind $end $outputs $side]
    }
  }
  close $channel

  # the same paths in full, once no path end is held
  set channel [open [require_env OUT]]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line pattern kind from through to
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

# the flat level's own worst path of each group, for the record
set pins [group_pins $quadrants $groups $untimed]
foreach {pattern kind} $groups {
  set end [lindex [find_timing_paths -through [dict get $pins $pattern] -path_delay $side -group_path_count 1] 0]
  if {$end eq ""} {
    fail "no flat $side path $kind a partition in group $pattern"
  }
  puts "$corner $side $kind $pattern flat_worst [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]] slack_ns [format %.4f [get_property $end slack]]"
}

set limit [require_env LIMIT_PS]
set channel [open [require_env PATHS]]
set lines [split [string trim [read $channel]] \n]
close $channel
set listed {}
foreach line $lines {
  dict incr listed [lindex $line 0]
}
foreach {pattern kind} $groups {
  if {![dict exists $listed $pattern]} {
    fail "no path of group $pattern in [require_env PATHS]"
  }
}

# each listed path timed flat
set failed 0
set rows {}
set number 0
foreach line $lines {
  if {[llength $line] != 7} {
    fail "unreadable line in [require_env PATHS]: $line"
  }
  lassign $line pattern kind from through to view_slack view_referred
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
  set flat_referred [referred_slack $end $kind $side]
  set gap [expr {round(($view_referred - $flat_referred) * 1000.0)}]
  set verdict [expr {abs($gap) <= $limit ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    set failed 1
  }
  set start [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  set crossing [expr {$kind eq "into" ? $to : $through}]
  puts "$corner $side $kind $pattern $start -> $crossing -> $endpoint views_slack_ns $view_slack flat_slack_ns [format %.4f $flat_slack] views_referred_ns $view_referred flat_referred_ns [format %.4f $flat_referred] gap_ps $gap limit_ps $limit $verdict"
  lappend rows [list $pattern $kind $crossing [format %.3f $flat_slack] $gap $verdict]
  incr number
  report_checks -path_delay $side -through [get_pins $crossing] -to [get_property $end endpoint] -from [get_property $end startpoint] -format full_clock_expanded -fields {slew cap input_pins} -digits 3 > [file rootname [require_env PATHS]].$number.flat.rpt
}

# table of the case
set table [open [require_env TABLE] w]
puts $table [format "%-10s %-7s %-34s %14s %7s %s" group kind pin flat_slack_ns gap_ps verdict]
foreach row $rows {
  puts $table [format "%-10s %-7s %-34s %14s %+7d %s" {*}$row]
}
puts $table [format "%-10s %-7s %6s %12s %12s" group kind paths min_gap_ps max_gap_ps]
foreach {pattern kind} $groups {
  set gaps [lmap row $rows {expr {[lindex $row 0] eq $pattern ? [lindex $row 4] : [continue]}}]
  puts $table [format "%-10s %-7s %6d %+12d %+12d" $pattern $kind [llength $gaps] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
}
close $table
exit $failed
