include = ["signoff/tdc_quadrant.limits.toml", "signoff/tdc_quadrant.budgets.toml"]
name = "tdc_quadrant-eco1"
design = "eco/tdc_quadrant.json"
patience = 2

# ECO 1 on release 1.3's routed partition (Kaval-TDC specification, ECO 1).
# The netlist is the patched RTL's synthesis, the equivalence reference of
# the metal-only change.
[files]
synth = "build/eco1/tdc_quadrant/1_synth.v"
odb = "build/eco1/tdc_quadrant/6_final.odb"
gds = "build/eco1/tdc_quadrant/6_final.gds"

[frozen]
start = "build/tdc_quadrant/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "metal-only change on spare cells of release 1.3's routed partition"

[[mode]]
name = "func"
sdc = ["constraints/tdc_quadrant.func.sdc", "constraints/tdc_quadrant.budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_quadrant.shift.sdc", "constraints/tdc_quadrant.budget.sdc"]

# port budgets of release 1.3 from its generated file, which comes first;
# this entry gives only the drivers and loads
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
model = ["build/eco1/src/tb/readout_frontend_model.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
