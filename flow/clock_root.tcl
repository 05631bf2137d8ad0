source [file join [file dirname [info script]] clock_gate_split.tcl]

# A root buffer beside the clock pin drives the wire to the middle of the
# partition, which the pin's own driver (a buf_2 at the partition's sign-off)
# would take most of a nanosecond to charge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port [$block findBTerm clk]
set clock_net [$port getNet]
set box [$port getBBox]
set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
set y [expr {max([$core yMin], min([$core yMax] - 2720, [$box yMin]))}]

set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_root]
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
$root setLocation [expr {int($x)}] [expr {int($y)}]
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
puts "clock root: clk_root at ([expr {[[$root getBBox] xMin] / 1000.0}], [expr {[[$root getBBox] yMin] / 1000.0}])"

# Region trunk. The root feeds a clock buffer at the middle of each quarter
# of the core, each of those one at the middle of each quarter of its own
# quarter, and so on for three levels. A buffer of the last
# level feeds the gates of its region and leaf buffers for its free
# registers, in clusters of the gates' size. Gated and free registers then
# sit equally deep, every stage drives a short net, and the tree builder is
# not used.
set trunk_cells {}
proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  set net [odb::dbNet_create $::block clknet_[string range $name 4 end]]
  $net setSigType CLOCK
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lappend ::trunk_cells $inst
  return $net
}

set levels 3
set cells [expr {1 << $levels}]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]

# sinks of the root by region of the last level
set named {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
  }
}
foreach entry [lsort -index 0 $named] {
  set iterm [lindex $entry 1]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {max(0, min($cells - 1, int($cells * double($x - [$core xMin]) / $width)))}]
  set row [expr {max(0, min($cells - 1, int($cells * double($y - [$core yMin]) / $height)))}]
  lappend sinks($column,$row) [list $x $y $iterm]
}

# a buffer for each region of each level that holds sinks, from the root down
proc region_net {level column row} {
  global core width height root_net levels
  if {$level == 0} {
    return $root_net
  }
  set key $level,$column,$row
  if {![info exists ::region_nets($key)]} {
    set input [region_net [expr {$level - 1}] [expr {$column / 2}] [expr {$row / 2}]]
    set span [expr {1 << $level}]
    set x [expr {[$core xMin] + (2 * $column + 1) * $width / (2 * $span)}]
    set y [expr {[$core yMin] + (2 * $row + 1) * $height / (2 * $span)}]
    set ::region_nets($key) [trunk_buffer clk_region_${level}_${column}_$row clkbuf_16 $x $y $input]
  }
  return $::region_nets($key)
}

set free_buffers 0
foreach key [lsort -dictionary [array names sinks]] {
  lassign [split $key ,] column row
  set net [region_net $levels $column $row]
  set free {}
  foreach point $sinks($key) {
    set iterm [lindex $point 2]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $net
    } else {
      lappend free $point
    }
  }
  if {[llength $free] == 0} {
    continue
  }
  set index 0
  foreach cluster [median_clusters $free $split_max_sinks $split_max_span] {
    lassign [point_centroid $cluster] free_x free_y
    set free_net [trunk_buffer clk_free_${column}_${row}_$index [env_value FREE_BUFFER clkbuf_8] $free_x $free_y $net]
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $free_net
    }
    incr index
    incr free_buffers
  }
}
puts "clock trunk: [llength $trunk_cells] buffers, $free_buffers of them for free registers"
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

set tree_builder 0
