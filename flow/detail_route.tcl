source [file dirname [info script]]/common.tcl
set_thread_count [env_value THREADS 4]

set reports [require_env REPORTS]
read_db [require_env SOURCE]
set block [ord::get_db_block]
set layers [require_env ROUTING_LAYERS]
set top_layer [lindex [split $layers -] 1]
set_routing_layers -signal $layers -clock met3-$top_layer
read_guides [require_env GUIDES]

# decap and fill go in before detailed routing, so that the router sees them
filler_placement $::fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1
check_antennas -report_file $reports/antenna.rpt

# checks
global_connect
check_supply_pins $block
check_macros $block
write_db [require_env RESULT]
write_def [require_env DEF]
write_verilog [require_env VERILOG]
