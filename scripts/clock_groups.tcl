source [file join [file dirname [info script]] timed_session.tcl]

# Clock insertion by group at one corner. The tree is walked from the clock
# port through its buffers, inverters and clock gates, so that every sink is
# known as gated or free by the path it hangs on rather than by its name.
set top [[ord::get_db_block] getName]

proc is_repeater {master} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    return 0
  }
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc arrivals {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}

proc sink_group {cell gated} {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    tdc_quadrant { return "partition clock pins" }
    readout_frontend { return "front end clock pin" }
    sky130_sram_* { return "RAM clock pins" }
    sky130_fd_sc_hd__diode_* { return "" }
    sky130_fd_sc_hd__* {
      if {![info exists ::register([get_full_name $cell])]} {
        return "other loads"
      }
      return [expr {$gated ? "gated registers" : "free registers"}]
    }
    default { return "macro $master" }
  }
}

# walk the tree: each net carries the number of repeaters above it and
# whether a clock gate lies above it, and antenna diodes are passed over
set frontier {}
foreach source [get_property [lindex [all_clocks] 0] sources] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
  lappend frontier [list [get_nets [[$bterm getNet] getName]] 0 0 0]
}
array set visited {}
set repeaters {}
set gates {}
set sinks {}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net levels gated balance
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match *dlclkp* $master]} {
        lappend gates [list $name $master $pin $levels $balance]
        set below 1
      } elseif {[is_repeater $master]} {
        lappend repeaters [list $name $master $levels]
        set below $gated
      } else {
        set group [sink_group $cell $gated]
        if {$group ne ""} {
          lappend sinks [list $group [get_full_name $pin] {*}[arrivals $pin] $levels $balance]
        }
        continue
      }
      if {[info exists visited($name)]} {
        continue
      }
      set visited($name) 1
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set outnet [get_nets -quiet -of_objects $out]
        if {$outnet ne ""} {
          lappend next [list $outnet [expr {$levels + 1}] $below [expr {$balance + [string match clk_balance_* $name]}]]
        }
      }
    }
  }
  set frontier $next
}
if {[llength $sinks] == 0} {
  fail "clock groups: the clock reaches no sink"
}

# trunk buffers by their families, at their outputs
set trunk_rows {}
foreach family {clk_trunk_root clk_station_* clk_up_* clk_down_* clk_quadrant_* clk_root} {
  set early {}
  set late {}
  foreach cell [get_cells -quiet $family] {
    lassign [arrivals [get_pins -of_objects $cell -filter "direction == output"]] low high
    lappend early $low
    lappend late $high
  }
  if {[llength $late]} {
    lappend trunk_rows [list $family [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}

# clock gates' own clock pins
foreach gate $gates {
  lassign $gate name master pin levels balance
  lappend sinks [list "clock gate clock pins" [get_full_name $pin] {*}[arrivals $pin] $levels $balance]
}

set channel [open [require_env REPORT] w]
puts $channel "$top clock insertion at $corner (ns), [require_env SOURCE]"
puts $channel ""
if {[llength $trunk_rows]} {
  puts $channel [format "%-24s %6s %8s %8s" "root and trunk" cells early_min late_max]
  foreach row $trunk_rows {
    puts $channel [format "%-24s %6d %8.3f %8.3f" {*}$row]
  }
  puts $channel ""
}

puts $channel "levels: cells from the clock port, balance: clk_balance_* buffers on the way"
puts $channel [format "%-24s %6s %8s %8s %8s %8s %7s %7s" group pins early_min late_max mean_late spread levels balance]
foreach group {"gated registers" "free registers" "clock gate clock pins" "RAM clock pins" "front end clock pin" "partition clock pins" "other loads"} {
  set early {}
  set late {}
  set levels {}
  set balance {}
  foreach sink $sinks {
    if {[lindex $sink 0] eq $group} {
      lappend early [lindex $sink 2]
      lappend late [lindex $sink 3]
      lappend levels [lindex $sink 4]
      lappend balance [lindex $sink 5]
    }
  }
  if {[llength $late] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts $channel [format "%-24s %6d %8.3f %8.3f %8.3f %8.3f %3d-%-3d %3d-%-3d" $group [llength $late] $low $high $mean \
    [expr {$high - $low}] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
    [tcl::mathfunc::min {*}$balance] [tcl::mathfunc::max {*}$balance]]
}
foreach sink $sinks {
  if {[string match "macro *" [lindex $sink 0]]} {
    puts $channel [format "%-24s %s %.3f %.3f" {*}[lrange $sink 0 3]]
  }
}

# repeaters of the tree by the step that placed them, told by name
puts $channel ""
set families [dict create]
set masters [dict create]
foreach repeater $repeaters {
  lassign $repeater name master
  switch -regexp -- $name {
    {^clk_balance_} { set family "balance (clk_balance_*)" }
    {^clk_leaf_} { set family "leaf split (clk_leaf_*)" }
    {^clk_(trunk_root|station_|up_|down_|quadrant_)|^clk_root$} { set family "trunk and root" }
    default { set family "tree builder and repair" }
  }
  dict incr families $family
  dict incr masters [string map {sky130_fd_sc_hd__ {}} $master]
}
puts $channel [format "%-32s %6d" "clock buffers and inverters" [llength $repeaters]]
dict for {family count} $families {
  puts $channel [format "  %-30s %6d" $family $count]
}
puts $channel [format "%-32s %6d" "clock gates" [llength $gates]]
puts $channel "masters: [join [lmap master [lsort [dict keys $masters]] {format %s*%d $master [dict get $masters $master]}] { }]"
close $channel
puts [exec cat [require_env REPORT]]
