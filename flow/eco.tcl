source [file dirname [info script]]/common.tcl
set_thread_count 4

set reports [require_env REPORTS]
file mkdir $reports
set result [require_env RESULT]
set tag [file rootname [file tail $result]]
set setup_margin [env_value ECO_SETUP_MARGIN 0.05]
set hold_margin [env_value ECO_HOLD_MARGIN 0.05]

proc timing_figures {} {
  set figures [dict create]
  foreach corner $::corners {
    dict set figures $corner setup_wns [sta::worst_slack -corner $corner -max]
    dict set figures $corner setup_tns [sta::total_negative_slack -corner $corner -max]
    dict set figures $corner hold_wns [sta::worst_slack -corner $corner -min]
    dict set figures $corner hold_tns [sta::total_negative_slack -corner $corner -min]
  }
  dict set figures count setup [sta::endpoint_violation_count max]
  dict set figures count hold [sta::endpoint_violation_count min]
  dict set figures count slew [sta::max_slew_violation_count]
  dict set figures count capacitance [sta::max_capacitance_violation_count]
  return $figures
}

proc write_figures {figures path} {
  set lines [list [format "%-14s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]]
  foreach corner $::corners {
    set row [dict get $figures $corner]
    lappend lines [format "%-14s %10.3f %10.3f %10.3f %10.3f" $corner \
      [dict get $row setup_wns] [dict get $row setup_tns] [dict get $row hold_wns] [dict get $row hold_tns]]
  }
  if {[llength [get_cells -quiet clk_trunk_root]]} {
    lassign [trunk_slew] found worst
    lappend lines [format "%-14s %10.3f ns at %d pins" trunk_slew $worst $found]
  }
  lappend lines "" [format "%-14s %10s" violations count]
  dict for {check count} [dict get $figures count] {
    lappend lines [format "%-14s %10d" $check $count]
  }
  set text [join $lines \n]
  puts $text
  set channel [open $path w]
  puts $channel $text\n
  close $channel
  report_check_types -max_slew -max_capacitance -violators >> $path
}

# worst slew at the loads of the trunk buffers
proc trunk_slew {} {
  set worst 0.0
  set found 0
  foreach cell [get_cells -quiet {clk_trunk_* clk_station_*}] {
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        incr found
      }
    }
  }
  return [list $found $worst]
}

proc last_round_check {figures} {
  if {![info exists ::env(ECO_LAST_ROUND)] || !$::env(ECO_LAST_ROUND)} {
    return
  }
  set counts [dict get $figures count]
  set slew [dict get $counts slew]
  set capacitance [dict get $counts capacitance]
  if {$slew > 0 || $capacitance > 0} {
    fail "last ECO round: $slew slew and $capacitance capacitance violations on its own extraction, see $::reports/eco_${::tag}_after.txt"
  }
  if {[info exists ::env(TRUNK_SLEW_NS)]} {
    lassign [trunk_slew] found worst
    if {$found == 0} {
      fail "last ECO round: no clock trunk found"
    }
    if {$worst > $::env(TRUNK_SLEW_NS)} {
      fail [format "last ECO round: clock trunk slew %.3f ns over its target of %s ns" $worst $::env(TRUNK_SLEW_NS)]
    }
  }
  # setup at ss, hold at ff
  foreach {check pattern margin} [list setup ss_* $::setup_margin hold ff_* $::hold_margin] {
    set corner [lsearch -inline -glob $::corners $pattern]
    if {$corner eq ""} {
      fail "last ECO round: no corner $pattern to check $check against its margin"
    }
    set slack [dict get $figures $corner ${check}_wns]
    if {$slack < $margin} {
      fail [format "last ECO round: %s slack %.3f ns at %s under the round's margin of %s ns on its own extraction, see %s" \
        $check $slack $corner $margin $::reports/eco_${::tag}_after.txt]
    }
  }
}

proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc changed_insts {block placement} {
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {![dict exists $placement $name] || [dict get $placement $name] ne $now} {
      dict set changed $name 1
    }
  }
  return $changed
}

