// Refusal cases of scripts/check_scan_inputs.py, written by hand: a bad
// input. The flip-flop behind scan_in[0] takes its SCE from a data input
// rather than from scan_en, so its next state depends on scan_in.
module scan_inputs_bad_enable (clk, scan_en, d, e, scan_in, q);
 input clk;
 input scan_en;
 input d;
 input e;
 input [0:0] scan_in;
 output q;
 wire n1;
 sky130_fd_sc_hd__buf_2 b1 (.A(scan_in[0]),
    .X(n1));
 sky130_fd_sc_hd__sdfxtp_1 r1 (.CLK(clk),
    .D(d),
    .SCD(n1),
    .SCE(e),
    .Q(q));
endmodule
