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
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_constraints [require_env SDC]
  set_propagated_clock [all_clocks]
} else {
  read_constraints [require_env SDC]
  set_wire_parasitics
  estimate_parasitics -placement
}
write_timing_model -library_name [require_env TOP]_$corner [require_env LIBERTY]
