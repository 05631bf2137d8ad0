source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 4

set corner [require_env CORNER]
read_db [require_env SOURCE]
read_libraries [list $corner]
read_spef [require_env SPEF]
set ::clock_tree_built 1
read_constraints [require_env SDC]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# slew range of each partition port over the four quadrants
set ranges {}
foreach quadrant {u_quadrant_0 u_quadrant_1 u_quadrant_2 u_quadrant_3} {
  foreach pin [get_pins $quadrant/*] {
    set port [regsub {\[.*} [regsub {^.*/} [get_full_name $pin] {}] {}]
    if {$port in {VPWR VGND}} {
      continue
    }
    set low [get_property $pin slew_min]
    set high [get_property $pin slew_max]
    if {[dict exists $ranges $port]} {
      lassign [dict get $ranges $port] direction count least most
      set low [expr {min($low, $least)}]
      set high [expr {max($high, $most)}]
      dict set ranges $port [list $direction [incr count] $low $high]
    } else {
      dict set ranges $port [list [get_property $pin direction] 1 $low $high]
    }
  }
}
if {![dict size $ranges]} {
  fail "no partition pins"
}
puts [format "%-8s %-20s %-7s %5s %9s %9s" corner port direction pins min_ns max_ns]
foreach port [lsort [dict keys $ranges]] {
  lassign [dict get $ranges $port] direction count low high
  puts [format "%-8s %-20s %-7s %5d %9.3f %9.3f" [lindex [split $corner _] 0] $port $direction $count $low $high]
}
