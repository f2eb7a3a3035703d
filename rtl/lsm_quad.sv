// Link partition: four links

module lsm_quad (
  input  logic         clk_core,
  input  logic         sp_rst_n,
  input  logic [159:0] rx_data,
  output logic [127:0] dec_data,
  output logic [15:0]  dec_k,
  output logic [3:0]   dec_valid,
  output logic [3:0]   dec_err,
  input  logic [11:0]  sp_bx,
  input  logic [8:0]   sp_pre,
  input  logic [3:0]   sp_freeze,
  input  logic [3:0]   sp_stop,
  input  logic         sp_rd_valid,
  input  logic [1:0]   sp_rd_link,
  input  logic [1:0]   sp_rd_type,
  input  logic [7:0]   sp_rd_offset,
  input  logic         sp_bist_en,
  input  logic [7:0]   sp_bist_addr,
  input  logic         sp_bist_bg,
  input  logic         sp_bist_value,
  input  logic         sp_bist_write,
  input  logic         sp_bist_read,
  output logic [47:0]  sp_rd_data,
  output logic         sp_rd_data_valid,
  output logic [3:0]   sp_locked,
  output logic [3:0]   sp_error,
  output logic [3:0]   sp_filled,
  output logic [7:0]   sp_state,
  output logic [3:0]   sp_bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Reset pipeline flop; scan test takes the reset from the pin
  logic reset_release;
  logic rst_n;

  always_ff @(posedge clk_core or negedge sp_rst_n) begin
    if (!sp_rst_n) begin
      reset_release <= 1'b0;
    end else begin
      reset_release <= 1'b1;
    end
  end

  assign rst_n = test_mode ? sp_rst_n : reset_release;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Register the spine inputs of the capture logic
  logic [11:0] bx;
  logic [8:0]  pre;
  logic [3:0]  freeze;
  logic [3:0]  stop;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bx <= '0;
      pre <= '0;
      freeze <= '0;
      stop <= '0;
    end else begin
      bx <= sp_bx;
      pre <= sp_pre;
      freeze <= sp_freeze;
      stop <= sp_stop;
    end
  end

  // Links
  logic [3:0]   rearm;
  logic [3:0]   read_request;
  logic [7:0]   read_address;
  logic [191:0] read_data;
  logic [31:0]  freeze_point;
  logic [31:0]  stop_point;
  logic         bist_select;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_address;
  logic [47:0]  bist_write_data;

  for (genvar link = 0; link < 4; link++) begin : g_lane
    lsm_lane u_lane (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .rx_word         (rx_data[40*link +: 40]),
      .dec_data        (dec_data[32*link +: 32]),
      .dec_k           (dec_k[4*link +: 4]),
      .dec_valid       (dec_valid[link]),
      .dec_err         (dec_err[link]),
      .locked          (sp_locked[link]),
      .error           (sp_error[link]),
      .bx              (bx),
      .pre             (pre),
      .freeze          (freeze[link]),
      .stop            (stop[link]),
      .rearm           (rearm[link]),
      .state           (sp_state[2*link +: 2]),
      .filled          (sp_filled[link]),
      .freeze_point    (freeze_point[8*link +: 8]),
      .stop_point      (stop_point[8*link +: 8]),
      .read_request    (read_request[link]),
      .read_address    (read_address),
      .read_data       (read_data[48*link +: 48]),
      .bist_select     (bist_select),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data)
    );
  end

  lsm_quad_readout u_readout (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .sp_rd_valid      (sp_rd_valid),
    .sp_rd_link       (sp_rd_link),
    .sp_rd_type       (sp_rd_type),
    .sp_rd_offset     (sp_rd_offset),
    .state            (sp_state),
    .freeze_point     (freeze_point),
    .stop_point       (stop_point),
    .read_data        (read_data),
    .rearm            (rearm),
    .read_request     (read_request),
    .read_address     (read_address),
    .sp_rd_data       (sp_rd_data),
    .sp_rd_data_valid (sp_rd_data_valid)
  );

  lsm_quad_bist u_bist (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .sp_bist_en      (sp_bist_en),
    .sp_bist_addr    (sp_bist_addr),
    .sp_bist_bg      (sp_bist_bg),
    .sp_bist_value   (sp_bist_value),
    .sp_bist_write   (sp_bist_write),
    .sp_bist_read    (sp_bist_read),
    .read_data       (read_data),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .sp_bist_fail    (sp_bist_fail)
  );

endmodule
