# Clock gate split, ahead of the tree builder. A gate whose clock pins do not
# fit in one cluster of GATE_SPLIT_SINKS pins within GATE_SPLIT_SPAN_UM
# (width plus height) gets a copy on the same clock, enable and test enable
# for each further cluster, at the cluster's middle. Each gated subtree is
# then shallow, and the gate sees the clock shortly before its registers do.

set split_block [ord::get_db_block]
set split_max_sinks [env_value GATE_SPLIT_SINKS 200]
set split_max_span [expr {[env_value GATE_SPLIT_SPAN_UM 400] * [$split_block getDbUnitsPerMicron]}]

set split_gates {}
foreach inst [$split_block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend split_gates [list [$inst getName] $inst]
  }
}

set split_copies 0
foreach pair [lsort -index 0 $split_gates] {
  set gate [lindex $pair 1]
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }

  # pins by name, so that equal coordinates keep one order
  set named {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  set points {}
  foreach entry [lsort -index 0 $named] {
    set iterm [lindex $entry 1]
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set clusters [median_clusters $points $split_max_sinks $split_max_span]
  if {[llength $clusters] < 2} {
    continue
  }

  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $split_block [$gate getMaster] [$gate getName]_split$index]
      set net [odb::dbNet_create $split_block [$gated getName]_split$index]
      if {$copy eq "NULL" || $net eq "NULL"} {
        fail "clock gate split: a copy of [$gate getName] named _split$index exists already"
      }
      $net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$copy findITerm GCLK] connect $net
      incr split_copies
    }
    lassign [point_centroid $cluster] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts [format "clock gate split: %s, %d clock pins in %d clusters" [$gate getName] [llength $points] [llength $clusters]]
}
puts "clock gate split: $split_copies copies"
