# The 190 inputs come down into the north-west corner on met2 and met4, so the
# corner below the input window keeps most of its tracks for them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set window_end 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [llength [$bterm getBPins]]} {
    set window_end [expr {max($window_end, [[$bterm getBBox] xMax])}]
  }
}
set region [list 0 [expr {([$die yMax] - 120 * $dbu) / double($dbu)}] \
  [expr {($window_end + 60 * $dbu) / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach {layer adjustment} {met1 0.3 met2 0.1 met3 0.1 met4 0.05} {
  set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
}
puts "route hook: input corner $region keeps its tracks"
