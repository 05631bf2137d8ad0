include = ["signoff/tdc_quadrant.limits.toml", "signoff/tdc_quadrant.budgets.toml"]
design = "designs/tdc_quadrant.json"
patience = 2

[files]
synth = "build/tdc_quadrant/1_synth.v"
odb = "build/tdc_quadrant/6_final.odb"
gds = "build/tdc_quadrant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdc_quadrant.func.sdc", "constraints/tdc_quadrant.budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_quadrant.shift.sdc", "constraints/tdc_quadrant.budget.sdc"]

# Port budgets against the top's registers, measured on the top's routed
# timing of the release 1.2 top layout (Kaval-TDC specification, Partition
# port budgets). Each group's entry comes from the included
# signoff/tdc_quadrant.budgets.toml, which is generated from the budget table,
# and binds its ports because it comes first. This entry follows them and
# gives only the drivers and loads: a port in no group has no budget, and
# fails. scan_en is constant in both modes and is not held to a budget.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by placement"

# the top's macros, for the bench only
[[macro]]
name = "readout_frontend"
model = ["tb/readout_frontend_model.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

