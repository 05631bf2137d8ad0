yosys -import

foreach name {GOLD_RTL GATE_RTL KIT_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "FAIL: $name is not set"
    exit 1
  }
}

# both merger versions, flattened, each under its own name
foreach {version rtl} [list gold $::env(GOLD_RTL) gate $::env(GATE_RTL)] {
  design -reset
  read_liberty -lib $::env(KIT_LIB)
  read_slang --top stamp_merger $rtl [file dirname [info script]]/../rtl/clock_gate.sv
  hierarchy -top stamp_merger -purge_lib
  chformal -remove
  yosys proc
  flatten
  opt_clean
  yosys rename stamp_merger $version
  design -stash $version
}

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Registers become inputs and outputs of the same names, so the miter below
# compares every next state and output for every state and input. The gate
# cells have no SAT model, so each entry's enable is compared at the cell's
# pin and its gated clock becomes a shared input.
expose -shared -evert-dff gold gate
expose -shared gold/w:gen_entry*.entry_enable gate/w:gen_entry*.entry_enable
expose -shared -input gold/w:gen_entry*.entry_clk gate/w:gen_entry*.entry_clk
delete t:sky130_fd_sc_hd__sdlclkp_4
opt_clean
check -assert

select -assert-none {t:$dff} {t:$adff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$dlatch} t:sky130_fd_sc_hd__*
select -assert-count 16 gold/o:gen_entry*.entry_enable
select -assert-count 16 gate/o:gen_entry*.entry_enable

# proof
miter -equiv -flatten -make_outputs -make_assert gold gate miter
hierarchy -top miter
set shown {}
for {set entry 0} {$entry < 16} {incr entry} {
  lappend shown -show "gold_gen_entry\[$entry\].entry_enable" -show "gate_gen_entry\[$entry\].entry_enable"
}
sat -verify -prove-asserts {*}$shown miter
