// Refusal cases of scripts/check_scan_inputs.py, written by hand: the
// accepted form. scan_in[0] reaches one flip-flop's SCD through a buffer and
// an inverter, with SCE behind a buffer on scan_en, and an antenna diode.
module scan_inputs_good (clk, scan_en, d, scan_in, q);
 input clk;
 input scan_en;
 input d;
 input [0:0] scan_in;
 output q;
 wire n1;
 wire n2;
 wire se;
 sky130_fd_sc_hd__buf_2 b1 (.A(scan_in[0]),
    .X(n1));
 sky130_fd_sc_hd__inv_2 i1 (.A(n1),
    .Y(n2));
 sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(n2));
 sky130_fd_sc_hd__buf_2 b2 (.A(scan_en),
    .X(se));
 sky130_fd_sc_hd__sdfxtp_1 r1 (.CLK(clk),
    .D(d),
    .SCD(n2),
    .SCE(se),
    .Q(q));
endmodule
