set ::kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set ::corners {ss_100C_1v60 ff_n40C_1v95}

# cells of the kit that the flow places by name
set ::diode_cell sky130_fd_sc_hd__diode_2
set ::tie_cell sky130_fd_sc_hd__conb_1
# Delay cells serve hold repair alone. Kept out of every other step, since
# buffer_ports and the repairers otherwise take clkdlybuf4s15_1 as the kit's
# smallest buffer (0.63 ns at the slow corner on every port).
set ::delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*}

proc set_flow_dont_use {} {
  set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
  set_dont_use $::delay_cells
}

proc repair_hold {margin} {
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::delay_cells
}
set ::fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc env_value {name fallback} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $fallback
}

# Macro views come from MACRO_LIBS_<corner>, one list a corner.
proc read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::kit_lib/sky130_fd_sc_hd__$corner.lib
    set name MACRO_LIBS_$corner
    if {[info exists ::env($name)]} {
      foreach lib $::env($name) {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# The scan enable is freed from its case analysis in the flow, because repair
# skips a constant net and would leave its thousands of loads unbuffered. Its
# paths get three functional cycles, the 40 ns of the shift clock, so that
# repair does not spend itself on them.
proc free_scan_enable {} {
  set ports [env_value FREE_PORTS scan_en]
  foreach port $ports {
    unset_case_analysis [get_ports $port]
    set_multicycle_path 3 -setup -from [get_ports $port]
    set_multicycle_path 2 -hold -from [get_ports $port]
  }
}

proc set_wire_parasitics {} {
  set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
  set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
  set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
  set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
  set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
  set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
  set_layer_rc -via mcon -resistance 9.249146e-3
  set_layer_rc -via via -resistance 4.5e-3
  set_layer_rc -via via2 -resistance 3.368786e-3
  set_layer_rc -via via3 -resistance 0.376635e-3
  set_layer_rc -via via4 -resistance 0.00580e-3
  set_wire_rc -signal -layer met1
  set_wire_rc -clock -layer met3
}

# Any warning while the SDC is read (a name that matches nothing, above all)
# stops the flow, because OpenSTA only warns and drops the constraint.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    fail "no SDC $sdc"
  }
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set code [catch {source $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$code} {
    fail "SDC $sdc: $result"
  }
  if {[llength $::sdc_warnings]} {
    fail "SDC $sdc: [join $::sdc_warnings {; }]"
  }
}

# Endpoints named in UNCONSTRAINED_UNTIL_SCAN are listed but allowed: at the
# top, scan_out of each quadrant is a tied output without a timing arc until
# the chains are stitched.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set allowed [env_value UNCONSTRAINED_UNTIL_SCAN {}]
  set kept {}
  set excused 0
  foreach line $lines {
    set name [string trim $line]
    set match 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {$match} {
      incr excused
    } elseif {![string match "Warning: There are * unconstrained endpoints." $name]} {
      lappend kept $line
    }
  }
  if {$excused} {
    puts "check_constrained: $excused endpoints allowed as unconstrained until scan stitching ($allowed)"
  }
  set text [string trim [join $kept \n]]
  if {$text ne ""} {
    puts $text
    fail "timing setup is not clean, see $report"
  }
}

proc check_supply_pins {block} {
  set missing {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    puts [join [lrange $missing 0 19] \n]
    fail "[llength $missing] supply pins are not on a supply net"
  }
  puts "supply pins: all connected"
}

# Macros must be fixed, on the manufacturing grid, inside the core and apart.
proc check_macros {block} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $problems]} {
    puts [join $problems \n]
    fail "illegal macro placement"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# extraction rules of each corner: worst capacitance for slow, least for fast
proc extraction_rules {corner} {
  array set rule_of {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
  }
  if {![info exists rule_of($corner)]} {
    fail "no extraction rules for corner $corner"
  }
  return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rule_of($corner).calibre
}

# The mean of points {x y ...} (database units), rounded down as integers.
proc point_centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Points {x y ...} (database units) are halved at the median of the larger
# side of their box until each part holds at most max_count points within
# max_span (width plus height). The top's leaf split and the ECO's
# routed-slew step cut nets by where their loads lie with it; callers sort
# the points by pin name first, so that equal coordinates keep one order.
proc median_clusters {points max_count max_span} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_count && $width + $height <= $max_span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [median_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [median_clusters [lrange $sorted $half end] $max_count $max_span]]
}

# A long wire can need more diffusion than diodes beside its gate can give
# (a diode adds 0.43 um2, and the side-area limit rises by 400 for each um2),
# and at the top a partition pin stands for a gate of 0.06 um2 or less. Each
# pin that the diode rounds left gets a buffer of a large input gate beside
# it, or beside the partition's edge at its pin, so that the long wire ends
# on that gate and the pin on a short wire from the buffer. Clock pins keep
# to diodes, since a buffer would move their arrival.
set ::antenna_buffer sky130_fd_sc_hd__buf_8

proc buffer_place {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isBlock]} {
    return [$inst getLocation]
  }
  # beside the block's edge nearest the pin, outside it
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {5 * [[$inst getBlock] getDbUnitsPerMicron]}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc add_pin_buffers {block pins prefix} {
  set master [[ord::get_db] findMaster $::antenna_buffer]
  set buffers {}
  set left {}
  set index 0
  dict for {pin name} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      fail "antenna: no pin $pin on net $name"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend left $pin
      continue
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set stub [odb::dbNet_create $block [string tolower ${prefix}_$index]]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    $buffer setLocation {*}[buffer_place $iterm]
    $buffer setPlacementStatus PLACED
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend buffers $buffer
    puts "antenna: ${prefix}_$index before $pin on $name"
    incr index
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength $left]} {
    puts "antenna: clock pins left to diodes: $left"
  }
  return $index
}
