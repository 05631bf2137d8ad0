module calibration_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        read_launch,
  input  logic        port_busy,
  input  logic [8:0]  read_address,
  input  logic        write_request,
  input  logic [1:0]  write_quadrant,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_grant,
  output logic [3:0]  ram_select_n,
  output logic        ram_write_n,
  output logic [8:0]  ram_address,
  output logic [31:0] ram_write_data
);

  // reads always win the port
  assign write_grant = write_request & ~port_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_select_n <= '1;
      ram_write_n <= 1'b1;
    end
    else if (read_launch) begin
      ram_select_n <= '0;
      ram_write_n <= 1'b1;
    end
    else if (write_grant) begin
      ram_select_n <= ~(4'b0001 << write_quadrant);
      ram_write_n <= 1'b0;
    end
    else begin
      ram_select_n <= '1;
      ram_write_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_launch) begin
      ram_address <= read_address;
    end
    else if (write_grant) begin
      ram_address <= write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      ram_write_data <= write_data;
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
      assert (!(read_launch && !port_busy));
    end
  end

endmodule
