source [file dirname [info script]]/common.tcl
set_thread_count 4

# CTS_PHASE: "tree" builds the tree, repairs and legalizes, and writes its
# database before mirroring; "finish" mirrors in a session of its own, for
# the reason given in flow/place.tcl (a balance buffer of the top came out
# mirrored either way in the session that built the tree).
set phase [require_env CTS_PHASE]
if {$phase ni {tree finish}} {
  error "CTS_PHASE must be tree or finish, not $phase"
}
set reports [require_env REPORTS]
set sdc [require_env SDC]
set slow [lindex $::corners 0]
set fast [lindex $::corners 1]

read_db [require_env SOURCE]
set block [ord::get_db_block]
read_libraries $::corners
if {$phase eq "finish"} {
  set ::clock_tree_built 1
}
read_constraints $sdc
free_scan_enable
set_wire_parasitics
set layers [env_value ROUTING_LAYERS met1-met4]
set_routing_layers -signal $layers -clock met3-[lindex [split $layers -] 1]
set_flow_dont_use
set_max_fanout 24 [current_design]
set_placement_padding -masters $::tie_cell -left 1 -right 1

if {$phase eq "tree"} {
  # clock tree
  # A hook can build part of the tree by hand (the top's trunk) and name the
  # nets below it that the tree builder is to buffer.
  set cts_args {}
  if {[info exists ::env(CTS_HOOK)]} {
    source $::env(CTS_HOOK)
  }
  clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -apply_ndr none -dont_use_dummy_load {*}$cts_args
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {[info exists ::env(CTS_POST_HOOK)]} {
    source $::env(CTS_POST_HOOK)
  }
  repair_clock_nets
  detailed_placement

  # Port budgets count from the mean register arrival, which the SDC measures
  # again once the tree is built.
  set ::clock_tree_built 1
  read_constraints $sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_skew -digits 3 > $reports/cts_skew.txt
  report_clock_latency -include_internal_latency -digits 3 > $reports/cts_latency.txt

  # timing repair at both corners
  # The top's long nets are routed with about twice the capacitance that the
  # placement estimate gives (a 1,080 um scan net: 0.369 pF extracted), so
  # the top asks for wider margins and a longest wire (REPAIR_SLEW_MARGIN,
  # REPAIR_CAP_MARGIN, MAX_WIRE_UM); the partition keeps 10, 10 and none.
  # A hook can rebuild paths ahead of the repair (the top's long output paths).
  if {[info exists ::env(PRE_REPAIR_HOOK)]} {
    source $::env(PRE_REPAIR_HOOK)
  }
  set repair_args {}
  foreach {flag name fallback} {-slew_margin REPAIR_SLEW_MARGIN 10 -cap_margin REPAIR_CAP_MARGIN 10} {
    lappend repair_args $flag [env_value $name $fallback]
  }
  if {[info exists ::env(MAX_WIRE_UM)]} {
    lappend repair_args -max_wire_length $::env(MAX_WIRE_UM)
  }
  repair_design {*}$repair_args
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin [env_value REPAIR_SETUP_MARGIN 0.05]
  repair_hold 0.08
  detailed_placement
  write_db [require_env RESULT]
  exit
}

set_propagated_clock [all_clocks]
optimize_mirroring
estimate_parasitics -placement

# checks
check_placement -verbose
global_connect
check_supply_pins $block
check_macros $block
check_constrained $reports/check_setup_cts.txt

# reports
report_checks -path_delay max -corner $slow -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -corner $fast -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_skew -digits 3 >> $reports/cts_skew.txt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db [require_env RESULT]