proc lock_unchanged {block placement} {
  set changed [changed_insts $block $placement]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# DRT-1231 (a pin without access point) can stop the router on a net that the
# edits did not touch. Its wires are removed and the route is run again.
proc route_detailed {block round} {
  for {set attempt 1} {1} {incr attempt} {
    set command [list detailed_route -output_drc $::reports/eco_${::tag}_route_drc_$round.rpt -verbose 1]
    set output ""
    if {![catch {tee -variable output $command} message]} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt > 2 || ![string match *DRT-1231* $message] || ![llength $pins]} {
      fail "detailed route: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "detailed route: no net on $pin"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: wires of [[$iterm getNet] getName] removed for $pin"
    }
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    fail "$violations routing violations, see $::reports/eco_${::tag}_route_drc_$round.rpt"
  }
  if {![design_is_routed -verbose]} {
    fail "nets are left unrouted"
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

# repair_antennas skips a net that already holds diodes (GRT-0243), so a pin
# that still fails gets a diode beside its cell, and the router joins it to
# the net's kept wires.
proc add_pin_diodes {block pins round} {
  set master [[ord::get_db] findMaster $::diode_cell]
  set diodes {}
  set index 0
  dict for {pin name} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      fail "antenna: no pin $pin on net $name"
    }
    set inst [$iterm getInst]
    set diode [odb::dbInst_create $block $master "ANTENNA_ECO_${::tag}_${round}_$index"]
    $diode setOrient [$inst getOrient]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
    lappend diodes $diode
    puts "eco: antenna round $round, a diode beside $pin on $name"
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
  unlock $locked
}

# session
read_db [require_env SOURCE]
set block [ord::get_db_block]
# capacitance margin
# Sign-off's extraction read a partition pin 1.5% over its limit where the
# ECO's own read it under. With CAPACITANCE_MARGIN, the round judges and
# repairs capacitance against limits scaled down by that fraction, read
# from run-time copies of the cell libraries.
if {[info exists ::env(CAPACITANCE_MARGIN)]} {
  set scale [expr {1.0 - $::env(CAPACITANCE_MARGIN)}]
  set folder [file dirname $result]/eco_libs
  file mkdir $folder
  foreach corner $::corners {
    set name sky130_fd_sc_hd__$corner.lib
    set input [open $::kit_lib/$name]
    set output [open $folder/$name w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {[regexp {^(\s*max_capacitance\s*:\s*)([-0-9.eE+]+)(\s*;.*)$} $line -> head value tail]} {
        set line $head[format %.6g [expr {$value * $scale}]]$tail
        incr scaled
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
      fail "capacitance margin: no max_capacitance in $::kit_lib/$name"
    }
    puts "eco: $scaled capacitance limits of $corner scaled by $scale"
  }
  set ::kit_lib $folder
}
read_libraries $::corners
set_wire_parasitics
foreach corner $::corners {
  read_spef -corner $corner [require_env SPEF_$corner]
}
set ::clock_tree_built 1
foreach sdc [require_env SDC] {
  read_constraints $sdc
}
free_scan_enable
set_propagated_clock [all_clocks]
set_flow_dont_use

set before [timing_figures]
write_figures $before $reports/eco_${tag}_before.txt
set counts [dict get $before count]
set violations [expr {[dict get $counts setup] + [dict get $counts hold] + [dict get $counts slew] + [dict get $counts capacitance]}]
# slack under the round's margins counts as a violation, so that a round
# repairs what its last round would refuse
foreach {check pattern margin} [list setup ss_* $setup_margin hold ff_* $hold_margin] {
  set corner [lsearch -inline -glob $::corners $pattern]
  if {$corner ne "" && [dict get $before $corner ${check}_wns] < $margin} {
    incr violations
  }
}

# mixed clock nets
# Flip-flops on a clock net that also drives tree buffers are clocked a
# buffer early. They move behind a clkbuf_16 of their own.
set mixed [dict create]
if {[info exists ::env(SPLIT_CLOCK_NETS)] && $::env(SPLIT_CLOCK_NETS)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__clk(buf|inv)_} $master]} {
        incr buffers
      } elseif {[regexp {^sky130_fd_sc_hd__s?df} $master]} {
        lappend flops $iterm
      }
    }
    if {$buffers > 0 && [llength $flops] > 0} {
      dict set mixed [$net getName] $flops
    }
  }
}
puts "eco: [dict size $mixed] clock nets drive both tree buffers and flip-flops"
set eco_dbu [$block getDbUnitsPerMicron]

