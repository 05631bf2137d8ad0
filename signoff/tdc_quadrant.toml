include = "signoff/tdc_quadrant.limits.toml"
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
# port budgets). The first entry that matches a port binds it, so each
# group's entry comes ahead of "*", which gives only the drivers and loads: a
# port in no group has no budget, and fails. scan_en is constant in both
# modes and is not held to a budget.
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
input_ns = [-0.10, 16.25]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.40, 15.50]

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

