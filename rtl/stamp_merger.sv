module stamp_merger (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   stamp_valid,
  input  logic [255:0] stamp_data,
  input  logic         ts_ready,
  output logic         ts_valid,
  output logic [255:0] ts_data,
  output logic         ts_last
);

  localparam int DEPTH = 16;
  localparam logic [8:0] LAST_BEAT = 9'd511;

  logic         merger_valid;
  logic [256:0] merger_beat;
  logic [8:0]   beat_count;

  logic [3:0]   write_pointer;
  logic [4:0]   fifo_count;
  logic         fifo_empty;
  logic         fifo_write;
  logic         fifo_read;
  logic [256:0] fifo_entry [DEPTH];

  logic         have_beat;
  logic         output_free;

  // merger register
  always_ff @(posedge clk) begin
    if (reset) begin
      merger_valid <= 1'b0;
      beat_count <= '0;
    end
    else begin
      merger_valid <= stamp_valid[0];
      beat_count <= beat_count + 9'(stamp_valid[0]);
    end
  end

  always_ff @(posedge clk) begin
    merger_beat <= {beat_count == LAST_BEAT, stamp_data};
  end

  // bypass or fifo
  assign fifo_empty = (fifo_count == '0);
  assign output_free = ~ts_valid | ts_ready;
  assign fifo_write = merger_valid & ~(fifo_empty & output_free);
  assign fifo_read = output_free & ~fifo_empty;
  assign have_beat = merger_valid | ~fifo_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      fifo_count <= '0;
    end
    else begin
      write_pointer <= write_pointer + 4'(fifo_write);
      fifo_count <= fifo_count + 5'(fifo_write) - 5'(fifo_read);
    end
  end

  // fifo entries, each behind its own gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [256:0] entry_beat;

    logic entry_selected;

    // fifo_write for this entry, written so that ts_ready comes in at the
    // last gate ahead of the clock gate
    assign entry_selected = merger_valid & (write_pointer == 4'(entry));
    assign entry_enable = (entry_selected & ~fifo_empty) | (entry_selected & fifo_empty & ts_valid & ~ts_ready) | reset;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= merger_beat;
    end

    assign fifo_entry[entry] = entry_beat;
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      ts_valid <= 1'b0;
    end
    else if (output_free) begin
      ts_valid <= have_beat;
    end
  end

  // read pointer and valid copied for each quadrant slice, so that the mux
  // selects and the ts_ready enables fan out locally
  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    localparam int LOW = 64 * slice;
    localparam int HIGH = (slice == 3) ? 256 : 64 * slice + 63;

    logic [3:0]        read_pointer;
    logic              slice_valid;
    logic              slice_load;
    logic [HIGH:LOW]   slice_head;
    logic [HIGH:LOW]   slice_beat;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
      end
      else begin
        read_pointer <= read_pointer + 4'(fifo_read);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slice_valid <= 1'b0;
      end
      else if (~slice_valid | ts_ready) begin
        slice_valid <= have_beat;
      end
    end

    assign slice_load = (~slice_valid | ts_ready) & have_beat;
    assign slice_head = fifo_entry[read_pointer][HIGH:LOW];

    always_ff @(posedge clk) begin
      if (slice_load) begin
        if (fifo_empty) begin
          slice_beat <= merger_beat[HIGH:LOW];
        end
        else begin
          slice_beat <= slice_head;
        end
      end
    end

    assign ts_data[64 * slice + 63:LOW] = slice_beat[64 * slice + 63:LOW];

    // the last flag has no reset, so it is held low while no beat is valid
    if (slice == 3) begin : gen_last
      assign ts_last = slice_beat[256] & slice_valid;
    end
  end

  // Checks start after the first reset, because the state they compare is
  // random before it, in silicon and in gate-level simulation from random
  // starts. The flag has no load in the netlist.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (stamp_valid == {4{stamp_valid[0]}});
      assert (!(fifo_write && fifo_count == 5'(DEPTH)));
      assert (gen_slice[0].slice_valid == ts_valid);
    end
  end

endmodule
