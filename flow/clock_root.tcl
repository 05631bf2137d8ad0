# A root buffer beside the clock pin drives the wire to the middle of the
# partition, which the pin's own driver (a buf_2 at the partition's sign-off)
# would take most of a nanosecond to charge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port [$block findBTerm clk]
set clock_net [$port getNet]
set box [$port getBBox]
set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
set y [expr {max([$core yMin], min([$core yMax] - 2720, [$box yMin]))}]

set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_root]
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
$root setLocation [expr {int($x)}] [expr {int($y)}]
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
puts "clock root: clk_root at ([expr {[[$root getBBox] xMin] / 1000.0}], [expr {[[$root getBBox] yMin] / 1000.0}])"
