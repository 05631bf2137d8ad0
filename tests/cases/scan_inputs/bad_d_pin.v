// Refusal cases of scripts/check_scan_inputs.py, written by hand: a bad
// input. The buffer after scan_in[0] also drives a second flip-flop's D pin,
// whose next state depends on it with scan_en at 0.
module scan_inputs_bad_d_pin (clk, scan_en, d, scan_in, q, p);
 input clk;
 input scan_en;
 input d;
 input [0:0] scan_in;
 output q;
 output p;
 wire n1;
 wire se;
 sky130_fd_sc_hd__buf_2 b1 (.A(scan_in[0]),
    .X(n1));
 sky130_fd_sc_hd__buf_2 b2 (.A(scan_en),
    .X(se));
 sky130_fd_sc_hd__sdfxtp_1 r1 (.CLK(clk),
    .D(d),
    .SCD(n1),
    .SCE(se),
    .Q(q));
 sky130_fd_sc_hd__sdfxtp_1 r2 (.CLK(clk),
    .D(n1),
    .SCD(d),
    .SCE(se),
    .Q(p));
endmodule
