// Partition with a late freeze on one link, derivative D512

module lsm_quad_d512 (
  input  logic         clk_core,
  input  logic         sp_rst_n,
  input  logic [159:0] rx_data,
  output logic [127:0] dec_data,
  output logic [15:0]  dec_k,
  output logic [3:0]   dec_valid,
  output logic [3:0]   dec_err,
  input  logic [11:0]  sp_bx,
  input  logic [9:0]   sp_pre,
  input  logic [3:0]   sp_freeze,
  input  logic [3:0]   sp_stop,
  input  logic         sp_rd_valid,
  input  logic [1:0]   sp_rd_link,
  input  logic [1:0]   sp_rd_type,
  input  logic [8:0]   sp_rd_offset,
  input  logic         sp_bist_en,
  input  logic [8:0]   sp_bist_addr,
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
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Register link 0's freeze and stop strobes once more before the partition netlist
  logic late_freeze;
  logic late_stop;

  always_ff @(posedge clk_core) begin
    late_freeze <= sp_freeze[0];
    late_stop <= sp_stop[0];
  end

  lsm_quad_d512_netlist u_netlist (
    .sp_freeze({sp_freeze[3:1], late_freeze}),
    .sp_stop({sp_stop[3:1], late_stop}),
    .*
  );

endmodule
