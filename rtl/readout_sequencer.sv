module readout_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        shot_start,
  input  logic [15:0] acq_window,
  input  logic        beat_accepted,
  output logic        frontend_shot,
  output logic        frontend_freeze,
  output logic        frontend_read,
  output logic [5:0]  frontend_row,
  output logic [2:0]  frontend_pair,
  output logic        launched_frame_start,
  output logic        read_launch,
  output logic [8:0]  read_index,
  output logic        frame_start,
  output logic        port_busy
);

  localparam logic [4:0] CREDITS = 5'd17;
  localparam logic [5:0] RLS_SETTLE = 6'd48;
  localparam logic [8:0] LAST_READ = 9'd511;

  typedef enum logic [1:0] {
    IDLE,
    ACQUIRE,
    READ
  } state_t;

  state_t      state;
  logic        shot_taken;
  logic [15:0] acquire_count;
  logic        frame_reading;
  logic [5:0]  settle_count;
  logic [4:0]  credit_count;
  logic        last_read;

  // shot request
  always_ff @(posedge clk) begin
    if (reset) begin
      shot_taken <= 1'b0;
    end
    else begin
      shot_taken <= shot_start & (state == IDLE) & ~shot_taken;
    end
  end

  // read launch decision
  assign read_launch = (state == READ) & (credit_count < CREDITS) & (frame_reading | (settle_count == '0));
  assign frame_start = read_launch & ~frame_reading;
  assign last_read = read_launch & (read_index == LAST_READ);
  assign port_busy = frame_reading | read_launch;

  // frame state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      frontend_shot <= 1'b0;
      frontend_freeze <= 1'b0;
    end
    else begin
      frontend_shot <= 1'b0;
      frontend_freeze <= 1'b0;
      case (state)
        IDLE: begin
          if (shot_taken) begin
            state <= ACQUIRE;
            frontend_shot <= 1'b1;
          end
        end
        ACQUIRE: begin
          if (acquire_count <= 16'd1) begin
            state <= READ;
            frontend_freeze <= 1'b1;
          end
        end
        READ: begin
          if (last_read) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // acquisition window
  always_ff @(posedge clk) begin
    if (reset) begin
      acquire_count <= '0;
    end
    else if (state == IDLE) begin
      acquire_count <= acq_window;
    end
    else if (state == ACQUIRE) begin
      acquire_count <= acquire_count - 16'd1;
    end
  end

  // read address and strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      frontend_read <= 1'b0;
      frontend_row <= '0;
      frontend_pair <= '0;
      launched_frame_start <= 1'b0;
      read_index <= '0;
      frame_reading <= 1'b0;
    end
    else begin
      frontend_read <= read_launch;
      launched_frame_start <= frame_start;
      if (read_launch) begin
        frontend_row <= read_index[8:3];
        frontend_pair <= read_index[2:0];
        read_index <= read_index + 9'd1;
        frame_reading <= ~last_read;
      end
    end
  end

  // settle time before the next frame
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
    end
    else if (last_read) begin
      settle_count <= RLS_SETTLE - 6'd1;
    end
    else if (settle_count != '0) begin
      settle_count <= settle_count - 6'd1;
    end
  end

  // beats in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
    end
    else begin
      credit_count <= credit_count + 5'(read_launch) - 5'(beat_accepted);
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
      assert (credit_count <= CREDITS);
      assert (!(beat_accepted && credit_count == '0));
    end
  end

endmodule
