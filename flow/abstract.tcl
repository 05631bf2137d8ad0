source [file dirname [info script]]/common.tcl
set_thread_count 4

read_db [require_env SOURCE]

# abstract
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
# The partition pins take the slews that the top's buffers give them in flat
# timing: 0.09 ns (slow) and 0.04 ns (fast) on clk, about 0.08 ns on data at
# both. The typical clock slew is set between the two, not measured.
array set clock_slew {ss_100C_1v60 0.09 tt_025C_1v80 0.06 ff_n40C_1v95 0.04}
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

# derated check arcs
# write_timing_model sets the derates aside while it times the block, so its
# setup and hold arcs hold plain path delays. Each is measured again on the
# derated paths and written over the model's value. The clock-to-output arcs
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

set input [open $liberty.model]
set output [open $liberty w]
set port ""
set kind ""
set edge ""
set tables 0
set count 0
set largest 0.0
while {[gets $input line] >= 0} {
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
  } elseif {$kind ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    incr tables
  } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.e]+)("\);\s*)$} $line -> head plain tail]} {
    set margin [derated_margin $port $kind $edge]
    set shift [expr {$margin - $plain}]
    if {abs($shift) > abs($largest)} {
      set largest $shift
    }
    set line $head[format %.5f $margin]$tail
    set edge ""
    incr count
  }
  puts $output $line
}
close $input
close $output
file delete $liberty.model
if {!$count || $count != $tables} {
  fail "timing view: $count of $tables setup and hold tables derated"
}
puts "timing view: $count check arcs derated, largest shift [format %+.3f $largest] ns"
