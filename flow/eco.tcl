source [file dirname [info script]]/common.tcl
set_thread_count 4

set reports [require_env REPORTS]
file mkdir $reports
set result [require_env RESULT]
# reports and parasitics of this round carry the result's name
set tag [file rootname [file tail $result]]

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

# Every instance with its master, origin and orientation, and every signal
# net with its pins, to tell afterwards what the edits changed.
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

proc connection_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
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

# Cells that the edits left alone are locked, so that legalization moves
# only new and resized ones.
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

proc unrouted_nets {block} {
  set names [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      dict set names [$net getName] 1
    }
  }
  return $names
}

# The wires of a net whose pins changed or moved are removed, and the net
# is routed again from its updated guides. Nets given as unrouted lose any
# wires as well.
proc destroy_touched_wires {block placement connections {unrouted {}}} {
  set changed [changed_insts $block $placement]
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set dirty [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins || [dict exists $unrouted $name]}]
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
  return $touched
}

proc legalize {block placement} {
  set locked [lock_unchanged $block $placement]
  detailed_placement
  unlock $locked
  check_placement -verbose
}

# DRT-1231 (a pin without access point) can stop the router on a net that
# the edits did not touch. That net's wires are removed and the route is
# run again.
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

# A flip-flop on a branch net of the clock tree, beside the buffers of the
# next level, sees that long net's slew and is clocked a buffer earlier than
# its neighbours. Such flip-flops are moved behind a buffer of the leaf
# size at their centroid. Clock gates and macro clock pins stay where the
# tree put them.
proc mixed_clock_nets {block} {
  set mixed [dict create]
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
  return $mixed
}

proc split_mixed_clock_nets {block mixed} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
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
    set buffer [odb::dbInst_create $block $master eco_clock_split_$index]
    set split [odb::dbNet_create $block eco_clock_split_net_$index]
    $split setSigType CLOCK
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $split
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split
    $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    $buffer setPlacementStatus PLACED
    puts "eco: clock net $name, [llength $flops] flip-flops moved behind eco_clock_split_$index at [$buffer getLocation]"
    incr index
  }
}

# Routed slew. A net that the router drew around the front end or through
# crowded channels can extract at twice the capacitance of its placement
# estimate, which repair_design judges by, so it leaves it. Each net with a
# load over the threshold (the slow corner's extracted slew) is cut by
# where its loads lie, in groups of at most 16 within 200 um
# (median_clusters): a clock net gets a copy of its driver, on the same
# input, at each further group, so that the tree keeps its depth; a data
# net gets a buffer halfway between its driver and each group that is more
# than 100 um away.
# A clock net is cut only over its limit, since its new drivers move the
# latency of every sink behind them: on the sixth top layout the trunk at
# 0.706 ns got three, and setup fell to -0.914 ns on the clock gates.
# Clock nets are told by their signal type, not by the driver's cell. Hold
# repair and placement put clkbuf cells on data nets, and in the build at
# commit 08d1c43 hold10746 (clkbuf_4) drove RAM input din0[5] at 0.875 ns
# through all three rounds, cut as a clock net whose only group stayed with
# its driver.
proc routed_slew_nets {block threshold clock_threshold} {
  set found {}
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
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq $::tie_cell} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      fail "routed slew: the timer has no net [$net getName]"
    }
    set limit [expr {[$net getSigType] eq "CLOCK" ? $clock_threshold : $threshold}]
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      if {[get_property $pin slew_max] > $limit} {
        lappend found [list [$net getName] $net $driver]
        break
      }
    }
  }
  return [lsort -index 0 $found]
}

