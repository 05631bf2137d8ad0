source [file dirname [info script]]/common.tcl
set_thread_count [env_value THREADS 4]

set reports [require_env REPORTS]
set slow [lindex $::corners 0]
set fast [lindex $::corners 1]

read_db [require_env SOURCE]
set block [ord::get_db_block]
read_libraries $::corners
set ::clock_tree_built 1
read_constraints [require_env SDC]
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_parasitics
set layers [require_env ROUTING_LAYERS]
set top_layer [lindex [split $layers -] 1]
set_routing_layers -signal $layers -clock met3-$top_layer
set_flow_dont_use
set_max_fanout 24 [current_design]
set_placement_padding -masters $::tie_cell -left 1 -right 1

# global route
# Lower layers keep room for pin access. The partition's input corner
# overflowed with 0.6 and 0.45 on met1 and met2, and by 3 tracks with 0.45
# and 0.35.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
if {$top_layer eq "met5"} {
  set_global_routing_layer_adjustment met5 0.1
}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
# A level may allow the few overflowing cells that its macro edges leave,
# for the detailed router to settle; the count is reported, and any routing
# violation then fails the antenna stage.
set congestion {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -guide_file [require_env GUIDES] -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/congestion.rpt {*}$congestion
if {[llength $congestion]} {
  set channel [open $reports/congestion.rpt]
  set cells [regexp -all {violation type} [read $channel]]
  close $channel
  puts "global route: $cells congested cells allowed, see $reports/congestion.rpt"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on global-route parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [env_value REPAIR_SETUP_MARGIN 0.05]
repair_hold 0.08
detailed_placement
# The router takes a report name only when it sets up, so the incremental
# route writes congestion.rpt again. The first route's report is kept aside.
if {[file exists $reports/congestion.rpt]} {
  file rename -force $reports/congestion.rpt $reports/congestion_first.rpt
}
global_route -start_incremental {*}$congestion
global_route -end_incremental -guide_file [require_env GUIDES] -verbose {*}$congestion
estimate_parasitics -global_routing

# Antennas. At the top, 703 long nets broke the rule here, and the 1,176
# diodes and 547 jumpers of this repair overflowed the incremental route
# (GRT-0232), so the top leaves them to the antenna stage after detailed
# routing, which sees the real wires.
if {![info exists ::env(SKIP_GLOBAL_ANTENNA)]} {
  repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental -guide_file [require_env GUIDES] -verbose
  estimate_parasitics -global_routing
}
report_checks -path_delay max -corner $slow -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/grt_setup.txt
report_checks -path_delay min -corner $fast -format full_clock_expanded -digits 3 > $reports/grt_hold.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db [require_env RESULT]

