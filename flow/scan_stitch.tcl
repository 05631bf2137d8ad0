# Scan chains are stitched by location after global placement. The flops are
# cut into one slice a chain along the edge that holds the scan ports, and
# each chain runs out along one half of its slice and back along the other,
# so that it starts and ends near its ports. Each chain gets its slice's
# index in the order of its ports along the edge.

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_position {block name axis} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "scan stitching: no port $name"
  }
  set box [$bterm getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sorts {inst key} pairs by key and returns the instances
proc by_key {pairs order} {
  set sorted [lsort -real -index 1 $order $pairs]
  set insts {}
  foreach pair $sorted {
    lappend insts [lindex $pair 0]
  }
  return $insts
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# edge: top (ports along x, chains run down and up) or west (ports along y,
# chains run east and back); chains: the port indices of the own chains
proc stitch_scan_chains {block edge chains report} {
  set along [expr {$edge eq "top" ? "x" : "y"}]
  set across [expr {$edge eq "top" ? "y" : "x"}]
  set tie_net [$block findNet scan_tie_lo]
  if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
  }
  set flops [scan_flops $block]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count == 0 || $chain_count == 0} {
    fail "scan stitching: $count flops for $chain_count chains"
  }

  # slices of equal count along the port edge
  set pairs {}
  foreach inst $flops {
    lappend pairs [list $inst [inst_centre $inst $along]]
  }
  set ordered [by_key $pairs -increasing]

  # chain indices in the order of their ports along the edge
  set port_pairs {}
  foreach index $chains {
    lappend port_pairs [list $index [port_position $block "scan_in\[$index\]" $along]]
  }
  set chain_order [by_key $port_pairs -increasing]

  set channel [open $report w]
  set start 0
  for {set slice 0} {$slice < $chain_count} {incr slice} {
    set end [expr {($count * ($slice + 1)) / $chain_count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    set index [lindex $chain_order $slice]

    # out along the near half, back along the far half
    set half [expr {[llength $members] / 2}]
    set near [lrange $members 0 [expr {$half - 1}]]
    set far [lrange $members $half end]
    set out {}
    foreach inst $near {
      lappend out [list $inst [inst_centre $inst $across]]
    }
    set back {}
    foreach inst $far {
      lappend back [list $inst [inst_centre $inst $across]]
    }
    # away from the edge first: downwards from the top edge, eastwards from the west edge
    if {$edge eq "top"} {
      set chain [concat [by_key $out -decreasing] [by_key $back -increasing]]
    } else {
      set chain [concat [by_key $out -increasing] [by_key $back -decreasing]]
    }

    # scan_out takes the last flop's output net, which must not drive a port
    # already, so a flop that drives one moves from the tail to the head
    for {set moved 0} {$moved < [llength $chain]} {incr moved} {
      set net [[[lindex $chain end] findITerm Q] getNet]
      if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        break
      }
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    # scan_in feeds the first flop, each flop's Q the next one's SCD
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_net_$index"]
      $in_bterm connect $previous
    }
    foreach inst $chain {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [output_net $block $inst Q]
    }

    # scan_out leaves its tie and takes the last Q
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    if {$out_bterm eq "NULL"} {
      fail "scan stitching: no port scan_out\[$index\]"
    }
    # a tied output shares its net with other constants, which must not keep
    # the port's name, or a written netlist would join them to the port again
    set old [$out_bterm getNet]
    $out_bterm disconnect
    if {$old ne "NULL" && [$old getName] eq [$out_bterm getName]} {
      $old rename "scan_const_$index"
    }
    if {[llength [$previous getBTerms]]} {
      fail "scan stitching: chain $index ends on a net that drives a port"
    }
    $out_bterm connect $previous

    puts $channel "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    foreach inst $chain {
      puts $channel "  [$inst getName]"
    }
    puts "scan chain $index: [llength $chain] flops"
  }
  close $channel

  # nothing may stay on the tie
  foreach inst $flops {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [$net getName] eq "scan_tie_lo"} {
      fail "scan stitching: [$inst getName] is left out of the chains"
    }
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan chains: $count flops in $chain_count chains"
}
