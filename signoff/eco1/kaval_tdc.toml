include = "signoff/kaval_tdc.limits.toml"
name = "kaval_tdc-eco1"
design = "eco/kaval_tdc.json"
patience = 3

# ECO 1 at the top (Kaval-TDC specification, ECO 1). The top keeps its
# routed layout and netlist, and only the partition's views and GDS are new,
# so its database is streamed again with the ECO's partition.
[files]
synth = "build/kaval_tdc/1_synth.v"
odb = "build/eco1/kaval_tdc/6_final.odb"
gds = "build/eco1/kaval_tdc/6_final.gds"

[frozen]
start = "build/kaval_tdc/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top's database is the routed top's, copied; its netlist, ports and tree stay as they are, and only the partition's views and GDS are new"

[[macro]]
name = "readout_frontend"
lef = "views/readout_frontend.lef"
lib = { slow = "views/readout_frontend_ss_100C_1v60.lib", typical = "views/readout_frontend_tt_025C_1v80.lib", fast = "views/readout_frontend_ff_n40C_1v95.lib" }
model = ["build/eco1/src/tb/readout_frontend_model.sv"]

# a run-time copy of the kit's LEF with gate areas on the inputs, as in release 1.3
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the partition after the ECO, judged by its own run
[[macro]]
name = "tdc_quadrant"
lef = "build/eco1/tdc_quadrant/views/tdc_quadrant.lef"
gds = "build/eco1/tdc_quadrant/6_final.gds"
lib = { slow = "build/eco1/tdc_quadrant/views/tdc_quadrant_ss_100C_1v60.lib", typical = "build/eco1/tdc_quadrant/views/tdc_quadrant_tt_025C_1v80.lib", fast = "build/eco1/tdc_quadrant/views/tdc_quadrant_ff_n40C_1v95.lib" }
report = "build/eco1/signoff/tdc_quadrant/report.json"

# The RAM's Liberty limits these inputs to 0.04 ns of slew, which no cell of
# the kit meets across the RAM's pin spacing; they are held to the SDC's limit.
[[timing.macro_pin]]
name = ["u_calibration_ram_*.u_sram/addr0[*]", "u_calibration_ram_*.u_sram/wmask0[*]", "u_calibration_ram_*.u_sram/addr1[*]"]
reason = "the RAM's 0.04 ns input slew limit is met by no driver of the kit; the SDC's max_transition binds instead"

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
