source [file join [file dirname [info script]] .. flow common.tcl]

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
  return $path
}

# Runs a command with its messages captured, prints them and returns the
# warnings and errors among them.
proc noted {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts [string trimright $text]
  }
  if {$code} {
    fail "[lindex $command 0]: $result"
  }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# summary of all sessions
if {[info exists ::env(SESSIONS)]} {
  set summary [require_env SUMMARY]
  set lines {}
  set misses {}
  set broken {}
  set dry 0
  if {![llength $::env(SESSIONS)]} {
    fail "no sessions to gather"
  }
  foreach folder $::env(SESSIONS) {
    set file $folder/summary.txt
    if {![file isfile $file]} {
      lappend broken "[file tail $folder] did not finish, see $folder/flat.log"
      continue
    }
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {![string match "*\nend" $text]} {
      lappend broken "[file tail $folder] has a cut summary"
    } elseif {![regexp -line {^\S+ \S+ setup } $text] || ![regexp -line {^\S+ \S+ hold } $text]} {
      lappend broken "[file tail $folder] has no setup or hold result"
    }
    foreach line [lrange [split $text \n] 0 end-1] {
      if {$line eq "dry"} {
        set dry 1
        continue
      }
      lappend lines $line
      if {[lindex $line end] eq "fail"} {
        lappend misses [lrange $line 0 end-1]
      }
    }
  }
  set channel [open $summary w]
  foreach line $lines {
    puts $channel $line
  }
  if {[llength $broken]} {
    set verdict "FLAT FAIL"
    foreach item $broken {
      puts $channel "could not run: $item"
    }
  } elseif {$dry} {
    set verdict "FLAT DRY"
    puts $channel "no parasitics were read, so this is no verdict"
  } elseif {[llength $misses]} {
    set verdict "FLAT FAIL"
  } else {
    set verdict "FLAT PASS"
  }
  foreach item $misses {
    puts $channel "miss: $item"
  }
  puts $channel $verdict
  close $channel
  set channel [open $summary]
  puts -nonewline [read $channel]
  close $channel
  exit [expr {$verdict eq "FLAT FAIL"}]
}

set corner [require_env CORNER]
set mode [require_env MODE]
set folder [require_env OUT]
set dry [expr {[info exists ::env(DRY)] && $::env(DRY) eq "1"}]
file mkdir $folder
foreach name {summary annotation unannotated check_setup paths pulse_width frontend frontend_ends} {
  file delete $folder/$name.txt
}
set results {}

proc result {status item args} {
  lappend ::results [join [concat $::mode $::corner $item $args $status]]
}

# libraries
# The hand-off's constraints derate the front end's early view for the hold
# side and its late view for setup, so both must be read. The committed
# constraints derate the late view alone.
set standalone [expr {[info exists ::env(STANDALONE_SDC)] && $::env(STANDALONE_SDC) eq "1"}]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [list $cell_lib [require_env RAM_LIB]] {
  read_liberty [require_file $lib]
}
if {$standalone} {
  read_liberty -max [require_file [require_env FRONTEND_LIB]]
  read_liberty -min [require_file [require_env FRONTEND_EARLY_LIB]]
} else {
  read_liberty [require_file [require_env FRONTEND_LIB]]
}

# netlists
set quadrants {u_quadrant_0 u_quadrant_1 u_quadrant_2 u_quadrant_3}
foreach netlist [require_env NETLISTS] {
  read_verilog [require_file $netlist]
}
# Physical cells without Liberty become black boxes, judged below. Any other
# warning means a connection that the link dropped.
set warnings [lsearch -all -inline -not -regexp [noted {link_design kaval_tdc}] {Creating black box}]
if {[llength $warnings]} {
  fail "link: [join [lrange $warnings 0 4] {; }]"
}

foreach name $quadrants {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} {
    fail "no instance $name"
  }
  if {[$instance is_leaf] || [[$instance cell] name] ne "tdc_quadrant"} {
    fail "$name is not linked to the tdc_quadrant netlist"
  }
}

# only cells that the netlist writes without pins may lack a view
set physical 0
set unlinked {}
foreach instance [get_cells -hierarchical * -filter "is_hierarchical==0"] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if {$connected} {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
  } else {
    incr physical
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no timing view: [lrange $unlinked 0 9]"
}
puts "link: [llength [get_cells -hierarchical * -filter is_hierarchical==0]] leaf instances, $physical physical cells without a view"

