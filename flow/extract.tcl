source [file dirname [info script]]/common.tcl
set_thread_count 4

# extraction rules of each corner: worst capacitance for slow, least for fast
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set rule_of {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}

read_db [require_env SOURCE]
set corner [require_env CORNER]
read_libraries [list $corner]
set_wire_parasitics
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rule_of($corner).calibre
write_spef [require_env SPEF]
