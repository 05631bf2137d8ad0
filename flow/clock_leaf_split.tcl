# Leaf split of the top's clock tree, sourced by the tree step's post hook
# ahead of branch balancing.
#
# The tree builder leaves leaf nets of up to 30 flip-flops spread over 840 um
# (the FIFO entries of the stamp merger span the whole merger band), and
# their clock pins reached 272.8 ps of slew at tt after routing against the
# specification's 150 ps. Every net that drives register or macro clock pins
# gets one more level: its clock sinks are cut into clusters of at most
# LEAF_SINKS pins within LEAF_SPAN_UM (width plus height), by halving the
# larger side at the median, and each cluster gets a clock buffer at its
# centre. Every register and macro clock pin of the top gets the same extra
# level, so the depth of the tree stays even and the balancing that follows
# sees the same groups.

set leaf_block [ord::get_db_block]
set leaf_dbu [$leaf_block getDbUnitsPerMicron]
set leaf_max_sinks [env_value LEAF_SINKS 10]
set leaf_max_span [expr {[env_value LEAF_SPAN_UM 120] * $leaf_dbu}]

# clock sinks: the timer's register clock pins, the RAMs' and the front
# end's among them, but not the partitions', which the balancing times with
# their own insertion
set leaf_sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    fail "clock leaf split: no database pin for [get_full_name $pin]"
  }
  if {[[[$iterm getInst] getMaster] getName] ne "tdc_quadrant"} {
    lappend leaf_sinks $iterm
  }
}

set leaf_kinds [dict create]
foreach iterm $leaf_sinks {
  dict incr leaf_kinds [[[$iterm getInst] getMaster] getName]
}
puts "clock leaf split: sinks by cell: $leaf_kinds"

proc leaf_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc leaf_master {count} {
  # clkbuf_4 left 4 pins over 150 um at 0.183 ns (slow corner, estimated)
  set name [expr {$count <= 2 ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_8"}]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "clock leaf split: no cell $name"
  }
  return $master
}

# nets first, then edits, so that no new net is split again; the nets are
# found from their sinks, since the tree builder's nets are not all marked
# as clock nets
set leaf_points [dict create]
# by pin name, so that points on equal coordinates always come in the same
# order (database handles are memory addresses)
set leaf_named {}
foreach iterm $leaf_sinks {
  lappend leaf_named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
}
foreach pair [lsort -unique -index 0 $leaf_named] {
  set iterm [lindex $pair 1]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict lappend leaf_points [$net getName] [leaf_point $iterm]
}
set leaf_nets {}
foreach name [lsort [dict keys $leaf_points]] {
  set net [$leaf_block findNet $name]
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {!$driven} {
    fail "clock leaf split: clock net $name has no driving cell"
  }
  lappend leaf_nets [list $net [dict get $leaf_points $name]]
}

set leaf_count 0
set leaf_pins 0
foreach entry $leaf_nets {
  lassign $entry net points
  foreach cluster [median_clusters $points $leaf_max_sinks $leaf_max_span] {
    lassign [point_centroid $cluster] x y
    # cell and net named apart, since a parasitics file reads NET:N as a
    # pin of an instance of the same name
    set inst [odb::dbInst_create $leaf_block [leaf_master [llength $cluster]] clk_leaf_$leaf_count]
    set leaf_net [odb::dbNet_create $leaf_block clknet_leafsplit_$leaf_count]
    $leaf_net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $leaf_net
      incr leaf_pins
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $leaf_net
    incr leaf_count
  }
}
puts [format "clock leaf split: %d nets, %d clock pins behind %d leaf buffers (at most %d pins within %.0f um)" \
  [llength $leaf_nets] $leaf_pins $leaf_count $leaf_max_sinks [expr {$leaf_max_span / $leaf_dbu}]]
if {$leaf_count == 0} {
  fail "clock leaf split: no clock sink found"
}
estimate_parasitics -placement
