module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic reset_next,
  output logic reset,
  output logic quadrant_rst_n
);

  logic rst_n_sampled;

  always_ff @(posedge clk) begin
    rst_n_sampled <= rst_n;
  end

  assign reset_next = ~rst_n_sampled;

  // quadrant reset from the second stage to keep the depth at three
  always_ff @(posedge clk) begin
    reset <= ~rst_n_sampled;
    quadrant_rst_n <= rst_n_sampled;
  end

endmodule
