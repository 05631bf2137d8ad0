source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 4

# one corner a session, since a pin's clock arrival read as a property mixes
# the corners of a session that has several
set corner [require_env CORNER]
read_db [require_env SOURCE]
read_libraries [list $corner]
set ::clock_tree_built 1
read_spef [require_env SPEF]
read_constraints [require_env SDC]
set_propagated_clock [all_clocks]
