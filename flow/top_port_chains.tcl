# Repeater chains of the top's long output paths, sourced by the tree step
# ahead of its timing repair (PRE_REPAIR_HOOK).
#
# The quadrants' scan outputs leave each quadrant on its top edge and cross
# the die to the scan ports on the west edge, up to 1,900 um. Repair strung
# up to 13 buffers of mixed sizes on such a path, some of them side by side
# and some 600 um apart: on the fourth layout's global route scan_out[38]
# took 3.94 ns from the quadrant's pin to the port, against the 3.81 ns that
# its budget leaves, and missed by 0.126 ns (runs/runs.rst). Each output
# port whose driving cell lies more than PORT_CHAIN_MIN_UM from it, behind
# buffers of one load each, loses those buffers but its port buffer, and
# gets a chain of PORT_CHAIN_CELL every PORT_CHAIN_STEP_UM along the way
# that the top's channels give it: from the driver along its row to the
# port buffer's column, then along that column to the port buffer. The
# quadrants' top edges face the trunk channel, which runs to the west edge,
# and the west channel holds the scan ports.

set chain_block [ord::get_db_block]
set chain_dbu [$chain_block getDbUnitsPerMicron]
set chain_min [expr {[require_env PORT_CHAIN_MIN_UM] * $chain_dbu}]
set chain_step [expr {[require_env PORT_CHAIN_STEP_UM] * $chain_dbu}]
set chain_cell [require_env PORT_CHAIN_CELL]
# the channel row: a buffer on the driver's row stands this far from a
# partition's edge, inside the channel
set chain_offset [expr {10 * $chain_dbu}]

proc chain_is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]
}

proc chain_terms {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# in a procedure, so that its names meet none of the tree step's
proc build_port_chains {} {
  global chain_block chain_dbu chain_min chain_step chain_cell chain_offset
  # ports by name, so that the cells are named in one order
  set chain_ports {}
  foreach bterm [$chain_block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend chain_ports [list [$bterm getName] $bterm]
    }
  }

  set chain_paths {}
  set chain_removed {}
  foreach pair [lsort -index 0 $chain_ports] {
    set bterm [lindex $pair 1]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set port_buffer ""
    set between {}
    set driver ""
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [chain_terms $net] != 2 || ![chain_is_buffer [$driver getInst]]} {
        break
      }
      if {$port_buffer eq ""} {
        set port_buffer [$driver getInst]
      } else {
        lappend between [$driver getInst]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    # the path must end on a driving cell with the chain as its only load
    if {$port_buffer eq "" || $driver eq "" || [chain_terms $net] != 2} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [[$port_buffer findITerm A] getAvgXY] found px py
    if {abs($dx - $px) + abs($dy - $py) < $chain_min} {
      continue
    }
    foreach inst $between {
      lappend chain_removed [$inst getName]
    }
    lappend chain_paths [list [$bterm getName] $port_buffer $driver [llength $between]]
  }

  if {[llength $chain_removed]} {
    remove_buffers {*}$chain_removed
  }

  set chain_count 0
  foreach path $chain_paths {
    lassign $path port port_buffer driver old
    lassign [$driver getAvgXY] found dx dy
    lassign [[$port_buffer findITerm A] getAvgXY] found px py
    # the driver's row, moved into the channel beside its cell's edge
    set box [[$driver getInst] getBBox]
    if {$dy >= [$box yMax] - $chain_offset} {
      set row [expr {$dy + $chain_offset}]
    } elseif {$dy <= [$box yMin] + $chain_offset} {
      set row [expr {$dy - $chain_offset}]
    } else {
      set row $dy
    }
    set first [expr {abs($px - $dx)}]
    set length [expr {$first + abs($py - $row)}]
    set number [expr {int(ceil(double($length) / $chain_step)) - 1}]
    # from the port buffer back to the driver, each new cell driving the last
    set load_iterm [$port_buffer findITerm A]
    for {set index $number} {$index >= 1} {incr index -1} {
      set along [expr {double($index) * $length / ($number + 1)}]
      if {$along <= $first} {
        set x [expr {$dx + ($px > $dx ? 1 : -1) * $along}]
        set y $row
      } else {
        set x $px
        set y [expr {$row + ($py > $row ? 1 : -1) * ($along - $first)}]
      }
      set load_pin [get_pins "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"]
      if {[llength $load_pin] != 1} {
        fail "port chains: no single pin [[$load_iterm getInst] getName]/A"
      }
      # insert_buffer appends a number to the names given
      insert_buffer -load_pins $load_pin -buffer_cell $chain_cell \
        -location [list [expr {$x / $chain_dbu}] [expr {$y / $chain_dbu}]] \
        -buffer_name port_chain_${chain_count}_ -net_name port_chain_net_${chain_count}_
      set new_driver ""
      foreach iterm [[$load_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set new_driver [$iterm getInst]
        }
      }
      if {$new_driver eq "" || [[$new_driver getMaster] getName] ne $chain_cell} {
        fail "port chains: no $chain_cell drives [[$load_iterm getInst] getName] after insertion"
      }
      set load_iterm [$new_driver findITerm A]
      incr chain_count
    }
    puts [format "port chains: %s, %d buffers removed, %d %s over %.0f um" $port $old $number $chain_cell \
      [expr {double($length) / $chain_dbu}]]
  }
  puts "port chains: [llength $chain_paths] paths, [llength $chain_removed] buffers removed, $chain_count placed"
}

build_port_chains
if {[info exists ::env(MACRO_BUFFER_CELL)]} {
  source [file dirname [info script]]/top_macro_buffers.tcl
}
estimate_parasitics -placement
