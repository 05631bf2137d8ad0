source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 4

read_db [require_env SOURCE]
set corner [require_env CORNER]
read_libraries [list $corner]
read_spef [require_env SPEF]
set ::clock_tree_built 1
read_constraints [require_env SDC]
set_propagated_clock [all_clocks]

report_parasitic_annotation
foreach side {max min} {
  report_worst_slack -$side -digits 3
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
}
