source [file dirname [info script]]/../flow/common.tcl
set_thread_count 4

read_db [require_env SOURCE]
read_libraries $::corners
foreach corner $::corners {
  read_spef -corner $corner [require_env SPEF_$corner]
}
set ::clock_tree_built 1
foreach sdc [require_env SDC] {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]

# path groups of the engine
# The valid register is update_valid_reg in the release and tail_valid[3]_reg
# after the ECO, so it is found by either name. Brackets in the names are
# matched by wildcards.
set valid [get_cells -quiet {*.u_engine.update_valid_reg *.u_engine.tail_valid?3?_reg}]
if {[llength $valid] != 1} {
  fail "timing: [llength $valid] valid registers found"
}
set error_bits [get_cells *.u_engine.gain_error*_reg]
if {[llength $error_bits] != 24} {
  fail "timing: [llength $error_bits] gain_error registers found"
}
set groups [list \
  engine_registers [list -to [get_cells *.u_engine.*]] \
  period_table_writes [list -to [get_cells {u_period_table.theta* u_period_table.covariance*}]] \
  from_valid [list -from $valid] \
  from_error_bits [list -from $error_bits] \
]
set flags [get_cells -quiet {*.u_engine.read_limited_reg *.u_engine.correction_limited_reg}]
if {[llength $flags]} {
  lappend groups from_flags [list -from $flags] to_flags [list -to $flags]
}

set report [require_env REPORT]
set channel [open $report w]
puts $channel [format "%-22s %-14s %-6s %10s  %s" group corner check slack endpoint]
foreach {name arguments} $groups {
  foreach {check corner} {max ss_100C_1v60 min ff_n40C_1v95} {
    set paths [find_timing_paths {*}$arguments -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "timing: no $check path in group $name at $corner"
    }
    set path [lindex $paths 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $channel [format "%-22s %-14s %-6s %10.3f  %s" $name $corner [expr {$check eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] $endpoint]
    report_checks {*}$arguments -path_delay $check -corner $corner -fields {slew cap input_pins fanout} -digits 3 \
      > [file rootname $report]_${name}_$check.rpt
  }
}
close $channel
puts [exec cat $report]