# nets over the routed slew threshold
# Long nets can extract at twice the placement estimate that repair_design
# judges by. Clock nets are told by signal type, because hold repair puts
# clkbuf cells on data nets.
set slew_nets {}
set capacitance_nets {}
if {[info exists ::env(ROUTED_SLEW_NS)]} {
  set threshold $::env(ROUTED_SLEW_NS)
  set clock_threshold [require_env ROUTED_SLEW_CLOCK_NS]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq $tie_cell} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      fail "routed slew: the timer has no net [$net getName]"
    }
    set limit [expr {[$net getSigType] eq "CLOCK" ? $clock_threshold : $threshold}]
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      if {[get_property $pin slew_max] > $limit} {
        lappend slew_nets [list [$net getName] $net $driver]
        break
      }
    }
  }
  set slew_nets [lsort -index 0 $slew_nets]
}

# drivers over their capacitance limit
# repair_design resizes but does not buffer a routed net, so each such
# driver gets a buffer beside it.
set text ""
tee -variable text {report_check_types -max_capacitance -violators}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max capacitance" || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $line -> pin]} {
    fail "routed capacitance: cannot read '$line'"
  }
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} {
    fail "routed capacitance: the timer finds [llength $sta_pin] pins named $pin"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    fail "routed capacitance: $pin is not a driving pin on a net"
  }
  lappend capacitance_nets [list [[$iterm getNet] getName] [$iterm getNet] $iterm]
}
set capacitance_nets [lsort -unique -index 0 $capacitance_nets]

# A clock net is never cut, because new drivers would move the latency of
# every sink behind them. The tree must leave the margin.
set clock_nets {}
foreach entry $slew_nets {
  if {[[lindex $entry 1] getSigType] eq "CLOCK"} {
    lappend clock_nets [lindex $entry 0]
  }
}
if {[llength $clock_nets]} {
  fail "[llength $clock_nets] clock nets over [env_value ROUTED_SLEW_CLOCK_NS 0] ns of routed slew, which the ECO does not cut: [join $clock_nets {, }]"
}
puts "eco: [llength $slew_nets] nets with a load over the routed slew threshold, [llength $capacitance_nets] drivers over their capacitance limit"

# partition input budgets
# The top's SDC times a partition pin against the partition's view alone, and
# the partition was signed off against its budget SDC. A pin whose outside
# delay, as scripts/port_budgets.tcl measured it on this round's source, lies
# within BUDGET_MARGIN of its budget or over it has the buffers of its worst
# path sized up below.
set budget_pins {}
if {[info exists ::env(BUDGET_TABLE)]} {
  set budget_margin [require_env BUDGET_MARGIN]
  set channel [open [require_env BUDGET_SDC]]
  set budgets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_input_delay \S+ -max ([\d.]+) \[get_ports \{([^\}]+)\}\]} $line -> value pattern] &&
        ![string match scan* $pattern]} {
      lappend budgets $pattern $value
    }
  }
  close $channel
  if {![llength $budgets]} {
    fail "eco: no input budget read from [require_env BUDGET_SDC]"
  }
  set channel [open [require_env BUDGET_TABLE]]
  set rows 0
  foreach line [split [read $channel] \n] {
    if {![regexp {^port \S+ input (\S+) (-?[\d.]+)$} $line -> pin measured]} {
      continue
    }
    incr rows
    set port [lindex [split $pin /] end]
    foreach {pattern value} $budgets {
      if {[string match $pattern $port]} {
        set need [expr {$measured - ($value - $budget_margin)}]
        if {$need > 0} {
          lappend budget_pins [list $pin $need $measured $value]
        }
        break
      }
    }
  }
  close $channel
  if {$rows == 0} {
    fail "eco: no input row in [require_env BUDGET_TABLE]"
  }
  foreach entry $budget_pins {
    lassign $entry pin need measured value
    puts [format "eco: budget: %s measured %.3f ns against %.3f ns, %.3f ns to gain" $pin $measured $value $need]
  }
  puts "eco: [llength $budget_pins] partition input pins within $budget_margin ns of their budgets or over them"
}

# An unflipped and2_0 abutting an unflipped a32oi_1 on its left breaks npc.2,
# and an and2_1 of the same outline does not.
set edges [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__a32oi_1" && [$inst getOrient] eq "R0"} {
    dict set edges "[[$inst getBBox] yMin] [[$inst getBBox] xMax]" 1
  }
}
set npc_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0" && [$inst getOrient] eq "R0" &&
      [dict exists $edges "[[$inst getBBox] yMin] [[$inst getBBox] xMin]"]} {
    lappend npc_cells $inst
  }
}
puts "eco: [llength $npc_cells] and2_0 cells abut an a32oi_1 (npc.2)"

