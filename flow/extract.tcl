source [file dirname [info script]]/common.tcl
set_thread_count 4

read_db [require_env SOURCE]
set corner [require_env CORNER]
read_libraries [list $corner]
set_wire_parasitics
extract_parasitics -ext_model_file [extraction_rules $corner]
write_spef [require_env SPEF]
