yosys -import
source [file dirname [info script]]/common.tcl

foreach name {TOP RTL_FILES NETLIST REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth: $name is not set"
    exit 1
  }
}
set top $::env(TOP)
set reports $::env(REPORTS)
file mkdir $reports [file dirname $::env(NETLIST)]

set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set period_ps [env_value PERIOD_PS 13333]

# cells kept out of mapping
# Scan flops come in after the floorplan. Enable flops are left out because
# their scan twin, sedfxtp, is about 0.4 ns slower at the slow corner.
set dont_use {}
foreach cell {
  *probe* *lpflow* *clkdlybuf* *dlygate* *dlymetal* *edfxtp* *edfxbp* *dfbbn* *dfbbp* *dfrbp* *dfsbp* *sdf* *sedf* *dlx* *dlr*
} {
  lappend dont_use -dont_use sky130_fd_sc_hd__$cell
}

# kit and macro cells
read_liberty -lib $slow_lib
foreach lib [env_value MACRO_LIBS {}] {
  read_liberty -lib $lib
}

# rtl
set slang_args [list --top $top]
foreach parameter [env_value PARAMS {}] {
  lappend slang_args -G $parameter
}
foreach module [env_value BLACKBOXES {}] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# assertions stay in simulation, and a blackbox instance keeps no parameters,
# which the netlist readers of OpenROAD and OpenSTA refuse
chformal -remove
foreach module [env_value BLACKBOXES {}] {
  setparam -unset LANE_STAGES -unset RLS_ENGINES -unset engine -unset lane t:$module
}

# generic synthesis
# Multipliers are Booth coded and carries use a parallel prefix lookahead,
# because ripple carries do not fit a 13.3 ns stage at the slow corner. The
# lookahead is Kogge-Stone unless CARRY_LOOKAHEAD names another of yosys's
# choices; the partition takes Han-Carlson, which has about half the cells for
# one more level.
set lookahead [env_value CARRY_LOOKAHEAD kogge-stone]
synth -top $top -flatten -booth -extra-map +/choices/$lookahead.v -noabc
opt_clean -purge

# register names for equivalence
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
dfflibmap -liberty $slow_lib {*}$dont_use
opt

# logic, mapped for delay at the slow corner
set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 0.005"
close $channel
# ABC_SCRIPT replaces yosys's script, and {D} is filled in here because yosys
# does so only in its own
set abc_script {}
if {[env_value ABC_SCRIPT {}] ne ""} {
  set channel [open $::env(ABC_SCRIPT)]
  set text [string map [list "{D}" "-D [env_value ABC_DELAY_PS $period_ps]"] [read $channel]]
  close $channel
  set channel [open $reports/abc.script w]
  puts -nonewline $channel $text
  close $channel
  set abc_script [list -script $reports/abc.script]
}
abc -D $period_ps -liberty $slow_lib -constr $constraints {*}$abc_script {*}$dont_use
opt_clean -purge

# constants
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
opt_clean -purge

# reports
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $slow_lib

proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  if {![regexp {(\d+) objects} $text -> number]} {
    puts stderr "synth: cannot count $selection"
    exit 1
  }
  return $number
}

set cells [count t:*]
set buffers [count {t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_*}]
set ties [count t:sky130_fd_sc_hd__conb_1]
set flops [count t:sky130_fd_sc_hd__dfxtp_*]
set channel [open $reports/synth_cells.txt w]
puts $channel "design $top"
puts $channel "parameters [env_value PARAMS default]"
puts $channel "cells $cells"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "flops $flops"
puts $channel "cells_without_buffers_ties [expr {$cells - $buffers - $ties}]"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
