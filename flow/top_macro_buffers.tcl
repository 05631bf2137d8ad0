# Buffers at the macros' input pins, sourced by flow/top_port_chains.tcl
# ahead of the tree step's timing repair.
#
# A partition pin stands for a gate of 0.06 um2 or less (flow/pin_antenna.py),
# as does a RAM pin (flow/kit_views.py), and a long wire into such a pin
# breaks the antenna rule by more than diodes beside it can give. Each input pin of a
# macro whose driver stands more than MACRO_BUFFER_MIN_UM from it gets a
# MACRO_BUFFER_CELL beside the macro's edge here (add_pin_buffers,
# flow/common.tcl), before repair and routing, so that the long wire ends on
# that buffer's gate and the pin on a short wire. The short wires are
# dont_touch, so that repair keeps the buffers. Clock pins and pins driven
# by tie cells stay as they are; the antenna stage buffers the pins that
# still break the rule after detailed routing.

set macro_block [ord::get_db_block]
set macro_dbu [$macro_block getDbUnitsPerMicron]
set macro_min [expr {[require_env MACRO_BUFFER_MIN_UM] * $macro_dbu}]
set ::antenna_buffer [require_env MACRO_BUFFER_CELL]

proc macro_point {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_pins [dict create]
foreach inst [$macro_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source $other
      }
    }
    if {$source ne ""} {
      if {[[[$source getInst] getMaster] getName] eq $::tie_cell} {
        continue
      }
      set from [macro_point [[$source getInst] getBBox]]
    } else {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        continue
      }
      set from [macro_point [[lindex $bterms 0] getBBox]]
    }
    set to [macro_point [$iterm getBBox]]
    set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    if {$span > $macro_min} {
      dict set macro_pins [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}
set macro_count [add_pin_buffers $macro_block $macro_pins MACRO_BUFFER]
for {set index 0} {$index < $macro_count} {incr index} {
  set_dont_touch [get_nets macro_buffer_$index]
}
puts "macro buffers: $macro_count input pins of macros behind $::antenna_buffer, each driven from more than [require_env MACRO_BUFFER_MIN_UM] um"
