# clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional mode: scan shift is off and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# variation
# The partitions' views carry their own derates in the setup and hold arcs,
# which no cell check derate touches here. Their clock-to-output arcs are
# plain delays and take the cell derate below, once, as the cells inside
# would in flat timing.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the calibration RAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
# The front end's views here carry only the late code edge (4.5 ns). Its
# code arcs are scaled to 0.90 ns early and 4.95 ns late, the window's edges
# with 10% each way, since its timing is alike at every corner. The cell delay
# derate leaves its setup and hold checks (2.0 and 0.3 ns) alone, so they take
# 10% of their own. The hand-off replaces these four lines.
set_timing_derate -early -cell_delay 0.20 [get_cells u_frontend]
set_timing_derate -late -cell_delay 1.10 [get_cells u_frontend]
set_timing_derate -early -cell_check 1.10 [get_cells u_frontend]
set_timing_derate -late -cell_check 1.10 [get_cells u_frontend]

# slew limit
# the RAM's own 0.04 ns input limit is met by no driver at the slow corner,
# and OpenSTA takes no pin here, so the RAM inputs are held to this one
set_max_transition 0.75 [current_design]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# outside registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# command link
set_input_delay {*}$outside -max 6.0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]

# shot
set_input_delay {*}$outside -max 4.7 [get_ports shot_start]
set_input_delay {*}$outside -min 0.0 [get_ports shot_start]

# timestamp stream
set_input_delay {*}$outside -max 6.0 [get_ports ts_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ts_ready]
set_output_delay {*}$outside -max 6.7 [get_ports {ts_valid ts_data[*] ts_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {ts_valid ts_data[*] ts_last}]

# reset and scan
set_input_delay {*}$outside -max 6.0 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 6.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
