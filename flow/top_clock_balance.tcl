# Branch balancing after the tree builder. It builds each branch net and each
# gated net as a tree of its own and balances none against another, so the
# free registers, the RAMs and the front end come out about 1.5 ns before the
# gated registers at the slow corner. Every load of a branch net starts a
# group (a subtree, a clock gate or a macro pin). Each group early of the
# latest by more than the tolerance gets clock buffers in front of its load
# pin, by rounds as below. A partition's pin counts with its own register
# insertion, so that its registers meet the top's.

source [file join [file dirname [info script]] clock_leaf_split.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set quadrant_insertion [require_env QUADRANT_INSERTION_NS]
set tolerance 0.10
set delay_cell sky130_fd_sc_hd__clkbuf_4

# the load pin of a branch net that a clock pin descends from
proc group_of {pin} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^clk_(up|down|quadrant)_[0-3]$} [get_full_name $cell]]} {
      return $pin
    }
    set next ""
    foreach name {A CLK} {
      set candidate [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
      if {$candidate ne ""} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set pin $next
  }
  return ""
}

# long branch wires
# A load of a branch net far from its driver (the tree builder's root
# buffer, a macro pin) gets a clkbuf_16 halfway, ahead of the balance:
# such a net of 1.6 mm routed at 0.83 ns of slew at ss, where its
# estimate read well inside the 0.75 ns limit.
set repeat_um [require_env BRANCH_REPEAT_UM]
set repeaters 0
foreach driver [lsort [lmap cell [get_cells -quiet {clk_up_* clk_down_*}] {get_full_name $cell}]] {
  set output [sta::sta_to_db_pin [get_pins $driver/X]]
  lassign [$output getAvgXY] found dx dy
  set far {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $repeat_um * $dbu} {
      lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  foreach load [lsort -index 0 $far] {
    lassign $load pin x y
    incr repeaters
    insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]] \
      -buffer_name clk_repeat_$repeaters -net_name clknet_repeat_$repeaters
    puts "clock balance: $pin, [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}] um from $driver, behind clk_repeat_$repeaters"
  }
}
estimate_parasitics -placement

# groups: load pin -> clock pins below it, registers and macro clock pins
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == input"] {
      if {[regexp {^clk[0-9]?$} [get_property $pin lib_pin_name]]} {
        lappend sinks $pin
      }
    }
  }
}
array set members {}
array set load_pin {}
set macro_groups [dict create]
set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  # A RAM's or the front end's clock pin is a group of its own, balanced
  # at the pin: the tree builder gives macro pins a shallower path than the
  # registers beside them, so on a trial of the gate copies the front end's
  # pin came 1.8 ns before the registers of its branch (placement estimate,
  # slow corner), which no group above it can mend.
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  set macro [expr {[$master isBlock] && [$master getName] ne "tdc_quadrant"}]
  set root [expr {$macro ? $pin : [group_of $pin]}]
  if {$root eq ""} {
    continue
  }
  set key [get_full_name $root]
  if {$macro} {
    dict set macro_groups $key 1
  }
  set load_pin($key) $root
  lappend members($key) $pin
}

# the mean of a large group is taken over an even sample of 64 of its pins,
# since the timer is asked again after every buffer
proc sample {key} {
  set pins $::members($key)
  set step [expr {max(1, [llength $pins] / 64)}]
  set chosen {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend chosen [lindex $pins $index]
  }
  return $chosen
}

proc group_mean {key} {
  set total 0.0
  set pins [sample $key]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "tdc_quadrant"} {
      set arrival [expr {$arrival + $::quadrant_insertion}]
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

proc report_groups {title} {
  puts "clock balance: $title"
  foreach key [lsort [array names ::members]] {
    puts [format "  %-52s %5d sinks, mean %.3f ns" $key [llength $::members($key)] [group_mean $key]]
  }
}

report_groups "before"
set target 0.0
foreach key [array names members] {
  set target [expr {max($target, [group_mean $key])}]
}
puts [format "clock balance: target %.3f ns" $target]

# Buffers go in by rounds: each group early by more than the tolerance gets
# as many as its deficit over the delay of one buffer, first estimated and
# then measured on the round before.
proc insert_delay {key number} {
  global block dbu count delay_cell load_pin
  # beside the load pin itself, which on a partition is far from its centre
  set box [[sta::sta_to_db_pin $load_pin($key)] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set index 0} {$index < $number} {incr index} {
    incr count
    insert_buffer -load_pins $load_pin($key) -buffer_cell $delay_cell -location [list $x $y] \
      -buffer_name clk_balance_$count -net_name clknet_balance_$count
  }
}

# Groups below the branch nets go first, then the macro pins, which sit
# below them and so see their buffers too.
proc balance_rounds {keys} {
  global target tolerance
  set unit 0.25
  for {set round 1} {$round <= 3} {incr round} {
    set placed {}
    foreach key $keys {
      set before [group_mean $key]
      set deficit [expr {$target - $before}]
      if {$deficit < $tolerance} {
        continue
      }
      # the first round, on an estimated delay, stops short of the target
      set share [expr {$round == 1 ? 0.6 : 1.0}]
      set number [expr {max(1, int(round($share * $deficit / $unit)))}]
      dict set placed $key [list $number $before]
      insert_delay $key $number
    }
    if {[dict size $placed] == 0} {
      break
    }
    estimate_parasitics -placement
    set gained 0.0
    set buffers 0
    dict for {key record} $placed {
      lassign $record number before
      set gained [expr {$gained + [group_mean $key] - $before}]
      incr buffers $number
    }
    set unit [expr {max(0.05, $gained / $buffers)}]
    puts [format "clock balance: round %d, %d buffers in %d groups, %.3f ns a buffer" $round $buffers [dict size $placed] $unit]
  }
}

set count 0
set macro_keys {}
set group_keys {}
foreach key [lsort [array names members]] {
  if {[dict exists $macro_groups $key]} {
    lappend macro_keys $key
  } else {
    lappend group_keys $key
  }
}
balance_rounds $group_keys
balance_rounds $macro_keys
puts "clock balance: $count buffers"
report_groups "after"
