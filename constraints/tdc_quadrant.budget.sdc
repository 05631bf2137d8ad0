# Sign-off reads this after the mode's own SDC, whose uniform budgets the
# layout was built against. Each budget is the top's measured outside delay
# on the top layout of release 1.2 with its margin (Kaval-TDC specification,
# Partition port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the scan budgets differ by mode, and the shift clock is the 40 ns one
set shift [expr {[get_property [get_clocks clk] period] > 20.0}]

# codes, from the capture band down the RAM channel
set_input_delay {*}$outside -max 4.65 [get_ports {code_*}]
set_input_delay {*}$outside -min 0.05 [get_ports {code_*}]

# calibration words, from the capture register beside the RAM
set_input_delay {*}$outside -max 3.45 [get_ports {cal_*}]
set_input_delay {*}$outside -min 0.00 [get_ports {cal_*}]

# active configuration, along the trunk channel to all four quadrants
set_input_delay {*}$outside -max 5.20 [get_ports {cfg_*}]
set_input_delay {*}$outside -min 0.20 [get_ports {cfg_*}]

# reset, from the top's last reset register to all four quadrants
set_input_delay {*}$outside -max 4.55 [get_ports rst_n]
set_input_delay {*}$outside -min 0.25 [get_ports rst_n]

# stamps, into the merger band, whose registers are clocked after the
# quadrants' mean at the fast corner
set_output_delay {*}$outside -max 4.90 [get_ports {stamp_*}]
set_output_delay {*}$outside -min -0.10 [get_ports {stamp_*}]

# scan chains, from and to the top's west-edge ports, whose own budgets are
# larger in shift mode
if {$shift} {
  set_input_delay {*}$outside -max 16.25 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 15.50 [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$outside -max 10.25 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 10.20 [get_ports {scan_out[*]}]
  # In func mode scan_en is held at 0, so every flip-flop that a scan_in
  # port reaches takes its D input and keeps no trace of scan_in: the paths
  # from scan_in are given two cycles for setup, and hold stays on the
  # launch edge. Proof: scripts/check_scan_inputs.py on the partition's
  # final netlist (make check-scan-inputs), which traces each scan_in port
  # to its loads and evaluates their next state with scan_en at 0.
  set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]
}
set_input_delay {*}$outside -min -0.10 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0.40 [get_ports {scan_out[*]}]

# scan_en is constant in both modes and keeps the budget of the mode's SDC
