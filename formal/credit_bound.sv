module credit_bound_environment (
  input logic       clk,
  input logic       rst_n,
  input logic       reset,
  input logic       read_launch,
  input logic [3:0] stamp_valid,
  input logic [4:0] credit_count,
  input logic       merger_valid,
  input logic [4:0] fifo_count,
  input logic       ts_valid,
  input logic       beat_accepted,
  input logic       sequencer_armed,
  input logic       merger_armed
);

  logic [1:0] startup = '0;
  logic [5:0] stamps_owed;

  // first reset
  always_ff @(posedge clk) begin
    if (startup != 2'd3) begin
      startup <= startup + 2'd1;
    end
  end

  always_comb begin
    if (startup != 2'd3) begin
      assume (!rst_n);
    end
  end

  // stamps owed for reads launched before this cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      stamps_owed <= '0;
    end
    else begin
      stamps_owed <= stamps_owed + 6'(read_launch) - 6'(stamp_valid[0]);
    end
  end

  // The quadrants are cut, so their stamp_valid is free within these rules:
  // the four quadrants are in step, a stamp follows a launch by one cycle or
  // more, and none outlives a reset.
  always_comb begin
    assume (stamp_valid == {4{stamp_valid[0]}});
    if (reset || stamps_owed == '0) begin
      assume (!stamp_valid[0]);
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (sequencer_armed && !reset) begin
      assert (fifo_count <= 5'd16);
      cover (fifo_count == 5'd16);
      cover (credit_count == 5'd17 && beat_accepted);
    end
  end

  // Every credit is held by exactly one place of its beat, or by the
  // register that returns it. These lemmas make the bound inductive.
  always_comb begin
    assert (merger_armed == sequencer_armed);
  end

  always_ff @(posedge clk) begin
    if (sequencer_armed && !reset) begin
      assert (7'(credit_count) == 7'(stamps_owed) + 7'(merger_valid) + 7'(fifo_count) + 7'(ts_valid) + 7'(beat_accepted));
      assert (fifo_count == '0 || ts_valid);
    end
  end

endmodule

bind kaval_tdc credit_bound_environment u_credit_bound_environment (
  .clk             (clk),
  .rst_n           (rst_n),
  .reset           (reset),
  .read_launch     (read_launch),
  .stamp_valid     (stamp_valid),
  .credit_count    (u_readout_sequencer.credit_count),
  .merger_valid    (u_stamp_merger.merger_valid),
  .fifo_count      (u_stamp_merger.fifo_count),
  .ts_valid        (ts_valid),
  .beat_accepted   (beat_accepted),
  .sequencer_armed (u_readout_sequencer.checks_armed),
  .merger_armed    (u_stamp_merger.checks_armed)
);