# Routed capacitance. A driver over its capacitance limit on the extracted
# wires (the third layout's RAM output at 28.31 fF against 27.56 fF) gets a
# buffer beside its pin that takes all its loads, so that it drives only
# that buffer's input, and so does the driver of a routed-slew net whose
# loads all lie near it. The drivers come from the timer's own report, and a
# line of it that is not read stops the round.
proc routed_capacitance_nets {block} {
  set text ""
  tee -variable text {report_check_types -max_capacitance -violators}
  set found {}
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
    lappend found [list [[$iterm getNet] getName] [$iterm getNet] $iterm]
  }
  return [lsort -unique -index 0 $found]
}

proc repair_routed_capacitance {block nets near_names} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set count 0
  foreach entry $nets {
    lassign $entry name net driver
    # names carry the round, since a second round starts from the first's
    set inst [odb::dbInst_create $block $master eco_cap_${::tag}_$count]
    set new_net [odb::dbNet_create $block eco_cap_net_${::tag}_$count]
    if {$inst eq "NULL" || $new_net eq "NULL"} {
      fail "eco: cell eco_cap_${::tag}_$count exists already"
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
    puts "eco: $reason on $name, $loads loads behind eco_cap_${::tag}_[expr {$count - 1}]"
  }
  puts "eco: $count buffers beside drivers, for routed capacitance or for routed slew near the driver"
}

# The antenna diodes of a net that the routed-slew step cuts were placed for
# its old route and stay on the driver's side of the new buffers, where the
# fourth layout's net9066 kept 1.322 ns of slew from two of them. They are
# removed before the cut, and the antenna repair after the route places what
# the new wires need.
proc remove_slew_diodes {block nets} {
  set count 0
  foreach entry $nets {
    set net [lindex $entry 1]
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::diode_cell} {
        lappend diodes $inst
      }
    }
    foreach inst $diodes {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "eco: $count antenna diodes removed from [llength $nets] routed-slew nets"
  close_diode_name_gaps $block
}

# repair_antennas names its diodes ANTENNA_<n> from the first free n
# upwards and fails on the next taken name (a segmentation fault in
# setDiodeLoc on the fifth top layout, after 42 diodes were removed). The
# highest-numbered diodes therefore take the names of the removed ones, so
# that the numbers run without a gap.
proc close_diode_name_gaps {block} {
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

proc repair_routed_slew {block nets} {
  set count 0
  set near_nets {}
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  foreach entry $nets {
    lassign $entry name net driver
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set points {}
    set named {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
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
    foreach group [median_clusters $points 16 [expr {200 * $::eco_dbu}]] {
      lassign [point_centroid $group] x y
      lappend groups [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $group]
    }
    set groups [lsort -integer -index 0 $groups]
    set near 0
    if {$clock} {
      # the nearest group stays with the driver
      set groups [lrange $groups 1 end]
      set inputs {}
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
    } else {
      set kept {}
      foreach group $groups {
        if {[lindex $group 0] > 100 * $::eco_dbu} {
          lappend kept $group
        }
      }
      set groups $kept
      # with every load near the driver, the driver itself is too weak for
      # its wire: the sixth top layout kept an o31ai_4 at 0.78 ns through
      # three rounds, since repair_design times such a net on estimates
      if {[llength $groups] == 0} {
        lappend near_nets $entry
        set near 1
      }
    }
    foreach group $groups {
      lassign $group distance x y members
      # names carry the round, since a second round starts from the first's
      set inst [odb::dbInst_create $block [expr {$clock ? $master : $buffer}] eco_slew_${::tag}_$count]
      set new_net [odb::dbNet_create $block eco_slew_net_${::tag}_$count]
      if {$inst eq "NULL" || $new_net eq "NULL"} {
        fail "eco: cell eco_slew_${::tag}_$count exists already"
      }
      incr count
      if {$clock} {
        $new_net setSigType CLOCK
        $inst setLocation $x $y
        # a copy of a clock gate takes its enable as well as its clock
        foreach {pin input} $inputs {
          [$inst findITerm $pin] connect $input
        }
      } else {
        $inst setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
        [$inst findITerm A] connect $net
      }
      $inst setPlacementStatus PLACED
      foreach point $members {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$inst findITerm X] connect $new_net
    }
    puts "eco: routed slew on $name ([expr {$clock ? "clock" : "data"}]), [llength $points] loads, [llength $groups] new drivers[expr {$near ? ", a buffer beside its driver" : ""}]"
  }
  puts "eco: $count cells for routed slew on [llength $nets] nets"
  return $near_nets
}

# The extraction uses the rules that sign-off extracts with, so a pin over
# its slew or capacitance limit after the last round fails the step rather
# than sign-off's electrical check.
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
}

# Cells that break the kit's npc.2 spacing (0.27 um) where they abut: an
# and2_0 with an a32oi_1 on its left, both unflipped, on the 53.6% partition
# placement. An and2_1 has the same outline and passed beside an a32oi_1 in
# release 1.1, so each such and2_0 becomes an and2_1 and its nets are routed
# again.
proc npc_pairs {block} {
  set edges [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__a32oi_1" && [$inst getOrient] eq "R0"} {
      dict set edges "[[$inst getBBox] yMin] [[$inst getBBox] xMax]" 1
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0" && [$inst getOrient] eq "R0" &&
        [dict exists $edges "[[$inst getBBox] yMin] [[$inst getBBox] xMin]"]} {
      lappend found $inst
    }
  }
  return $found
}

