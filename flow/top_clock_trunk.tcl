# Clock trunk of the top. The clock enters on the west edge and runs along
# the channel between the RAM row and the partitions. At each pitch a station
# buffer feeds three branches: up the RAM channel to the RAM, the capture band
# and the front end, straight down into the partition's clock pin, and down
# the partition channel to the merger band. The tree builder then buffers only
# the branch nets and the nets behind clock gates, so the trunk stays as drawn.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]

proc trunk_master {name} {
  set master [$::db findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    fail "clock trunk: no cell $name"
  }
  return $master
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list $inst [[$inst getBBox] xMin]]
    }
  }
  set sorted {}
  foreach pair [lsort -integer -index 1 $found] {
    lappend sorted [lindex $pair 0]
  }
  return $sorted
}

set quadrants [macros_of tdc_quadrant]
set rams [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $quadrants] != 4 || [llength $rams] != 4} {
  fail "clock trunk: [llength $quadrants] partitions and [llength $rams] RAMs"
}

# geometry
set quadrant_top [[[lindex $quadrants 0] getBBox] yMax]
set ram_bottom [[[lindex $rams 0] getBBox] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {(($quadrant_top + $ram_bottom) / 2 / $row_height) * $row_height}]
set pitch [expr {[[[lindex $rams 1] getBBox] xMin] - [[[lindex $rams 0] getBBox] xMin]}]
set ram_channel [expr {$pitch - [[[lindex $rams 0] getBBox] getDX]}]
set first_pitch [expr {[[[lindex $rams 0] getBBox] xMin] - $ram_channel}]

# branch of a sink: partition pins by instance, others by pitch and by side of the trunk
proc pitch_index {x} {
  set index [expr {int(floor(double($x - $::first_pitch) / $::pitch))}]
  return [expr {max(0, min(3, $index))}]
}