# nothing to mend
# The copies are dated now, since make would take the source's date as older.
if {$violations == 0 && [dict size $mixed] == 0 && [llength $slew_nets] == 0 && [llength $npc_cells] == 0 &&
    [llength $budget_pins] == 0} {
  puts "eco: no setup, hold, slew or capacitance violation or slack under the margins, no clock net to split and no net over the routed slew threshold, so the database is written unchanged"
  file copy -force [require_env SOURCE] $result
  file mtime $result [clock seconds]
  write_def [require_env DEF]
  write_verilog [require_env VERILOG]
  file copy -force $reports/eco_${tag}_before.txt $reports/eco_${tag}_after.txt
  last_round_check $before
  foreach corner $::corners {
    file mkdir [file dirname $result]/spef
    set spef [file dirname $result]/spef/eco_${tag}_$corner.spef
    file copy -force [require_env SPEF_$corner] $spef
    file mtime $spef [clock seconds]
  }
  exit 0
}

# routing setup as at global route
set layers [require_env ROUTING_LAYERS]
set top_layer [lindex [split $layers -] 1]
set_routing_layers -signal $layers -clock met3-$top_layer
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
if {$top_layer eq "met5"} {
  set_global_routing_layer_adjustment met5 0.1
}
set_placement_padding -masters $tie_cell -left 1 -right 1
set antennas_before [check_antennas]

remove_fillers
set initial [placement_state $block]

# diodes of the cut nets
# Diodes placed for a net's old route would stay on the driver's side of the
# cut. They are removed ahead of the snapshots, since a renamed diode counts
# as moved.
set slew_diodes [dict create]
set diodes_removed 0
if {[llength $slew_nets]} {
  foreach entry $slew_nets {
    set net [lindex $entry 1]
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $diode_cell} {
        lappend diodes $inst
      }
    }
    if {[llength $diodes]} {
      dict set slew_diodes [lindex $entry 0] [llength $diodes]
    }
    foreach inst $diodes {
      odb::dbInst_destroy $inst
      incr diodes_removed
    }
  }
  puts "eco: $diodes_removed antenna diodes removed from [llength $slew_nets] routed-slew nets"

  # repair_antennas names diodes ANTENNA_<n> from the first free n and
  # crashes on the next taken name, so the numbers are closed up.
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set numbers [lsort -integer $numbers]
  set renamed 0
  set next 1
  while {[llength $numbers] > 0} {
    if {[lindex $numbers 0] == $next} {
      set numbers [lrange $numbers 1 end]
    } else {
      set last [lindex $numbers end]
      set numbers [lrange $numbers 0 end-1]
      set inst [$block findInst ANTENNA_$last]
      if {![$inst rename ANTENNA_$next]} {
        fail "eco: ANTENNA_$last cannot be renamed ANTENNA_$next"
      }
      incr renamed
    }
    incr next
  }
  puts "eco: $renamed antenna diodes renamed to close the gaps in their numbers"
}

# snapshots
set placement [placement_state $block]
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}
set slew_names [dict create]
foreach entry $slew_nets {
  dict set slew_names [lindex $entry 0] 1
}

# Congestion is allowed, since only the rerouted nets follow the guides. The
# router takes the report name only when it sets up.
# The router writes the database's congestion markers into its report, so
# the markers of the global route stage are removed first.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental -allow_congestion -congestion_report_file $reports/eco_${tag}_congestion.rpt

# split mixed clock nets
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set index 0
dict for {name flops} $mixed {
  set net [$block findNet $name]
  set x 0
  set y 0
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      fail "clock split: no shape on [[$iterm getInst] getName]"
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set buffer [odb::dbInst_create $block $clock_buffer eco_clock_split_$index]
  set split_net [odb::dbNet_create $block eco_clock_split_net_$index]
  $split_net setSigType CLOCK
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $split_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split_net
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  puts "eco: clock net $name, [llength $flops] flip-flops moved behind eco_clock_split_$index at [$buffer getLocation]"
  incr index
}

foreach inst $npc_cells {
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
}

