# spare group: master, count, tie output on its inputs
set ::spare_group {
  sky130_fd_sc_hd__inv_2   2 HI
  sky130_fd_sc_hd__nand2_1 2 HI
  sky130_fd_sc_hd__nor2_1  2 LO
  sky130_fd_sc_hd__nand4_1 2 HI
  sky130_fd_sc_hd__nor4_1  2 LO
  sky130_fd_sc_hd__a21oi_1 1 LO
  sky130_fd_sc_hd__o21ai_1 1 LO
  sky130_fd_sc_hd__mux2_1  1 LO
  sky130_fd_sc_hd__dfrtp_1 1 LO
}
set ::spare_prefix spare_

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Every placed cell counts to a region: a bin of bin_um takes the hierarchy
# whose registers are most common in it, since flat synthesis leaves gates
# unnamed. A band region takes the cells in its rows that no named region
# took.
proc spare_region_cells {block regions bin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {int($bin_um * $dbu)}]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    set name [plain_name [$inst getName]]
    set clock ""
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set clock [$clock_pin getNet]
    }
    lappend cells [list $x $y $key $clock]
    if {![regexp {\.|_reg} $name]} {
      continue
    }
    set owner other
    foreach {region kind value} $regions {
      foreach prefix $value {
        if {$kind eq "name" && [string equal -length [string length $prefix] $prefix $name]} {
          set owner $region
        }
      }
    }
    dict incr votes($key) $owner
  }

  set found [dict create]
  foreach {region kind value} $regions {
    dict set found $region {}
  }
  array set clocks {}
  foreach cell $cells {
    lassign $cell x y key clock
    set owner other
    if {[info exists votes($key)]} {
      set best 0
      dict for {region count} $votes($key) {
        if {$count > $best} {
          set best $count
          set owner $region
        }
      }
    }
    if {$owner eq "other"} {
      set owner ""
      foreach {region kind value} $regions {
        if {$kind eq "band" && $y >= [lindex $value 0] * $dbu && $y < [lindex $value 1] * $dbu} {
          set owner $region
          break
        }
      }
    }
    if {$owner ne ""} {
      dict lappend found $owner [list $x $y]
      if {$clock ne ""} {
        dict incr clocks($owner) $clock
      }
    }
  }

  # each region's clock is the net that clocks most of its registers
  set result [dict create]
  dict for {region points} $found {
    set best 0
    set chosen ""
    if {[info exists clocks($region)]} {
      dict for {net count} $clocks($region) {
        if {$count > $best} {
          set best $count
          set chosen $net
        }
      }
    }
    dict set result $region [list $points $chosen]
  }
  return $result
}

# halves the points at the median of their longer side, count parts in all
proc spare_anchors {points count} {
  if {$count <= 1} {
    return [list [point_centroid $points]]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set split [expr {[llength $sorted] * $first / $count}]
  return [concat [spare_anchors [lrange $sorted 0 [expr {$split - 1}]] $first] \
    [spare_anchors [lrange $sorted $split end] [expr {$count - $first}]]]
}

# width of a group's cluster as create_spare_group lays it: the tie cell
# and every spare side by side
proc spare_cluster_width {} {
  set width [[[ord::get_db] findMaster $::tie_cell] getWidth]
  foreach {master_name count tie_output} $::spare_group {
    incr width [expr {$count * [[[ord::get_db] findMaster $master_name] getWidth]}]
  }
  return $width
}

proc create_spare_group {block name anchor clock_net} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_cell] ${name}_tie]
  set nets [dict create]
  foreach output {HI LO} {
    set net [odb::dbNet_create $block ${name}_[string tolower $output]]
    [$tie findITerm $output] connect $net
    dict set nets $output $net
  }
  set cells [list $tie]
  foreach {master_name count tie_output} $::spare_group {
    set master [[ord::get_db] findMaster $master_name]
    regsub {^sky130_fd_sc_hd__} $master_name {} kind
    regsub {_\d+$} $kind {} kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          if {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$pin eq "RESET_B"} {
            $iterm connect [dict get $nets HI]
          } else {
            $iterm connect [dict get $nets $tie_output]
          }
        }
      }
      lappend cells $inst
    }
  }

  # a loose cluster at the anchor, two rows high; legalization spreads it
  lassign $anchor x y
  set row_height [[[ord::get_db] findMaster $::tie_cell] getHeight]
  set offset 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x + $offset}] [expr {$y + ($offset % 2) * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset $width
  }
  return $cells
}

