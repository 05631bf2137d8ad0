source [file dirname [info script]]/common.tcl
set_thread_count 4

# PLACE_PHASE: "legalize" places, repairs and legalizes, and writes its
# database before mirroring. "finish" reads that database in a fresh session
# and mirrors, checks and reports.
# optimize_mirroring collects the nets in a table hashed on their addresses
# and sorts them by bounding box alone, so nets of equal size are visited in
# an order that follows where the session allocated them. In the session
# that placed and repaired them, that differed from run to run (a tied pair
# of stacked repeaters came out mirrored either way); read back in a session
# of its own, the nets lie where the reader puts them, and repeated runs
# agree (runs/top_place.rst). Both levels place in two sessions.
set phase [require_env PLACE_PHASE]
if {$phase ni {legalize finish}} {
  error "PLACE_PHASE must be legalize or finish, not $phase"
}
set reports [require_env REPORTS]
file mkdir $reports
set slow [lindex $::corners 0]
set fast [lindex $::corners 1]

read_db [require_env SOURCE]
set block [ord::get_db_block]
read_libraries $::corners
read_constraints [require_env SDC]
free_scan_enable
set_wire_parasitics
set layers [env_value ROUTING_LAYERS met1-met4]
set_routing_layers -signal $layers -clock met3-[lindex [split $layers -] 1]
set_flow_dont_use
# a fanout bound makes repair build trees for the scan enable and the resets,
# where slew repair alone strings buffers in series
set_max_fanout 24 [current_design]

if {$phase eq "legalize"} {
  # checks before placement
  check_macros $block
  check_supply_pins $block
  check_constrained $reports/check_setup_netlist.txt

  # global placement
  set density [env_value PLACE_DENSITY 0.60]
  global_placement -density $density -timing_driven

  # partial blockages guide global placement only; the legalizer would take
  # them as hard and refuse the taps under them
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
    }
  }

  # scan chains and port buffers
  if {[info exists ::env(SCAN_EDGE)]} {
    source [file dirname [info script]]/scan_stitch.tcl
    stitch_scan_chains $block $::env(SCAN_EDGE) $::env(SCAN_CHAINS) $reports/scan_chains.txt
  }
  # Port buffers start at buf_1 and repair_design below sizes each to its
  # load. The top's outputs, which cross the die to reach their edge, start
  # at OUTPUT_BUFFER instead.
  set port_buffer sky130_fd_sc_hd__buf_1
  buffer_ports -inputs -buffer_cell $port_buffer
  buffer_ports -outputs -buffer_cell [env_value OUTPUT_BUFFER $port_buffer]
  # A tie cell whose pins lie far apart drives a long net that breaks the slew
  # limit at its far pins and collects antenna diodes. With TIE_SEPARATION_UM,
  # each pin gets a tie cell of its own beside it.
  if {[info exists ::env(TIE_SEPARATION_UM)]} {
    foreach output {HI LO} {
      repair_tie_fanout -separation $::env(TIE_SEPARATION_UM) $::tie_cell/$output
    }
  }
  if {[info exists ::env(GLOBAL_RESULT)]} {
    write_db $::env(GLOBAL_RESULT)
  }

  # spare cells
  # Added after stitching, so that no chain takes a spare flop, and after the
  # tie split, which would give every spare input a tie cell of its own.
  if {[info exists ::env(SPARE_REGIONS)]} {
    source [file dirname [info script]]/spare_cells.tcl
    place_spare_cells $block $::env(SPARE_REGIONS) [require_env SPARE_CELLS_PER_GROUP] $reports/spare_cells.txt
  }
  estimate_parasitics -placement

  # electrical repair
  repair_design -slew_margin 10 -cap_margin 10
  report_worst_slack -max

  # legalization
  # conb_1 abutting some cells breaks npc.2, so it keeps a site free on each side
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  estimate_parasitics -placement

  # timing repair
  # SETUP_MARGIN makes repair go on to that slack rather than stop at zero
  set repair_args {}
  if {[info exists ::env(SETUP_MARGIN)]} {
    lappend repair_args -setup_margin $::env(SETUP_MARGIN)
  }
  repair_timing -setup {*}$repair_args
  detailed_placement
  write_db [require_env RESULT]
  exit
}
set_placement_padding -masters $::tie_cell -left 1 -right 1

optimize_mirroring
estimate_parasitics -placement

# checks after placement
check_placement -verbose
global_connect
check_supply_pins $block
check_macros $block
check_constrained $reports/check_setup.txt

# reports
report_checks -path_delay max -corner $slow -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay max -corner $slow -group_path_count 20 -format end > $reports/place_setup_endpoints.txt
report_checks -path_delay min -corner $fast -format full_clock_expanded -digits 3 > $reports/place_hold.txt
report_tns -digits 3 > $reports/place_tns.txt
report_wns -digits 3 > $reports/place_wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# utilization, as signoff counts it: cells, taps and macros over the core
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set channel [open $reports/place_utilization.txt w]
puts $channel [format "instances %d" $count]
puts $channel [format "instance_area_um2 %.1f" $area]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "utilization_pct %.2f" [expr {100.0 * $area / $core_area}]]
close $channel
puts [format "utilization %.2f%% (%.0f of %.0f um2, %d instances)" [expr {100.0 * $area / $core_area}] $area $core_area $count]

write_db [require_env RESULT]
