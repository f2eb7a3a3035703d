// Partition with one link late by a cycle, derivative D512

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

  // Register link 0's raw word once more before the partition netlist
  logic [39:0] late_word;

  always_ff @(posedge clk_core) begin
    late_word <= rx_data[39:0];
  end

  lsm_quad_d512_netlist u_netlist (
    .rx_data({rx_data[159:40], late_word}),
    .*
  );

endmodule
