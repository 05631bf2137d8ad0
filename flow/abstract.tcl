source [file dirname [info script]]/common.tcl
set_thread_count 4

read_db [require_env SOURCE]

# abstract
# write_abstract_lef states no antenna values: flow/pin_antenna.py gives each
# input pin its gate area from the wire and gates behind it.
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  exit 0
}

# timing view
# One corner a session: with several corners loaded, the fast view would get
# the slow clock-to-output and hide hold misses at the top.
set corner [require_env CORNER]
read_libraries [list $corner]
set ::timing_view 1

# drivers and loads
# The view is timed without the SDC's drivers and loads, since the top times
# its own driver and net on every partition pin: a driver would be counted
# twice in each input arc, and write_timing_model keeps the output load in
# its clock-to-output arcs before it adds the top's. OpenSTA cannot remove a
# driving cell once set, so both commands are turned off while the SDC is read.
proc read_view_constraints {} {
  rename ::set_driving_cell ::set_driving_cell_kept
  rename ::set_load ::set_load_kept
  proc ::set_driving_cell {args} {}
  proc ::set_load {args} {}
  read_constraints [require_env SDC]
  rename ::set_driving_cell {}
  rename ::set_load {}
  rename ::set_driving_cell_kept ::set_driving_cell
  rename ::set_load_kept ::set_load
}

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_view_constraints
  set_propagated_clock [all_clocks]
} else {
  read_view_constraints
  set_wire_parasitics
  estimate_parasitics -placement
}

# pin slews
# The check and clock-to-output arcs are tabulated over clock and data slews
# that cover those the top gives the partition pins (make views-slews): 0.03
# to 0.04 ns on clk and 0.02 to 0.28 ns on data at ff, 0.07 to 0.10 ns and
# 0.04 to 0.68 ns at ss. The typical points lie between the two and are not
# measured. The model itself is written at the former fixed slews, which
# still give its clock tree arcs.
array set clock_slew {ss_100C_1v60 0.09 tt_025C_1v80 0.06 ff_n40C_1v95 0.04}
# Two clock points suffice, because the margins are linear in the clock
# slew, which only the partition's root buffer sees.
array set clock_points {
  ss_100C_1v60 {0.06 0.10}
  tt_025C_1v80 {0.04 0.08}
  ff_n40C_1v95 {0.025 0.045}
}
array set data_points {
  ss_100C_1v60 {0.04 0.10 0.20 0.40 0.70}
  tt_025C_1v80 {0.025 0.07 0.14 0.28 0.50}
  ff_n40C_1v95 {0.015 0.04 0.10 0.18 0.30}
}
set_input_transition 0.08 [all_inputs]
set_input_transition $clock_slew($corner) [get_ports clk]

set liberty [require_env LIBERTY]
# PLAIN_CHECKS=1 keeps the model's own check arcs, as the views were before
# they were derated, for the agreement check's bad case.
if {[env_value PLAIN_CHECKS 0]} {
  write_timing_model -library_name [require_env TOP]_$corner $liberty
  exit 0
}
write_timing_model -library_name [require_env TOP]_$corner $liberty.model

# clock-to-output at each clock point
set start [clock milliseconds]
set clock_models {}
foreach clock $clock_points($corner) {
  set_input_transition $clock [get_ports clk]
  set file $liberty.clock_$clock
  write_timing_model -library_name [require_env TOP]_$corner $file
  set channel [open $file]
  lappend clock_models [split [read $channel] \n]
  close $channel
  file delete $file
}
set_input_transition $clock_slew($corner) [get_ports clk]

# derated check arcs
# write_timing_model sets the derates aside while it times the block, so its
# setup and hold arcs hold plain path delays at one pair of slews. Each arc
# becomes a table over clock slew (index_1) and data slew (index_2) whose
# entries are measured on the derated paths, so that the top's timer looks
# up the slews it computes itself. The clock-to-output arcs become tables
# over clock slew and load, from a model written at each clock point. They
# keep their plain delays, because the top's cell derate scales them early
# and late as it scales the cells inside.
proc derated_margin {port kind edge} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $kind path from $port ($edge)"
  }
  set worst {}
  foreach end $ends {
    set points [get_property $end points]
    set pin [get_property [lindex $points 0] pin]
    if {[get_full_name $pin] ne $port} {
      fail "the $kind path from $port starts at [get_full_name $pin]"
    }
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock [sta::time_sta_ui [$end target_clk_delay]]
    set check [sta::time_sta_ui [$end margin]]
    set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

# check tables of the model
set input [open $liberty.model]
set lines [split [read $input] \n]
close $input
set port ""
set kind ""
set arcs {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set port $name
    set kind ""
  } elseif {[regexp {timing_type\s*:\s*(\w+);} $line -> type]} {
    switch $type {
      setup_rising { set kind setup }
      hold_rising { set kind hold }
      rising_edge - max_clock_tree_path - min_clock_tree_path { set kind "" }
      default { fail "timing view: no derated margin for a $type arc on $port" }
    }
  } elseif {$kind ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    lappend arcs [list $port $kind $edge]
  } elseif {$kind ne "" && [regexp {^\s*(rise|fall)_constraint} $line]} {
    fail "timing view: the $kind arc on $port is not a scalar"
  }
}
if {![llength $arcs]} {
  fail "timing view: the model has no setup or hold arcs"
}

