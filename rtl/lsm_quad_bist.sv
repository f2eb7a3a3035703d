// Memory BIST command and compare of the partition

module lsm_quad_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sp_bist_en,
  input  logic [7:0]   sp_bist_addr,
  input  logic         sp_bist_bg,
  input  logic         sp_bist_value,
  input  logic         sp_bist_write,
  input  logic         sp_bist_read,
  input  logic [191:0] read_data,
  output logic         bist_select,
  output logic         bist_write,
  output logic         bist_read,
  output logic [7:0]   bist_address,
  output logic [47:0]  bist_write_data,
  output logic [3:0]   sp_bist_fail
);

  // Register the command at the partition edge
  logic bist_background;
  logic bist_value;
  logic bist_select_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_select_last <= 1'b0;
      bist_address <= '0;
      bist_background <= 1'b0;
      bist_value <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      bist_select <= sp_bist_en;
      bist_select_last <= bist_select;
      bist_address <= sp_bist_addr;
      bist_background <= sp_bist_bg;
      bist_value <= sp_bist_value;
      bist_write <= sp_bist_write;
      bist_read <= sp_bist_read;
    end
  end

  // Pattern: bit i of address a is value, or value ^ i[0] ^ a[0] on the checkerboard
  logic even_bit;
  logic odd_bit;

  assign even_bit = bist_value ^ (bist_background && bist_address[0]);
  assign odd_bit = bist_value ^ (bist_background && !bist_address[0]);
  assign bist_write_data = {24{odd_bit, even_bit}};

  // Delay the expected pattern to the read data flops
  logic       read_delayed [2];
  logic [1:0] expected_delayed [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed[0] <= 1'b0;
      read_delayed[1] <= 1'b0;
      expected_delayed[0] <= '0;
      expected_delayed[1] <= '0;
    end else begin
      read_delayed[0] <= bist_select && bist_read;
      read_delayed[1] <= read_delayed[0];
      expected_delayed[0] <= {odd_bit, even_bit};
      expected_delayed[1] <= expected_delayed[0];
    end
  end

  // Compare every SRAM; the flags clear when a run starts
  logic [47:0] expected;

  assign expected = {24{expected_delayed[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_bist_fail <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (bist_select && !bist_select_last) begin
          sp_bist_fail[link] <= 1'b0;
        end else if (read_delayed[1] && read_data[48*link +: 48] != expected) begin
          sp_bist_fail[link] <= 1'b1;
        end
      end
    end
  end

endmodule