proc spare_box_clear {x y width height boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

# A group whose cluster would stand in a keep-out box (the top's recorded
# congestion spots, SPARE_KEEP_OUT in um) moves to the nearest anchor from
# which its cluster (width wide, two rows high) clears every box.
proc spare_anchor_clear {block anchor width height} {
  if {![info exists ::env(SPARE_KEEP_OUT)] || [llength $::env(SPARE_KEEP_OUT)] == 0} {
    return $anchor
  }
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set boxes {}
  foreach {x0 y0 x1 y1} $::env(SPARE_KEEP_OUT) {
    lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  lassign $anchor x y
  if {[spare_box_clear $x $y $width $height $boxes]} {
    return $anchor
  }
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach candidate [list [list [expr {$x0 - $width - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
        [list $x [expr {$y0 - $height - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $candidate cx cy
      set moved [expr {abs($cx - $x) + abs($cy - $y)}]
      if {[spare_box_clear $cx $cy $width $height $boxes] && ($best eq "" || $moved < [lindex $best 0])} {
        set best [list $moved $cx $cy]
      }
    }
  }
  if {$best eq ""} {
    fail "spare cells: no anchor near ($x, $y) clears the keep-out boxes"
  }
  return [lrange $best 1 2]
}

proc place_spare_cells {block regions cells_per_group report} {
  set found [spare_region_cells $block $regions [env_value SPARE_BIN_UM 30]]
  set dbu [$block getDbUnitsPerMicron]
  set lines [list [format "%-12s %8s %7s %7s %10s" region cells groups spares area_um2]]
  set total_area 0.0
  set total_groups 0
  dict for {region entry} $found {
    lassign $entry points clock_net
    set count [llength $points]
    if {$count == 0} {
      fail "spare cells: region $region holds no placed cell"
    }
    if {$clock_net eq ""} {
      fail "spare cells: region $region holds no clocked register"
    }
    set groups [expr {max(1, ($count + $cells_per_group / 2) / $cells_per_group)}]
    set area 0.0
    set spares 0
    set number 0
    foreach anchor [spare_anchors $points $groups] {
      set cleared [spare_anchor_clear $block $anchor [spare_cluster_width] [expr {2 * [[[ord::get_db] findMaster $::tie_cell] getHeight]}]]
      if {$cleared ne $anchor} {
        puts "spare cells: group $::spare_prefix${region}_$number moved from ([join $anchor {, }]) to ([join $cleared {, }]), out of the keep-out boxes"
      }
      set cells [create_spare_group $block $::spare_prefix${region}_$number $cleared $clock_net]
      # global_connect skips a dont_touch cell (ODB-0383), so supplies first
      global_connect
      foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr spares
        # the tree builder stops at a dont_touch flop (ODB-0370)
        if {[$master findMTerm CLK] eq "NULL"} {
          set_dont_touch [get_cells [$inst getName]]
        }
      }
      foreach output {hi lo} {
        set_dont_touch [get_nets $::spare_prefix${region}_${number}_$output]
      }
      incr number
    }
    lappend lines [format "%-12s %8d %7d %7d %10.1f  %s" $region $count $groups $spares $area [$clock_net getName]]
    set total_area [expr {$total_area + $area}]
    incr total_groups $groups
  }
  lappend lines [format "%-12s %8s %7d %7s %10.1f" total "" $total_groups "" $total_area]
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
