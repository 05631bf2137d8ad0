# Sign-off reads this after the mode's own SDC, whose uniform budgets the
# layout was built against. Each budget is the top's measured outside delay
# with its margin (Kaval-TDC specification, Partition port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the scan budgets differ by mode, and the shift clock is the 40 ns one
set shift [expr {[get_property [get_clocks clk] period] > 20.0}]

# codes, from the capture band down the RAM channel
set_input_delay {*}$outside -max 4.70 [get_ports {code_*}]
set_input_delay {*}$outside -min 0.00 [get_ports {code_*}]

# calibration words, from the capture register beside the RAM
set_input_delay {*}$outside -max 3.20 [get_ports {cal_*}]
set_input_delay {*}$outside -min -0.05 [get_ports {cal_*}]

# active configuration, along the trunk channel to all four quadrants
set_input_delay {*}$outside -max 6.75 [get_ports {cfg_*}]
set_input_delay {*}$outside -min 0.10 [get_ports {cfg_*}]

# reset, from the top's last reset register to all four quadrants
set_input_delay {*}$outside -max 5.90 [get_ports rst_n]
set_input_delay {*}$outside -min 0.40 [get_ports rst_n]

# stamps, into the merger band, whose registers are clocked after the
# quadrants' mean at the fast corner
set_output_delay {*}$outside -max 4.10 [get_ports {stamp_*}]
set_output_delay {*}$outside -min -0.10 [get_ports {stamp_*}]

# scan chains, from and to the top's west-edge ports, whose own budgets are
# larger in shift mode
if {$shift} {
  set_input_delay {*}$outside -max 16.20 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 15.40 [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$outside -max 10.20 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 10.10 [get_ports {scan_out[*]}]
}
set_input_delay {*}$outside -min 0.00 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0.25 [get_ports {scan_out[*]}]

# scan_en is constant in both modes and keeps the budget of the mode's SDC