# Clock gates. A gate whose registers lie in more than one pitch carries its
# gated tree across the die: on the third layout the capture gate's tree ran
# from edge to edge over the capture band and the RAM channels, and its
# upper nets, drawn around the front end, broke the slew limit; each FIFO
# entry's gate drove the whole merger band. Such a gate keeps the registers
# of its own pitch and gets a copy, on the same enable and test enable, for
# each further pitch, placed at the register nearest to the middle of that
# pitch's registers. A copy is a sink of the clock like the gate, so the
# trunk below hands it to its pitch's branch.
proc clone_gates_by_pitch {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend gates [list [$inst getName] $inst]
    }
  }
  set copies 0
  foreach pair [lsort -index 0 $gates] {
    set inst [lindex $pair 1]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set by_pitch [dict create]
    set named {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    foreach entry [lsort -index 0 $named] {
      set iterm [lindex $entry 1]
      set box [$iterm getBBox]
      dict lappend by_pitch [pitch_index [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[dict size $by_pitch] < 2} {
      continue
    }
    set box [$inst getBBox]
    set own [pitch_index [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {![dict exists $by_pitch $own]} {
      fail "clock gates: [$inst getName] has no register in its own pitch $own"
    }
    foreach pitch [lsort -integer [dict keys $by_pitch]] {
      if {$pitch == $own} {
        continue
      }
      set points [dict get $by_pitch $pitch]
      set copy [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_pitch$pitch]
      set net [odb::dbNet_create $::block [$gated getName]_pitch$pitch]
      if {$copy eq "NULL" || $net eq "NULL"} {
        fail "clock gates: a copy of [$inst getName] for pitch $pitch exists already"
      }
      $net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      lassign [point_centroid $points] sx sy
      set nearest ""
      set best 0
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest [lindex $point 2]
          set best $distance
        }
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$copy findITerm GCLK] connect $net
      $copy setLocation {*}[[$nearest getInst] getLocation]
      $copy setPlacementStatus PLACED
      incr copies
      puts [format "clock gates: %s, %d registers of pitch %d behind a copy" [$inst getName] [llength $points] $pitch]
    }
  }
  puts "clock gates: $copies copies"
}
clone_gates_by_pitch

set clock_net [[$block findBTerm clk] getNet]
foreach index {0 1 2 3} {
  set branch_sinks(up_$index) {}
  set branch_sinks(down_$index) {}
  set branch_sinks(quadrant_$index) {}
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set position [lsearch -exact $quadrants $inst]
  if {$position >= 0} {
    lappend branch_sinks(quadrant_$position) $iterm
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y > $trunk_y ? "up" : "down"}]
  lappend branch_sinks(${side}_[pitch_index $x]) $iterm
}

# buffers of the trunk, placed by hand and fixed once legal; their nets are
# named apart from them, since a parasitics file reads NET:N as a pin of an
# instance of the same name
set trunk_cells {}
proc trunk_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [trunk_master $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

foreach name [array names branch_sinks] {
  foreach iterm $branch_sinks($name) {
    $iterm disconnect
  }
}

# repeated trunk
# One clkbuf_16 on the whole 1.7 mm trunk read 0.60 ns of slew at ss, too
# close to the 0.75 ns limit for a net that the router may lengthen. The
# root drives two buffers at the middle, each of which drives a buffer
# between the two stations of its half, so no trunk net is longer than
# about 0.9 mm and the four stations sit at equal distances.
set station_xs {}
foreach index {0 1 2 3} {
  lappend station_xs [expr {$first_pitch + $index * $pitch + $ram_channel / 2}]
}
set middle_x [expr {([lindex $station_xs 1] + [lindex $station_xs 2]) / 2}]
set trunk [trunk_net clknet_trunk]
trunk_buffer clk_trunk_root clkbuf_16 [expr {[$core xMin] + 4 * $dbu}] $trunk_y $clock_net $trunk
set half_width [[trunk_master clkbuf_16] getWidth]
foreach {side first offset} [list west 0 -$half_width east 2 0] {
  set half [trunk_net clknet_trunk_half_$side]
  trunk_buffer clk_trunk_half_$side clkbuf_16 [expr {$middle_x + $offset}] $trunk_y $trunk $half
  set quarter_x [expr {([lindex $station_xs $first] + [lindex $station_xs [expr {$first + 1}]]) / 2}]
  set quarter [trunk_net clknet_trunk_$side]
  trunk_buffer clk_trunk_$side clkbuf_16 $quarter_x $trunk_y $half $quarter
  set station_input($first) $quarter
  set station_input([expr {$first + 1}]) $quarter
}

set branch_nets {}
foreach index {0 1 2 3} {
  set quadrant [lindex $quadrants $index]
  set station_x [lindex $station_xs $index]
  set station [trunk_net clknet_station_$index]
  trunk_buffer clk_station_$index clkbuf_16 $station_x $trunk_y $station_input($index) $station

  # up the RAM channel
  if {[llength $branch_sinks(up_$index)]} {
    set net [trunk_net clknet_up_$index]
    trunk_buffer clk_up_$index clkbuf_16 $station_x [expr {$trunk_y + 2 * $row_height}] $station $net
    foreach iterm $branch_sinks(up_$index) {
      $iterm connect $net
    }
    lappend branch_nets $net
  }

  # the partition's own pin
  set pin [lindex $branch_sinks(quadrant_$index) 0]
  set net [trunk_net clknet_quadrant_$index]
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  trunk_buffer clk_quadrant_$index clkbuf_8 $pin_x [expr {$trunk_y - 2 * $row_height}] $station $net
  $pin connect $net

  # down the partition channel west of the partition
  if {[llength $branch_sinks(down_$index)]} {
    set west_edge [expr {$index == 0 ? [$core xMin] : [[[lindex $quadrants [expr {$index - 1}]] getBBox] xMax]}]
    set channel_x [expr {($west_edge + [[$quadrant getBBox] xMin]) / 2}]
    set net [trunk_net clknet_down_$index]
    trunk_buffer clk_down_$index clkbuf_16 [expr {max($channel_x, [$core xMin] + 4 * $dbu)}] $trunk_y $station $net
    foreach iterm $branch_sinks(down_$index) {
      $iterm connect $net
    }
    lappend branch_nets $net
  }
  puts [format "clock trunk: pitch %d, %d sinks up, %d down, partition pin %s" $index \
    [llength $branch_sinks(up_$index)] [llength $branch_sinks(down_$index)] [[$pin getInst] getName]]
}

# legal places for the trunk, then fixed
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# nets behind clock gates get trees of their own
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets $net
    }
  }
}
set names {}
foreach net [concat $branch_nets $gated_nets] {
  lappend names [$net getName]
}
puts "clock trunk: [llength $branch_nets] branch nets and [llength $gated_nets] gated nets for the tree builder"
set cts_args [list -clk_nets [join $names " "]]