# Without its early view the timer takes the late view for hold as well, and
# the codes would be held against 4.5 ns.
if {$standalone} {
  set code_arc [get_timing_edges -from [get_pins u_frontend/clk] -to [get_pins u_frontend/code_valid]]
  if {[llength $code_arc] != 1} {
    fail "no arc from u_frontend/clk to u_frontend/code_valid"
  }
  set early_edge [get_property $code_arc delay_min_rise]
  set late_edge [get_property $code_arc delay_max_rise]
  if {!($early_edge < $late_edge)} {
    fail "the front end's codes launch at [format %.3f $early_edge] ns early and [format %.3f $late_edge] ns late, so its early view was not read with read_liberty -min"
  }
  puts "front end: codes at [format %.3f $early_edge] ns early and [format %.3f $late_edge] ns late from its views"
}

# parasitics
# A flat layout names nets with slashes, so its SPEF may use another divider
# and is read with that one, as the sign-off timer does.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match "\*D_NET*" $line]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  set warnings [noted [list read_spef {*}$args $file]]
  sta::set_path_divider /
  if {[llength $warnings]} {
    fail "SPEF $file does not fit the netlist: [lindex $warnings 0]"
  }
}

if {$dry} {
  puts "dry run: no parasitics are read"
} else {
  read_parasitics [require_file [require_env TOP_SPEF]]
  foreach name $quadrants {
    read_parasitics [require_file [require_env QUADRANT_SPEF]] -path $name
  }
}

# constraints
# The committed files source the sign-off helper for the mean clock arrival,
# and the hand-off's hold that arrival as numbers and must do without it.
set sdc [require_file [require_env SDC]]
set ::clock_tree_built 1
set warnings [noted [list source $sdc]]
if {[llength $warnings]} {
  fail "SDC: [join $warnings {; }]"
}
if {[info exists ::env(STANDALONE_SDC)] && $::env(STANDALONE_SDC) eq "1" && [info commands ::at_mean_arrival] ne ""} {
  fail "SDC $sdc reads the sign-off helper"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A driver that feeds nothing has no net in the SPEF and needs none.
proc loaded {driver} {
  set pins [$driver connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# The timer joins a partition's parasitics to the top's through one port of a
# net only, so a partition net that leaves by several ports (repeated or
# constant bits) is timed without its wires. Such drivers are named apart,
# since the fix is a buffer on each port rather than in the extraction.
proc ported {driver} {
  set ports {}
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical]} {
      dict incr ports [$pin instance]
    }
  }
  $pins finish
  return [expr {[llength [lsearch -all -exact [dict values $ports] 1]] < [dict size $ports]}]
}

if {!$dry} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set channel [open $folder/annotation.txt w]
  puts $channel $text
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    fail "cannot read report_parasitic_annotation"
  }

  # drivers without parasitics, then partly annotated drivers with their loads
  set section none
  set missing {}
  set unloaded 0
  set partial_drivers {}
  foreach line [split $text \n] {
    if {[string match "Found * partially unannotated drivers." $line]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers." $line]} {
      set section none
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        fail "report_parasitic_annotation names an unknown pin $name"
      }
      if {$section eq "partial"} {
        lappend partial_drivers $pin
      } elseif {[loaded $pin]} {
        lappend missing $name
      } else {
        incr unloaded
      }
    } elseif {[regexp {^  (\S+)$} $line] && $section eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      fail "cannot read report_parasitic_annotation: $line"
    }
  }
  set ports 0
  foreach driver $partial_drivers {
    if {[ported $driver]} {
      lappend missing "[get_full_name $driver] (partly, leaves its partition by several ports)"
      incr ports
    } else {
      lappend missing "[get_full_name $driver] (partly)"
    }
  }
  set channel [open $folder/unannotated.txt w]
  puts $channel [join $missing \n]
  close $channel
  puts "parasitics: $count drivers without, $unloaded of them feeding nothing; $partial partly annotated"
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers lack parasitics, $ports of them on nets that leave a partition by several ports, see $folder/unannotated.txt"
  }
}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $folder/check_setup.txt
set channel [open $folder/check_setup.txt]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  fail "timing setup is not clean, see $folder/check_setup.txt: [lrange [split $text \n] 0 4]"
}

