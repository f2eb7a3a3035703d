// Read command and return path of the partition

module lsm_quad_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sp_rd_valid,
  input  logic [1:0]   sp_rd_link,
  input  logic [1:0]   sp_rd_type,
  input  logic [7:0]   sp_rd_offset,
  input  logic [7:0]   state,
  input  logic [31:0]  freeze_point,
  input  logic [31:0]  stop_point,
  input  logic [191:0] read_data,
  output logic [3:0]   rearm,
  output logic [3:0]   read_request,
  output logic [7:0]   read_address,
  output logic [47:0]  sp_rd_data,
  output logic         sp_rd_data_valid
);

  localparam logic [1:0] READ_WORD = 2'd0;
  localparam logic [1:0] READ_HEADER = 2'd1;
  localparam logic [1:0] REARM = 2'd2;

  // Register the command at the partition edge
  logic       command_valid;
  logic [1:0] command_link;
  logic [1:0] command_type;
  logic [7:0] command_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_link <= '0;
      command_type <= '0;
      command_offset <= '0;
    end else begin
      command_valid <= sp_rd_valid;
      command_link <= sp_rd_link;
      command_type <= sp_rd_type;
      command_offset <= sp_rd_offset;
    end
  end

  // Decode the command per link
  logic [3:0] link_select;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_select[link] = command_valid && command_link == 2'(link);
      rearm[link] = link_select[link] && command_type == REARM;
    end
  end

  // Stage 1: buffer address, S plus the window index
  logic       stage1_valid;
  logic       stage1_header;
  logic [1:0] stage1_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      read_address <= '0;
      stage1_valid <= 1'b0;
      stage1_header <= 1'b0;
      stage1_link <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        read_request[link] <= link_select[link] && command_type == READ_WORD;
      end
      read_address <= stop_point[8*command_link +: 8] + command_offset;
      stage1_valid <= command_valid && (command_type == READ_WORD || command_type == READ_HEADER);
      stage1_header <= command_type == READ_HEADER;
      stage1_link <= command_link;
    end
  end

  // Stages 2 and 3 follow the buffer access and its output flops
  logic       stage2_valid;
  logic       stage2_header;
  logic [1:0] stage2_link;
  logic       stage3_valid;
  logic       stage3_header;
  logic [1:0] stage3_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_header <= 1'b0;
      stage2_link <= '0;
      stage3_valid <= 1'b0;
      stage3_header <= 1'b0;
      stage3_link <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_header <= stage1_header;
      stage2_link <= stage1_link;
      stage3_valid <= stage2_valid;
      stage3_header <= stage2_header;
      stage3_link <= stage2_link;
    end
  end

  // Select the buffer word or the link header into the output register
  logic [47:0] header;

  assign header = {30'h0, state[2*stage3_link +: 2], stop_point[8*stage3_link +: 8], freeze_point[8*stage3_link +: 8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_rd_data <= '0;
      sp_rd_data_valid <= 1'b0;
    end else begin
      sp_rd_data <= stage3_header ? header : read_data[48*stage3_link +: 48];
      sp_rd_data_valid <= stage3_valid;
    end
  end

endmodule