# session
read_db [require_env SOURCE]
set block [ord::get_db_block]
read_libraries $::corners
set_wire_parasitics
foreach corner $::corners {
  read_spef -corner $corner [require_env SPEF_$corner]
}
set ::clock_tree_built 1
read_constraints [require_env SDC]
free_scan_enable
set_propagated_clock [all_clocks]
set_flow_dont_use

set before [timing_figures]
write_figures $before $reports/eco_${tag}_before.txt
set counts [dict get $before count]
set violations [expr {[dict get $counts setup] + [dict get $counts hold] + [dict get $counts slew] + [dict get $counts capacitance]}]
set split_clock [expr {[info exists ::env(SPLIT_CLOCK_NETS)] && $::env(SPLIT_CLOCK_NETS)}]
set mixed [expr {$split_clock ? [mixed_clock_nets $block] : [dict create]}]
puts "eco: [dict size $mixed] clock nets drive both tree buffers and flip-flops"
set eco_dbu [$block getDbUnitsPerMicron]
set slew_nets {}
set capacitance_nets {}
if {[info exists ::env(ROUTED_SLEW_NS)]} {
  set slew_nets [routed_slew_nets $block $::env(ROUTED_SLEW_NS) [require_env ROUTED_SLEW_CLOCK_NS]]
  set capacitance_nets [routed_capacitance_nets $block]
}
puts "eco: [llength $slew_nets] nets with a load over the routed slew threshold, [llength $capacitance_nets] drivers over their capacitance limit"
set npc_cells [npc_pairs $block]
puts "eco: [llength $npc_cells] and2_0 cells abut an a32oi_1 (npc.2)"

