source [file dirname [info script]]/common.tcl
set_thread_count 4

# Antenna repair after detailed routing. Diodes need free sites, so the
# fillers come out first and go back before the incremental route.
set reports [require_env REPORTS]
read_db [require_env SOURCE]
set block [ord::get_db_block]
set layers [require_env ROUTING_LAYERS]
set top_layer [lindex [split $layers -] 1]
set_routing_layers -signal $layers -clock met3-$top_layer
set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

for {set round 1} {$round <= 3} {incr round} {
  set count [check_antennas -report_file $reports/antenna_round_$round.rpt]
  puts "antenna round $round: $count nets"
  if {$count == 0} {
    break
  }
  remove_fillers
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/antenna_route_drc.rpt -verbose 1
}
set count [check_antennas -report_file $reports/antenna.rpt]
if {$count != 0} {
  fail "$count nets still break the antenna rules, see $reports/antenna.rpt"
}

check_supply_pins $block
write_db [require_env RESULT]
write_def [require_env DEF]
write_verilog [require_env VERILOG]
