module kaval_tdc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,
  input  logic         shot_start,
  output logic         ts_valid,
  input  logic         ts_ready,
  output logic [255:0] ts_data,
  output logic         ts_last,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic         reset_next;
  logic         reset;
  logic         quadrant_rst_n;

  logic         frontend_shot;
  logic         frontend_freeze;
  logic         frontend_read;
  logic [5:0]   frontend_row;
  logic [2:0]   frontend_pair;
  logic [207:0] frontend_code;
  logic         frontend_code_valid;

  logic         launched_frame_start;
  logic         read_launch;
  logic [8:0]   read_index;
  logic         frame_start;
  logic         port_busy;
  logic         beat_accepted;

  logic         register_write;
  logic [2:0]   register_index;
  logic         rls_init_request;
  logic         calibration_grant;
  logic         calibration_pending;
  logic [1:0]   calibration_quadrant;
  logic [8:0]   calibration_address;
  logic [31:0]  calibration_data;

  logic [5:0]   cfg_ref_row;
  logic [23:0]  cfg_ref_delay;
  logic [14:0]  cfg_lambda;
  logic [19:0]  cfg_init_period;
  logic [17:0]  cfg_init_covariance;
  logic [15:0]  cfg_acq_window;
  logic         cfg_rls_init;

  logic [3:0]   ram_select_n;
  logic         ram_write_n;
  logic [8:0]   ram_address;
  logic [31:0]  ram_write_data;

  logic         capture_enable;
  logic         capture_clk;
  logic         code_valid;
  logic [207:0] code_data;
  logic [5:0]   code_row;
  logic [2:0]   code_pair;
  logic         code_frame_start;
  logic [31:0]  cal_data [4];

  logic [3:0]   stamp_valid;
  logic [255:0] stamp_data;

  // reset
  reset_pipeline u_reset_pipeline (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_next     (reset_next),
    .reset          (reset),
    .quadrant_rst_n (quadrant_rst_n)
  );

  // command link
  command_parser u_command_parser (
    .clk                  (clk),
    .reset_next           (reset_next),
    .reset                (reset),
    .cmd_valid            (cmd_valid),
    .cmd_data             (cmd_data),
    .cmd_ready            (cmd_ready),
    .register_write       (register_write),
    .register_index       (register_index),
    .rls_init_request     (rls_init_request),
    .calibration_grant    (calibration_grant),
    .calibration_pending  (calibration_pending),
    .calibration_quadrant (calibration_quadrant),
    .calibration_address  (calibration_address),
    .calibration_data     (calibration_data)
  );

  config_registers u_config_registers (
    .clk                 (clk),
    .reset               (reset),
    .register_write      (register_write),
    .register_index      (register_index),
    .write_data          (cmd_data[23:0]),
    .rls_init_request    (rls_init_request),
    .frame_start         (frame_start),
    .cfg_ref_row         (cfg_ref_row),
    .cfg_ref_delay       (cfg_ref_delay),
    .cfg_lambda          (cfg_lambda),
    .cfg_init_period     (cfg_init_period),
    .cfg_init_covariance (cfg_init_covariance),
    .cfg_acq_window      (cfg_acq_window),
    .cfg_rls_init        (cfg_rls_init)
  );

  // frame readout
  // Credits come back a cycle after their beat leaves, so that ts_ready,
  // which enters at the south edge, ends at a register there rather than
  // crossing the die to the sequencer. A credit held for one more cycle can
  // only hold a read back, never overfill the FIFO.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_accepted <= 1'b0;
    end
    else begin
      beat_accepted <= ts_valid & ts_ready;
    end
  end

  readout_sequencer u_readout_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .shot_start           (shot_start),
    .acq_window           (cfg_acq_window),
    .beat_accepted        (beat_accepted),
    .frontend_shot        (frontend_shot),
    .frontend_freeze      (frontend_freeze),
    .frontend_read        (frontend_read),
    .frontend_row         (frontend_row),
    .frontend_pair        (frontend_pair),
    .launched_frame_start (launched_frame_start),
    .read_launch          (read_launch),
    .read_index           (read_index),
    .frame_start          (frame_start),
    .port_busy            (port_busy)
  );

  readout_frontend u_frontend (
    .clk        (clk),
    .shot       (frontend_shot),
    .freeze     (frontend_freeze),
    .read       (frontend_read),
    .row        (frontend_row),
    .pair       (frontend_pair),
    .code       (frontend_code),
    .code_valid (frontend_code_valid)
  );

  // calibration ram port
  calibration_port u_calibration_port (
    .clk            (clk),
    .reset          (reset),
    .read_launch    (read_launch),
    .port_busy      (port_busy),
    .read_address   (read_index),
    .write_request  (calibration_pending),
    .write_quadrant (calibration_quadrant),
    .write_address  (calibration_address),
    .write_data     (calibration_data),
    .write_grant    (calibration_grant),
    .ram_select_n   (ram_select_n),
    .ram_write_n    (ram_write_n),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data)
  );

  calibration_ram u_calibration_ram_0 (
    .clk         (clk),
    .capture_clk (capture_clk),
    .select_n    (ram_select_n[0]),
    .write_n     (ram_write_n),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (cal_data[0])
  );

  calibration_ram u_calibration_ram_1 (
    .clk         (clk),
    .capture_clk (capture_clk),
    .select_n    (ram_select_n[1]),
    .write_n     (ram_write_n),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (cal_data[1])
  );

  calibration_ram u_calibration_ram_2 (
    .clk         (clk),
    .capture_clk (capture_clk),
    .select_n    (ram_select_n[2]),
    .write_n     (ram_write_n),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (cal_data[2])
  );

  calibration_ram u_calibration_ram_3 (
    .clk         (clk),
    .capture_clk (capture_clk),
    .select_n    (ram_select_n[3]),
    .write_n     (ram_write_n),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (cal_data[3])
  );

  // code and calibration capture
  assign capture_enable = frontend_code_valid | code_valid | reset;

  clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  code_capture u_code_capture (
    .clk                  (clk),
    .capture_clk          (capture_clk),
    .reset                (reset),
    .launched_frame_start (launched_frame_start),
    .launched_row         (frontend_row),
    .launched_pair        (frontend_pair),
    .frontend_code_valid  (frontend_code_valid),
    .frontend_code        (frontend_code),
    .code_valid           (code_valid),
    .code_data            (code_data),
    .code_row             (code_row),
    .code_pair            (code_pair),
    .code_frame_start     (code_frame_start)
  );

  // quadrants
  tdc_quadrant u_quadrant_0 (
    .clk                 (clk),
    .rst_n               (quadrant_rst_n),
    .code_valid          (code_valid),
    .code_data           (code_data[51:0]),
    .code_row            (code_row),
    .code_pair           (code_pair),
    .code_frame_start    (code_frame_start),
    .cal_data            (cal_data[0]),
    .cfg_ref_row         (cfg_ref_row),
    .cfg_ref_delay       (cfg_ref_delay),
    .cfg_lambda          (cfg_lambda),
    .cfg_init_period     (cfg_init_period),
    .cfg_init_covariance (cfg_init_covariance),
    .cfg_rls_init        (cfg_rls_init),
    .stamp_valid         (stamp_valid[0]),
    .stamp_data          (stamp_data[63:0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  tdc_quadrant u_quadrant_1 (
    .clk                 (clk),
    .rst_n               (quadrant_rst_n),
    .code_valid          (code_valid),
    .code_data           (code_data[103:52]),
    .code_row            (code_row),
    .code_pair           (code_pair),
    .code_frame_start    (code_frame_start),
    .cal_data            (cal_data[1]),
    .cfg_ref_row         (cfg_ref_row),
    .cfg_ref_delay       (cfg_ref_delay),
    .cfg_lambda          (cfg_lambda),
    .cfg_init_period     (cfg_init_period),
    .cfg_init_covariance (cfg_init_covariance),
    .cfg_rls_init        (cfg_rls_init),
    .stamp_valid         (stamp_valid[1]),
    .stamp_data          (stamp_data[127:64]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  tdc_quadrant u_quadrant_2 (
    .clk                 (clk),
    .rst_n               (quadrant_rst_n),
    .code_valid          (code_valid),
    .code_data           (code_data[155:104]),
    .code_row            (code_row),
    .code_pair           (code_pair),
    .code_frame_start    (code_frame_start),
    .cal_data            (cal_data[2]),
    .cfg_ref_row         (cfg_ref_row),
    .cfg_ref_delay       (cfg_ref_delay),
    .cfg_lambda          (cfg_lambda),
    .cfg_init_period     (cfg_init_period),
    .cfg_init_covariance (cfg_init_covariance),
    .cfg_rls_init        (cfg_rls_init),
    .stamp_valid         (stamp_valid[2]),
    .stamp_data          (stamp_data[191:128]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  tdc_quadrant u_quadrant_3 (
    .clk                 (clk),
    .rst_n               (quadrant_rst_n),
    .code_valid          (code_valid),
    .code_data           (code_data[207:156]),
    .code_row            (code_row),
    .code_pair           (code_pair),
    .code_frame_start    (code_frame_start),
    .cal_data            (cal_data[3]),
    .cfg_ref_row         (cfg_ref_row),
    .cfg_ref_delay       (cfg_ref_delay),
    .cfg_lambda          (cfg_lambda),
    .cfg_init_period     (cfg_init_period),
    .cfg_init_covariance (cfg_init_covariance),
    .cfg_rls_init        (cfg_rls_init),
    .stamp_valid         (stamp_valid[3]),
    .stamp_data          (stamp_data[255:192]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32])
  );

  assign scan_out[7:0] = '0;

  // stamp output
  stamp_merger u_stamp_merger (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stamp_valid (stamp_valid),
    .stamp_data  (stamp_data),
    .ts_ready    (ts_ready),
    .ts_valid    (ts_valid),
    .ts_data     (ts_data),
    .ts_last     (ts_last)
  );

endmodule