if {$violations == 0 && [dict size $mixed] == 0 && [llength $slew_nets] == 0 && [llength $npc_cells] == 0} {
  puts "eco: no setup, hold, slew or capacitance violation, no clock net to split and no net over the routed slew threshold, so the database is written unchanged"
  # file copy keeps the source's date, cut to the second, which make would
  # take as older than the source; the copies are dated now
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
set_placement_padding -masters $::tie_cell -left 1 -right 1
set antennas_before [check_antennas]

# edits
remove_fillers
# The diodes go before the snapshots, since a renamed diode would count as
# a moved cell, and the routed-slew nets are routed again in any case.
if {[llength $slew_nets]} {
  remove_slew_diodes $block $slew_nets
}
set placement [placement_state $block]
set connections [connection_state $block]
set slew_names [dict create]
foreach entry $slew_nets {
  dict set slew_names [lindex $entry 0] 1
}
# Global routes only guide the nets that are routed again, since every other
# net keeps its wires, so congestion is allowed in them.
# The router sets up again here, on routed nets, and takes the report name
# only then; the top's rule caps the congestion of this route (flow/eco.mk).
global_route -start_incremental -allow_congestion -congestion_report_file $reports/eco_${tag}_congestion.rpt
split_mixed_clock_nets $block $mixed
foreach inst $npc_cells {
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
}
set near_nets {}
if {[llength $slew_nets]} {
  set near_nets [repair_routed_slew $block $slew_nets]
}
set buffered_nets [lsort -unique -index 0 [concat $capacitance_nets $near_nets]]
set near_names [dict create]
foreach entry $near_nets {
  dict set near_names [lindex $entry 0] 1
}
if {[llength $buffered_nets]} {
  repair_routed_capacitance $block $buffered_nets $near_names
}
# Untouched nets keep their extracted parasitics. Without a source, nets that
# repair_design changes would be timed with no wire at all, so they are
# estimated from placement. No fanout limit is set, since sign-off judges
# none and every split net has to be routed again.
est::set_parasitics_src placement
repair_design
# Changed nets are timed on global-route estimates until they are routed, so
# both margins allow 50 ps for the spread against extraction by default.
# ECO_SETUP_MARGIN sets a wider setup margin: on the fourth top layout a
# fix judged at +0.073 ns came out at -0.019 ns once routed.
set setup_margin [env_value ECO_SETUP_MARGIN 0.05]
# Setup repair inserts no buffers: rebuffering builds its trees from global
# routes, which the incremental routing holds only for the nets that it
# routes again, and on the fifth top layout's second round it stopped with
# RSZ-0074 on a clock-gate enable that kept its wires. Nor does it remove
# buffers: removing one joins the global routes of its two nets at its pins,
# the router holds no route for a net that keeps its wires, and where A and X
# lie in different gcells it stops with GRT-0703 (no routing segment at the
# pin's position) and leaves the buffer's input undriven (wire9623 in the
# release build of the sixth top layout). Sizing, pin swaps and cloning stay.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal
# ECO_HOLD_MARGIN sets a wider hold margin: the top's worst hold at ff, on a
# path between two FIFO entries, came out at +0.059 ns with 0.05, 1 ps under
# release 1.0's +0.060 ns.
repair_hold [env_value ECO_HOLD_MARGIN 0.05]
legalize $block $placement
destroy_touched_wires $block $placement $connections $slew_names
global_route -end_incremental -allow_congestion

# antennas, fill and detailed route
# Decap and fill go in before each route, so that the router sees them, and
# come out again when diodes need sites.
for {set round 1} {1} {incr round} {
  set placement [placement_state $block]
  set connections [connection_state $block]
  # the antenna repair draws wires from global routes on nets that have none
  # and leaves them behind, unconnected, so those nets are cleared again
  set unrouted [unrouted_nets $block]
  set locked [lock_unchanged $block $placement]
  repair_antennas $::diode_cell -iterations 1 -ratio_margin 30 -diode_only -allow_congestion
  unlock $locked
  destroy_touched_wires $block $placement $connections $unrouted
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  route_detailed $block $round
  set antennas [check_antennas -report_file $reports/eco_${tag}_antenna.rpt]
  puts "eco: round $round, $antennas antenna violations, $antennas_before before the edits"
  if {$antennas <= $antennas_before} {
    break
  }
  if {$round == 3} {
    fail "$antennas antenna violations against $antennas_before before the edits, see $reports/eco_${tag}_antenna.rpt"
  }
  remove_fillers
}

# checks
global_connect
check_supply_pins $block
check_macros $block
write_db $result
write_def [require_env DEF]
write_verilog [require_env VERILOG]

# timing on the routed edits
# Extraction rewrites every wire in its own order, which the router cannot
# read back (DRT-1010), so it runs only once the database is written.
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
