source [file join [file dirname [info script]] timed_session.tcl]

# Port-to-register and register-to-port delays of each port group, the
# cells on the input paths and their hold slack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# groups of each level: name, direction, port patterns
set groups(tdc_quadrant) {
  {code_ in {code_*}}
  {cal_ in {cal_*}}
  {cfg_ in {cfg_*}}
  {rst_n in {rst_n}}
  {scan_in in {scan_in*}}
  {scan_en in {scan_en}}
  {stamp_ out {stamp_*}}
  {scan_out out {scan_out*}}
}
set groups(kaval_tdc) {
  {cmd_valid/cmd_data in {cmd_valid cmd_data*}}
  {shot_start in {shot_start}}
  {ts_ready in {ts_ready}}
  {rst_n in {rst_n}}
  {scan_in in {scan_in*}}
  {scan_en in {scan_en}}
  {cmd_ready out {cmd_ready}}
  {ts_valid/ts_data/ts_last out {ts_valid ts_data* ts_last}}
  {scan_out out {scan_out*}}
}
set top [$block getName]
if {![info exists groups($top)]} {
  fail "port paths: no port groups for $top"
}

foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}

# the net on a port, through the database, since OpenSTA takes no port here
proc port_nets {ports} {
  set nets {}
  foreach port $ports {
    set net [[$::block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}

proc short_name {master} {
  string map {sky130_fd_sc_hd__ {}} $master
}

proc master_counts {cells} {
  set counts [dict create]
  foreach cell $cells {
    dict incr counts [short_name [get_property $cell ref_name]]
  }
  set text {}
  foreach master [lsort [dict keys $counts]] {
    lappend text "$master*[dict get $counts $master]"
  }
  return [join $text " "]
}

proc is_stop {cell} {
  set master [get_property $cell ref_name]
  expr {[info exists ::register([get_full_name $cell])] || ![string match sky130_fd_sc_hd__* $master]
    || [string match *dlclkp* $master]}
}

proc is_delay_cell {master} {
  foreach pattern $::delay_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc cell_area {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# combinational cells from the input ports to their first registers
proc input_cone {ports} {
  set seen [dict create]
  set nets [port_nets $ports]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name] || [is_stop $cell]} {
          continue
        }
        dict set seen $name $cell
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set outnet [get_nets -quiet -of_objects $out]
          if {$outnet ne ""} {
            lappend next $outnet
          }
        }
      }
    }
    set nets $next
  }
  dict values $seen
}

