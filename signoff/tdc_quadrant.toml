include = "signoff/tdc_quadrant.limits.toml"
design = "designs/tdc_quadrant.json"
patience = 2

[files]
synth = "build/tdc_quadrant/1_synth.v"
odb = "build/tdc_quadrant/6_final.odb"
gds = "build/tdc_quadrant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdc_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_quadrant.shift.sdc"]

# port budgets against the top's registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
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
