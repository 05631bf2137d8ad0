source [file dirname [info script]]/common.tcl
set_thread_count 4

read_db [require_env SOURCE]
set block [ord::get_db_block]

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Cells below the input window are held to 40% density, so that the input
# nets can fan out. The blockage comes after the taps, which would otherwise
# cut their rows around it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set window_end 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [llength [$bterm getBPins]]} {
    set window_end [expr {max($window_end, [[$bterm getBBox] xMax])}]
  }
}
set keepout [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - 120 * $dbu}] \
  [expr {$window_end + 60 * $dbu}] [$core yMax]]
$keepout setMaxDensity 40

# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

# grid
# Straps start east of the input pin window, so the met4 pins there drop
# straight into the core. Each pair lies close together, so the west rails
# are fed from both nets right at the window's edge.
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.6 -pitch 54.4 -offset 82.0
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# checks
check_supply_pins $block
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

write_db [require_env RESULT]