# cut routed slew nets
# Loads are clustered, and each cluster over 100 um from the driver gets a
# buf_8 halfway. A net whose loads all lie near its driver is left to the
# buffer beside the driver below, since the driver is too weak.
set near_nets {}
if {[llength $slew_nets]} {
  set count 0
  set slew_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set diode [[ord::get_db] findMaster $diode_cell]
  foreach entry $slew_nets {
    lassign $entry name net driver
    set points {}
    set named {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[[$iterm getInst] getMaster] getName] eq $diode_cell} {
        continue
      }
      lappend named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
    foreach pair [lsort -index 0 $named] {
      set iterm [lindex $pair 1]
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[llength $points] == 0} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set groups {}
    foreach group [median_clusters $points 16 [expr {200 * $eco_dbu}]] {
      lassign [point_centroid $group] x y
      lappend groups [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $group]
    }
    set kept {}
    foreach group [lsort -integer -index 0 $groups] {
      if {[lindex $group 0] > 100 * $eco_dbu} {
        lappend kept $group
      }
    }
    set near 0
    if {[llength $kept] == 0} {
      lappend near_nets $entry
      set near 1
    }
    set diodes [dict exists $slew_diodes $name]
    foreach group $kept {
      lassign $group distance x y members
      set inst [odb::dbInst_create $block $slew_buffer eco_slew_${tag}_$count]
      set new_net [odb::dbNet_create $block eco_slew_net_${tag}_$count]
      if {$inst eq "NULL" || $new_net eq "NULL"} {
        fail "eco: cell eco_slew_${tag}_$count exists already"
      }
      $inst setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      foreach point $members {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$inst findITerm X] connect $new_net
      # a net that needed diodes gets one again at each new buffer's input
      if {$diodes} {
        set cell [odb::dbInst_create $block $diode eco_slew_diode_${tag}_$count]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm DIODE] connect $net
      }
      incr count
    }
    puts "eco: routed slew on $name, [llength $points] loads, [llength $kept] new buffers[expr {$diodes ? " with diodes" : ""}][expr {$near ? ", a buffer beside its driver" : ""}]"
  }
  puts "eco: $count buffers for routed slew on [llength $slew_nets] nets"
}

# buffers beside drivers
set buffered_nets [lsort -unique -index 0 [concat $capacitance_nets $near_nets]]
set near_names [dict create]
foreach entry $near_nets {
  dict set near_names [lindex $entry 0] 1
}
if {[llength $buffered_nets]} {
  set side_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set count 0
  foreach entry $buffered_nets {
    lassign $entry name net driver
    set inst [odb::dbInst_create $block $side_buffer eco_cap_${tag}_$count]
    set new_net [odb::dbNet_create $block eco_cap_net_${tag}_$count]
    if {$inst eq "NULL" || $new_net eq "NULL"} {
      fail "eco: cell eco_cap_${tag}_$count exists already"
    }
    incr count
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $new_net
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $new_net
      incr loads
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    lassign [$driver getAvgXY] ok x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set reason [expr {[dict exists $near_names $name] ? "routed slew near its driver" : "routed capacitance"}]
    puts "eco: $reason on $name, $loads loads behind eco_cap_${tag}_[expr {$count - 1}]"
  }
  puts "eco: $count buffers beside drivers, for routed capacitance or for routed slew near the driver"
}

# budget buffers
# Walking back from the pin through buffers, each buffer whose output slew
# at ss passes 0.15 ns becomes a buf_16, and the pin's arrival must then have
# gained what it needs.
set budget_corner [lsearch -inline -glob $::corners ss_*]
set budget_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
proc budget_arrival {pin corner} {
  set ends [find_timing_paths -through $pin -path_delay max -corner $corner]
  if {![llength $ends]} {
    fail "eco: budget: no path through [get_full_name $pin]"
  }
  # seconds to ns
  return [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
}
foreach entry $budget_pins {
  lassign $entry name need
  set pin [get_pins $name]
  set before_arrival [budget_arrival $pin $budget_corner]
  set path [[lindex [find_timing_paths -through $pin -path_delay max -corner $budget_corner] 0] path]
  set sized {}
  foreach path_pin [lrange [$path pins] 1 end] {
    if {[get_property $path_pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $path_pin]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__buf_(\d+)$} $master -> drive]} {
      break
    }
    if {$drive < 16 && ![$inst isDoNotTouch] && [get_property $path_pin slew_max] > 0.15} {
      $inst swapMaster $budget_buffer
      lappend sized "[$inst getName] ($master)"
    }
  }
  set gained [expr {$before_arrival - [budget_arrival $pin $budget_corner]}]
  puts [format "eco: budget: %s gained %.3f ns of %.3f ns, %s" $name $gained $need \
    [expr {[llength $sized] ? "sized [join $sized {, }]" : "no buffer to size"}]]
  if {$gained < $need} {
    fail [format "eco: budget: %s gained %.3f ns, %.3f ns needed" $name $gained $need]
  }
}

