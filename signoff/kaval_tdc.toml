include = "signoff/kaval_tdc.limits.toml"
design = "design.json"
# the top's decks and gate-level runs are long, so every time-out is tripled
patience = 3

[[macro]]
name = "readout_frontend"
lef = "views/readout_frontend.lef"
lib = { slow = "views/readout_frontend_ss_100C_1v60.lib", typical = "views/readout_frontend_tt_025C_1v80.lib", fast = "views/readout_frontend_ff_n40C_1v95.lib" }
model = ["tb/readout_frontend_model.sv"]

# a run-time copy of the kit's LEF with gate areas on the inputs, so that
# antenna repair protects the nets into the RAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "tdc_quadrant"
lef = "build/tdc_quadrant/views/tdc_quadrant.lef"
gds = "build/tdc_quadrant/6_final.gds"
lib = { slow = "build/tdc_quadrant/views/tdc_quadrant_ss_100C_1v60.lib", typical = "build/tdc_quadrant/views/tdc_quadrant_tt_025C_1v80.lib", fast = "build/tdc_quadrant/views/tdc_quadrant_ff_n40C_1v95.lib" }

# The RAM's Liberty limits these inputs to 0.04 ns of slew, which no cell of
# the kit meets across the RAM's pin spacing; they are held to the SDC's limit.
[[timing.macro_pin]]
name = ["u_calibration_ram_*.u_sram/addr0[*]", "u_calibration_ram_*.u_sram/wmask0[*]", "u_calibration_ram_*.u_sram/addr1[*]"]
reason = "the RAM's 0.04 ns input slew limit is met by no driver of the kit; the SDC's max_transition binds instead"

[files]
synth = "build/kaval_tdc/1_synth.v"
odb = "build/kaval_tdc/6_final.odb"
gds = "build/kaval_tdc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kaval_tdc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaval_tdc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by placement"