# margins at each pair of slews
set data_inputs [all_inputs -no_clocks]
foreach clock $clock_points($corner) {
  set_input_transition $clock [get_ports clk]
  foreach data $data_points($corner) {
    set_input_transition $data $data_inputs
    foreach arc $arcs {
      lappend table($arc) [format %.5f [derated_margin {*}$arc]]
    }
  }
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# rewrite the model with the tables
set clock_index [join [lmap value $clock_points($corner) {format %.4f $value}] ", "]
set data_index [join [lmap value $data_points($corner) {format %.4f $value}] ", "]
set columns [llength $data_points($corner)]
foreach model $clock_models {
  if {[llength $model] != [llength $lines]} {
    fail "timing view: the models at the clock points differ in form"
  }
  foreach line $lines other $model {
    if {$line ne $other && ![regexp {^\s*values\(} $line]} {
      fail "timing view: the models at the clock points differ in form: $other"
    }
  }
}
set load_index ""
foreach line $lines {
  if {[regexp {variable_1\s*:\s*total_output_net_capacitance} $line]} {
    set load_index found
  } elseif {$load_index eq "found" && [regexp {index_1\((".*")\)} $line -> load_index]} {
    break
  }
}
if {$load_index eq "" || $load_index eq "found"} {
  fail "timing view: the model has no load template"
}
set output [open $liberty w]
set port ""
set kind ""
set edge ""
set templated 0
set count 0
set outputs 0
set largest 0.0
set number -1
foreach line $lines {
  incr number
  if {!$templated && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    puts $output "${indent}lu_table_template(check_template) \{"
    puts $output "${indent}  variable_1 : related_pin_transition;"
    puts $output "${indent}  variable_2 : constrained_pin_transition;"
    puts $output "${indent}  index_1(\"$clock_index\");"
    puts $output "${indent}  index_2(\"$data_index\");"
    puts $output "${indent}\}"
    puts $output "${indent}lu_table_template(clock_output_template) \{"
    puts $output "${indent}  variable_1 : input_net_transition;"
    puts $output "${indent}  variable_2 : total_output_net_capacitance;"
    puts $output "${indent}  index_1(\"$clock_index\");"
    puts $output "${indent}  index_2($load_index);"
    puts $output "${indent}\}"
    set templated 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set port $name
    set kind ""
  } elseif {[regexp {timing_type\s*:\s*(\w+);} $line -> type]} {
    if {$type eq "setup_rising"} {
      set kind setup
    } elseif {$type eq "hold_rising"} {
      set kind hold
    } elseif {$type eq "rising_edge"} {
      set kind output
    } else {
      set kind ""
    }
  } elseif {$kind eq "output" && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)(.*)$} $line -> indent delay_table rest]} {
    set line "${indent}${delay_table}(clock_output_template)$rest"
  } elseif {$kind eq "output" && [regexp {^(\s*)index_1(\(.*)$} $line -> indent loads]} {
    puts $output "${indent}index_1(\"$clock_index\");"
    set line "${indent}index_2$loads"
  } elseif {$kind eq "output" && [regexp {^(\s*values\()(".*")(\);\s*)$} $line -> head plain tail]} {
    set rows {}
    foreach model $clock_models {
      if {![regexp {^\s*values\(("[^"]*")\);\s*$} [lindex $model $number] -> row]} {
        fail "timing view: no clock-to-output table on $port at line [expr {$number + 1}] of a clock point's model"
      }
      lappend rows $row
    }
    set line $head[join $rows ", "]$tail
    incr outputs
  } elseif {$kind ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest]} {
    set line "${indent}${edge}_constraint(check_template)$rest"
    puts $output $line
    puts $output "$indent  index_1(\"$clock_index\");"
    puts $output "$indent  index_2(\"$data_index\");"
    continue
  } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\()"([-0-9.e]+)"(\);\s*)$} $line -> head plain tail]} {
    set values $table([list $port $kind $edge])
    foreach value $values {
      if {abs($value - $plain) > abs($largest)} {
        set largest [expr {$value - $plain}]
      }
    }
    set rows {}
    for {set first 0} {$first < [llength $values]} {incr first $columns} {
      lappend rows "\"[join [lrange $values $first [expr {$first + $columns - 1}]] ", "]\""
    }
    set line $head[join $rows ", "]$tail
    set edge ""
    incr count
  }
  puts $output $line
}
close $output
file delete $liberty.model
if {!$templated || $count != [llength $arcs]} {
  fail "timing view: $count of [llength $arcs] setup and hold tables written"
}
if {!$outputs} {
  fail "timing view: no clock-to-output table written"
}
puts "timing view: $count check arcs tabulated at [llength $clock_points($corner)] x $columns slews and $outputs clock-to-output tables at [llength $clock_points($corner)] clock slews in [format %.0f $seconds] s, largest check shift from the plain value [format %+.3f $largest] ns"
