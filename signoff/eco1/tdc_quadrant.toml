include = "signoff/tdc_quadrant.limits.toml"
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

# port budgets of release 1.3, as in its own configuration
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.25, 3.45]
output_ns = [0.40, 4.90]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "code_*"
input_ns = [0.05, 4.65]

[[timing.port]]
name = "cal_*"
input_ns = [0.00, 3.45]

[[timing.port]]
name = "cfg_*"
input_ns = [0.20, 5.20]

[[timing.port]]
name = "rst_n"
input_ns = [0.25, 4.55]

[[timing.port]]
name = "stamp_*"
output_ns = [-0.10, 4.90]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.10, 10.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.40, 10.20]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.00, 17.05]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.40, 15.35]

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