# setup and hold
# Each must keep the session's margin, which is zero where the top sets none.
set report $folder/paths.txt
set fields {slew cap input_pins fanout}
foreach {side kind} {max setup min hold} {
  set margin [require_env [string toupper $kind]_MARGIN]
  if {![string is double -strict $margin] || $margin < 0} {
    fail "$kind margin '$margin' is not a number of ns"
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  result [expr {$worst >= $margin ? "pass" : "fail"}] $kind \
    worst_slack_ns [format %.3f $worst] margin_ns [format %.3f $margin] tns_ns [format %.3f $total] violating_endpoints $count
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields $fields -digits 3 >> $report
}

# minimum pulse width
report_check_types -min_pulse_width -digits 3 > $folder/pulse_width.txt
set channel [open $folder/pulse_width.txt]
set text [read $channel]
close $channel
if {![regexp -line {^\S+.*\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $text -> worst]} {
  fail "cannot read $folder/pulse_width.txt"
}
result [expr {$worst >= 0 ? "pass" : "fail"}] pulse_width worst_slack_ns [format %.3f $worst]

# front-end interface
# The codes must launch exactly at sign-off's window edges, from the late view
# and the committed constraints' derates or from both views and the
# hand-off's. A launch elsewhere means a margin was lost or counted twice.
set codes [get_pins {u_frontend/code[*] u_frontend/code_valid}]
set selects [get_pins {u_frontend/row[*] u_frontend/pair[*] u_frontend/read u_frontend/shot u_frontend/freeze}]
set clock_pin [get_pins u_frontend/clk]
set interface $folder/frontend.txt
set endpoints {}
foreach {side kind edge} {max setup 4.95 min hold 0.90} {
  # path ends do not outlive a later arrival query, so the clock goes first
  set clock [get_property $clock_pin arrival_${side}_rise]
  set ends [find_timing_paths -path_delay $side -through $codes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $kind path from the front end's codes"
  }
  set worst [get_property [lindex $ends 0] slack]
  set launches {}
  foreach end $ends {
    lappend launches [expr {[sta::time_sta_ui [[[$end path] start_path] arrival]] - $clock}]
  }
  set inside 0
  foreach launch $launches {
    if {abs($launch - $edge) > 0.0005} {
      set inside 1
    }
  }
  result [expr {$worst >= 0 && !$inside ? "pass" : "fail"}] frontend_code_window_$kind \
    worst_slack_ns [format %.3f $worst] launch_ns [format %.3f [lindex $launches 0]] edge_ns [format %.3f $edge]
  report_checks -path_delay $side -through $codes -group_path_count 5 -format full_clock_expanded \
    -fields $fields -digits 3 >> $interface

  set ends [find_timing_paths -path_delay $side -to $selects -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $kind path to the front end's select pins"
  }
  set worst [get_property [lindex $ends 0] slack]
  result [expr {$worst >= 0 ? "pass" : "fail"}] frontend_select_$kind worst_slack_ns [format %.3f $worst] \
    endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
  report_checks -path_delay $side -to $selects -group_path_count 5 -format full_clock_expanded \
    -fields $fields -digits 3 >> $interface

  # every endpoint's worst front-end path, for the comparison with sign-off
  foreach {group through} [list code [list -through $codes] select [list -to $selects]] {
    foreach end [find_timing_paths -path_delay $side {*}$through -group_path_count 100000 -endpoint_path_count 1] {
      lappend endpoints [list $kind $group [get_full_name [get_property $end endpoint]] [format %.6f [get_property $end slack]]]
    }
  }
}
set channel [open $folder/frontend_ends.txt w]
foreach line $endpoints {
  puts $channel [join $line]
}
close $channel

# clock arrival at each group of sinks
set groups {top_registers {} quadrant_registers {} ram_clock_pins {} frontend_clock_pin {}}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  if {[string match u_quadrant_* $name]} {
    set group quadrant_registers
  } elseif {[string match u_calibration_ram_*.u_sram/* $name]} {
    set group ram_clock_pins
  } elseif {$name eq "u_frontend/clk"} {
    set group frontend_clock_pin
  } else {
    set group top_registers
  }
  dict lappend groups $group $late
}
dict for {group times} $groups {
  if {![llength $times]} {
    fail "no clock arrival at the $group"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  result info clock_arrival_$group pins [llength $times] min_ns [format %.3f [tcl::mathfunc::min {*}$times]] \
    max_ns [format %.3f [tcl::mathfunc::max {*}$times]] mean_ns [format %.3f $mean]
}
puts "clock arrival: $unclocked register clock pins without an arrival"

set channel [open $folder/summary.txt w]
if {$dry} {
  puts $channel dry
}
foreach line $results {
  puts $channel $line
}
puts $channel end
close $channel
puts [join $results \n]