# repair
# Untouched nets keep their extracted parasitics, and nets that repair
# changes are estimated from placement rather than timed with no wire.
est::set_parasitics_src placement
repair_design
# No buffering or buffer removal, since both need global routes of nets that
# keep their wires (RSZ-0074, and GRT-0703 with an undriven input).
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal
repair_hold $hold_margin

# legalize new and resized cells only
set locked [lock_unchanged $block $placement]
detailed_placement
unlock $locked
check_placement -verbose

# reroute nets whose pins changed or moved
set changed [changed_insts $block $placement]
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net] || [dict exists $slew_names $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set dirty 1
    }
  }
  if {$dirty} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
puts "eco: [dict size $changed] instances new, resized or moved, [llength $touched] nets to route again"
global_route -end_incremental -allow_congestion -verbose

# antennas on the touched nets' global routes
# repair_antennas leaves wires drawn from global routes on unrouted nets, so
# those are cleared again. Routed nets that gain a diode keep their wires.
set placement [placement_state $block]
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set locked [lock_unchanged $block $placement]
repair_antennas $diode_cell -iterations 3 -ratio_margin 30 -allow_congestion
unlock $locked
foreach name $unrouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# detailed route, then pin diodes for what remains, buffers (flow/common.tcl)
# for what the diodes left, and diodes again for the buffers' nets
for {set round 1} {1} {incr round} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  route_detailed $block $round
  set antennas [check_antennas -report_file $reports/eco_${tag}_antenna.rpt]
  puts "eco: round $round, $antennas antenna violations, $antennas_before before the edits"
  if {$antennas <= $antennas_before} {
    break
  }
  if {$round == 4} {
    fail "$antennas antenna violations against $antennas_before before the edits, see $reports/eco_${tag}_antenna.rpt"
  }
  remove_fillers
  global_route -start_incremental -allow_congestion
  if {$round == 2} {
    add_pin_buffers $block [violating_pins $reports/eco_${tag}_antenna.rpt] ANTENNA_BUFFER_ECO_${tag}
  } else {
    add_pin_diodes $block [violating_pins $reports/eco_${tag}_antenna.rpt] $round
  }
  global_route -end_incremental -allow_congestion -verbose
}

# edits against the database as read
# Diodes are counted rather than named, since closing the number gaps reuses
# the names of removed ones.
set edits [dict create buffers 0 other 0 resized 0 other_removed 0 diodes_removed $diodes_removed diodes 0]
set present [dict create]
set diodes 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  if {$master eq $diode_cell} {
    incr diodes
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $initial $name]} {
    if {[regexp {__(clk)?(buf|dly)} $master]} {
      dict incr edits buffers
    } else {
      dict incr edits other
    }
  } elseif {[lindex [dict get $initial $name] 0] ne $master} {
    dict incr edits resized
  }
}
dict for {name state} $initial {
  if {[lindex $state 0] eq $diode_cell} {
    incr diodes -1
  } elseif {![dict exists $present $name]} {
    dict incr edits other_removed
  }
}
dict set edits diodes [expr {$diodes + $diodes_removed}]
set lines {}
dict for {key value} [dict merge [dict create slew_nets_cut [llength $slew_nets] capacitance_nets [llength $capacitance_nets] antenna_rounds $round] $edits] {
  lappend lines [format "%-22s %6d" $key $value]
}
set channel [open $reports/eco_${tag}_edits.txt w]
puts $channel [join $lines \n]
close $channel
puts "eco: edits\n[join $lines \n]"

# checks
global_connect
check_supply_pins $block
check_macros $block
write_db $result
write_def [require_env DEF]
write_verilog [require_env VERILOG]

# timing on the routed edits
# Extraction reorders the wires, which the router cannot read back
# (DRT-1010), so it runs after the database is written.
foreach corner $::corners {
  set spef [file dirname $result]/spef/eco_${tag}_$corner.spef
  file mkdir [file dirname $spef]
  extract_parasitics -ext_model_file [extraction_rules $corner]
  write_spef $spef
  read_spef -corner $corner $spef
}
set after [timing_figures]
write_figures $after $reports/eco_${tag}_after.txt
last_round_check $after
