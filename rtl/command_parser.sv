module command_parser (
  input  logic        clk,
  input  logic        reset_next,
  input  logic        reset,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        register_write,
  output logic [2:0]  register_index,
  output logic        rls_init_request,
  input  logic        calibration_grant,
  output logic        calibration_pending,
  output logic [1:0]  calibration_quadrant,
  output logic [8:0]  calibration_address,
  output logic [31:0] calibration_data
);

  localparam logic [7:0] WRITE_REG = 8'h01;
  localparam logic [7:0] WRITE_CAL = 8'h02;
  localparam logic [7:0] RLS_INIT = 8'h03;

  logic [7:0] opcode;
  logic [7:0] length;
  logic [15:0] argument;
  logic       accept;
  logic       header_accept;
  logic       payload_accept;
  logic       calibration_accept;
  logic [7:0] payload_remaining;
  logic       in_payload;
  logic       packet_register;
  logic       packet_calibration;
  logic       register_known;
  logic [1:0] packet_quadrant;
  logic [8:0] packet_address;

  assign opcode = cmd_data[31:24];
  assign length = cmd_data[23:16];
  assign argument = cmd_data[15:0];

  // word transfers
  assign accept = cmd_valid & cmd_ready;
  assign header_accept = accept & ~in_payload;
  assign payload_accept = accept & in_payload;
  assign calibration_accept = payload_accept & packet_calibration;

  // packet decode
  always_ff @(posedge clk) begin
    if (reset) begin
      in_payload <= 1'b0;
      payload_remaining <= '0;
      packet_register <= 1'b0;
      packet_calibration <= 1'b0;
    end
    else if (header_accept) begin
      in_payload <= (length != 8'd0);
      payload_remaining <= length;
      packet_register <= (opcode == WRITE_REG) & (length == 8'd1);
      packet_calibration <= (opcode == WRITE_CAL) & (length != 8'd0);
    end
    else if (payload_accept) begin
      in_payload <= (payload_remaining != 8'd1);
      payload_remaining <= payload_remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      register_known <= (argument[15:3] == '0) & (argument[2:0] <= 3'd5);
      register_index <= argument[2:0];
    end
  end

  assign register_write = payload_accept & packet_register & register_known;
  assign rls_init_request = header_accept & (opcode == RLS_INIT) & (length == 8'd0);

  // calibration address
  always_ff @(posedge clk) begin
    if (header_accept) begin
      packet_quadrant <= argument[10:9];
      packet_address <= argument[8:0];
    end
    else if (calibration_accept) begin
      packet_address <= packet_address + 9'd1;
    end
  end

  // one-word calibration buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      calibration_pending <= 1'b0;
    end
    else if (calibration_accept) begin
      calibration_pending <= 1'b1;
    end
    else if (calibration_grant) begin
      calibration_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (calibration_accept) begin
      calibration_quadrant <= packet_quadrant;
      calibration_address <= packet_address;
      calibration_data <= cmd_data;
    end
  end

  // link held while the buffer is full
  // Ready drops one edge ahead of the reset, so that no word is taken at the
  // edge where the parser is reset.
  always_ff @(posedge clk) begin
    if (reset | reset_next) begin
      cmd_ready <= 1'b0;
    end
    else begin
      cmd_ready <= ~calibration_accept & ~(calibration_pending & ~calibration_grant);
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
      assert (!(calibration_accept && calibration_pending));
      assert (in_payload == (payload_remaining != '0));
    end
  end

endmodule