# buffers from the output port back to the first cell that is not one
proc output_chain {port} {
  set chain {}
  set net [port_nets [list $port]]
  for {set depth 0} {$depth < 40 && $net ne ""} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {[is_stop $cell] || ![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
      break
    }
    lappend chain $cell
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $chain
}

# clock arrival at the register whose output starts a path
proc launch_arrival {start path_delay} {
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    fail "port paths: no single clock pin on the register of [get_full_name $start]"
  }
  get_property [lindex $clock_pins 0] [expr {$path_delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
}

# Delay of each path from its start: for an input the arrival at the
# register less the arrival at the port, for an output the arrival at the
# port less the clock arrival at the launching register.
proc path_delays {direction ports path_delay} {
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay $path_delay \
      -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $path_delay \
      -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  # path ends are read out before any pin is asked for its arrival, which
  # can free them
  set rows {}
  foreach end $ends {
    set points [get_property $end points]
    lappend rows [list [get_property [lindex $points end] arrival] [get_property [lindex $points 0] arrival] \
      [get_property $end startpoint] [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  set delays {}
  foreach row $rows {
    lassign $row arrival start_arrival start endpoint slack
    if {$direction eq "out"} {
      set start_arrival [launch_arrival $start $path_delay]
    }
    lappend delays [list [expr {$arrival - $start_arrival}] [get_full_name $start] $endpoint $slack]
  }
  return $delays
}

proc group_ports {patterns direction} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "${direction}put"} {
        lappend ports $port
      }
    }
  }
  return $ports
}

set delay_rows {}
set hold_rows {}
proc measure {name direction patterns} {
  global delay_rows hold_rows
  set ports [group_ports $patterns $direction]
  if {[llength $ports] == 0} {
    fail "port paths: group $name matches no ${direction}put port"
  }

  set longest [lindex [lsort -real -decreasing -index 0 [path_delays $direction $ports max]] 0]
  set shortest [lindex [lsort -real -increasing -index 0 [path_delays $direction $ports min]] 0]

  # cells at the port and the port buffers
  if {$direction eq "in"} {
    set at_port {}
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [port_nets $ports] -filter "direction == input"]] {
      if {![string match *__diode_* [get_property $cell ref_name]]} {
        lappend at_port $cell
      }
    }
    set cone [input_cone $ports]
    set port_buffers {}
    foreach cell $cone {
      if {[regexp {^input[0-9]+$} [get_full_name $cell]]} {
        lappend port_buffers $cell
      }
    }
  } else {
    set at_port {}
    set port_buffers {}
    foreach port $ports {
      set chain [output_chain $port]
      if {[llength $chain]} {
        lappend at_port [lindex $chain 0]
      }
      foreach cell $chain {
        if {[regexp {^output[0-9]+$} [get_full_name $cell]]} {
          lappend port_buffers $cell
        }
      }
    }
  }
  lappend delay_rows [list $name $direction [llength $ports] $longest $shortest [master_counts $at_port] [master_counts $port_buffers]]

  # hold repair on the input paths, and their hold slack
  if {$direction eq "in"} {
    set delay_count 0
    set delay_area 0.0
    set buffer_count 0
    set buffer_area 0.0
    set delay_cells {}
    set port_count 0
    set hold_count 0
    foreach cell $cone {
      set master [get_property $cell ref_name]
      incr port_count [regexp {^input[0-9]+$} [get_full_name $cell]]
      incr hold_count [regexp {^hold[0-9]+$} [get_full_name $cell]]
      if {[is_delay_cell $master]} {
        incr delay_count
        set delay_area [expr {$delay_area + [cell_area $cell]}]
        lappend delay_cells $cell
      } elseif {[get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
        incr buffer_count
        set buffer_area [expr {$buffer_area + [cell_area $cell]}]
      }
    }
    set worst [find_timing_paths -from $ports -path_delay min -group_path_count 1]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    if {$slack ne "none"} {
      set slack [format %.3f $slack]
    }
    set hold_end [expr {[llength $worst] ? [get_full_name [get_property [lindex $worst 0] endpoint]] : "-"}]
    lappend hold_rows [list $name $delay_count $delay_area $buffer_count $buffer_area $port_count $hold_count $slack $hold_end \
      [master_counts $delay_cells]]
  }
}

# scan_en is measured last, with its case analysis removed, because the
# func constraints hold it at 0 and give it no path
foreach group $groups($top) {
  lassign $group name direction patterns
  if {$name ne "scan_en"} {
    measure $name $direction $patterns
  }
}
foreach group $groups($top) {
  lassign $group name direction patterns
  if {$name eq "scan_en"} {
    unset_case_analysis [get_ports $patterns]
    measure $name $direction $patterns
  }
}

proc path_text {row} {
  if {$row eq ""} {
    return [format "%8s %-60s" none -]
  }
  lassign $row delay start end
  format "%8.3f %-60s" $delay "$start -> $end"
}

set channel [open [require_env REPORT] w]
puts $channel "$top port groups, [require_env SOURCE]"
puts $channel ""
puts $channel "path delay at $corner (ns): inputs from the port to the first register, outputs from the launching clock pin to the port"
puts $channel [format "%-28s %-3s %5s %8s %-60s %8s %-60s %-36s %s" group dir ports longest path shortest path at_port port_buffer]
foreach row $delay_rows {
  lassign $row name direction count longest shortest at_port port_buffers
  puts $channel [format "%-28s %-3s %5d %s %s %-36s %s" $name $direction $count [path_text $longest] [path_text $shortest] \
    [expr {$at_port eq "" ? "-" : $at_port}] [expr {$port_buffers eq "" ? "-" : $port_buffers}]]
}
puts $channel ""
puts $channel "input paths at $corner: delay cells and other buffers between the ports and their first registers,"
puts $channel "of them the port buffers (input*) and the hold repair's (hold*) by name, and the worst hold slack (ns)"
puts $channel [format "%-28s %6s %10s %7s %10s %5s %5s %8s %-56s %s" group delay delay_um2 buffers buffer_um2 input hold slack endpoint delay_cells]
foreach row $hold_rows {
  lassign $row name delay_count delay_area buffer_count buffer_area port_count hold_count slack hold_end masters
  puts $channel [format "%-28s %6d %10.1f %7d %10.1f %5d %5d %8s %-56s %s" $name $delay_count $delay_area $buffer_count $buffer_area \
    $port_count $hold_count $slack $hold_end [expr {$masters eq "" ? "-" : $masters}]]
}
close $channel
puts [exec cat [require_env REPORT]]
