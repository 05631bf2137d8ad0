source [file dirname [info script]]/common.tcl
set_thread_count [env_value THREADS 4]

# Antenna repair after detailed routing. Diodes need free sites, so the
# fillers come out first and go back before the incremental route.
set reports [require_env REPORTS]
read_db [require_env SOURCE]
set block [ord::get_db_block]
set layers [require_env ROUTING_LAYERS]
set top_layer [lindex [split $layers -] 1]
set_routing_layers -signal $layers -clock met3-$top_layer
set_placement_padding -masters $::tie_cell -left 1 -right 1

# Detailed routing must end clean. Where it leaves violations, the signal
# nets that they name lose their wires and are routed again from new
# guides, twice at most.
proc route_clean {report} {
  for {set attempt 1} {1} {incr attempt} {
    detailed_route -output_drc $report -verbose 1
    set violations [drt::detailed_route_num_drvs]
    if {$violations == 0} {
      return
    }
    if {$attempt == 3} {
      fail "$violations routing violations, see $report"
    }
    set nets [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources] " "] {
          if {[regexp {^net:(.+)$} $source -> name] && $name ni {VPWR VGND}} {
            dict set nets $name 1
          }
        }
      }
    }
    close $channel
    if {[dict size $nets] == 0} {
      fail "$violations routing violations and no signal net named, see $report"
    }
    puts "antenna: route attempt $attempt left $violations violations; routing again [dict keys $nets]"
    global_route -start_incremental -allow_congestion
    dict for {name value} $nets {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        fail "no net $name of $report"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion
  }
}

# The buffer rounds route many long nets again, and their incremental routes
# take the flow's layer adjustments (flow/global_route.tcl), which the router
# otherwise drops and then routes more than the detailed router can place.
# The adjustments are lifted again after each buffer round, since the diode
# rounds' routes, judged on them, read the die as congested and the detailed
# router refused their guides (DRT-0352).
proc route_adjustments {top_layer {scale 1.0}} {
  foreach {layer adjustment} {met1 0.4 met2 0.3 met3 0.15 met4 0.1 met5 0.1} {
    if {$layer ne "met5" || $top_layer eq "met5"} {
      set_global_routing_layer_adjustment $layer [expr {$adjustment * $scale}]
    }
  }
}

proc violating_pins {report} {
  set pins [dict create]
  set net ""
  set pin ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        fail "antenna report $report: a violation outside a net's pin: $line"
      }
      dict set pins $pin $net
    }
  }
  close $channel
  return $pins
}

# The short wires from the tree step's macro buffers (flow/top_macro_buffers.tcl)
# are dont_touch so that repair keeps the buffers; the diode repair must be
# able to join a diode to them (ODB-0373 otherwise).
foreach net [$block getNets] {
  if {[string match macro_buffer_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Partition pins first. At the top each stands for a gate of 0.06 um2 or
# less (flow/pin_antenna.py), and a long wire into one outgrows what diodes
# beside it can give, so each partition pin that breaks the rule gets a
# buffer (flow/common.tcl) before the diode rounds, which then see the
# buffer's gate at the wire's end.
check_antennas -report_file $reports/antenna_blocks.rpt
set block_pins [dict create]
dict for {pin name} [violating_pins $reports/antenna_blocks.rpt] {
  if {[[[[$block findITerm $pin] getInst] getMaster] isBlock]} {
    dict set block_pins $pin $name
  }
}
puts "antenna: [dict size $block_pins] partition pins break the rule"
if {[dict size $block_pins]} {
  remove_fillers
  route_adjustments $top_layer
  global_route -start_incremental -allow_congestion
  add_pin_buffers $block $block_pins ANTENNA_BUFFER_0
  global_route -end_incremental -allow_congestion
  route_adjustments $top_layer 0.0
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  route_clean $reports/antenna_route_drc.rpt
}

# Diode rounds. The repair's own route may end with a few congested cells
# where the diodes crowd a macro's edge; it is allowed them, as the ECO's
# is, and the detailed route must still end clean.
for {set round 1} {$round <= 3} {incr round} {
  set count [check_antennas -report_file $reports/antenna_round_$round.rpt]
  puts "antenna round $round: $count nets"
  if {$count == 0} {
    break
  }
  remove_fillers
  repair_antennas $::diode_cell -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_placement
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  route_clean $reports/antenna_route_drc.rpt
}

# The repair skips a net that holds diodes already (GRT-0243), however far
# they are from the pin that breaks the rule. Each pin that the report still
# names gets a diode of its own beside its cell, with every other cell
# locked, and its net is routed again from new guides.
proc add_pin_diodes {block pins round} {
  set master [[ord::get_db] findMaster $::diode_cell]
  set nets [dict create]
  set diodes {}
  set index 0
  dict for {pin name} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      fail "antenna: no pin $pin on net $name"
    }
    set inst [$iterm getInst]
    set diode [odb::dbInst_create $block $master "ANTENNA_PIN_${round}_$index"]
    $diode setOrient [$inst getOrient]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
    lappend diodes $diode
    dict set nets $name [$iterm getNet]
    incr index
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "antenna: pin round $round, $index diodes on [dict size $nets] nets: [dict keys $nets]"
}

# Pins that the diode rounds left get buffers (flow/common.tcl), and then
# the pin rounds give diodes to what remains.
set count [check_antennas -report_file $reports/antenna_buffers_0.rpt]
if {$count > 0} {
  remove_fillers
  route_adjustments $top_layer
  global_route -start_incremental -allow_congestion
  set buffers [add_pin_buffers $block [violating_pins $reports/antenna_buffers_0.rpt] ANTENNA_BUFFER_1]
  global_route -end_incremental -allow_congestion
  route_adjustments $top_layer 0.0
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  route_clean $reports/antenna_route_drc.rpt
  puts "antenna buffer round: $buffers buffers"
}

set count [check_antennas -report_file $reports/antenna_pins_0.rpt]
puts "antenna pin round 0: $count nets"
for {set round 1} {$count > 0 && $round <= 2} {incr round} {
  remove_fillers
  global_route -start_incremental -allow_congestion
  add_pin_diodes $block [violating_pins $reports/antenna_pins_[expr {$round - 1}].rpt] $round
  global_route -end_incremental -allow_congestion
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  route_clean $reports/antenna_route_drc.rpt
  set count [check_antennas -report_file $reports/antenna_pins_$round.rpt]
  puts "antenna pin round $round: $count nets"
}

set count [check_antennas -report_file $reports/antenna.rpt]
if {$count != 0} {
  fail "$count nets still break the antenna rules, see $reports/antenna.rpt"
}

check_supply_pins $block
write_db [require_env RESULT]
write_def [require_env DEF]
write_verilog [require_env VERILOG]
