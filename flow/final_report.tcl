source [file dirname [info script]]/common.tcl
set_thread_count 4

# timing of the routed level on its extracted parasitics, slow and fast
set reports [require_env REPORTS]
set slow [lindex $::corners 0]
set fast [lindex $::corners 1]

read_db [require_env SOURCE]
read_libraries $::corners
set ::clock_tree_built 1
foreach corner $::corners {
  read_spef -corner $corner [require_env SPEF_$corner]
}
set mode [require_env MODE]
read_constraints [require_env SDC]
set_propagated_clock [all_clocks]

report_checks -path_delay max -corner $slow -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/final_${mode}_setup.txt
report_checks -path_delay min -corner $fast -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/final_${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.txt
set channel [open $reports/final_${mode}_summary.txt w]
foreach corner $::corners {
  puts $channel [format "%s setup_wns %.3f hold_wns %.3f" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
puts $channel [format "setup_tns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $channel
puts [read [open $reports/final_${mode}_summary.txt]]
