// Failing SRAMs for the bist_fault runs of the extra bench
// This file is not part of the main bench: it binds a module into every instance of the kit's SRAM
// model, which is inside the design, and the sign-off command's main bench drives the design at its
// ports only. The sign-off configurations of both levels run it as an [[extra_bench]].

// The kit's SRAM model has no fault. This module is bound to the model and gives the SRAM of the link
// that +bist_fail_link=N names, or of each link in +bist_fail_links=MASK, the fault that +sram_defect
// names, so that the run can check BIST's flags against failing memories. A mutant can change the flag
// logic of one link alone, so the extra bench's two runs fault the SRAMs of every lane position between
// them. The module finds its link from the digits after u_quad and g_lane[ in its own path, which a
// netlist keeps in its flattened instance names. Without +sram_defect it does nothing.
//   read0          Bit +sram_defect_bit (default 5) of the read data held at 0 from power-up through
//                  the first +sram_defect_reads (default 384) BIST reads, which end halfway through the
//                  March's first read-1 element. The fault ends during the run on purpose, so that a
//                  flag which is cleared during the run instead of at its start is seen.
//   cell0, cell1   Bit +sram_defect_bit of word +sram_defect_word (default 0) stuck at 0 or 1, through
//                  the first BIST run. Only a read that writes nothing returns the cell; a write with
//                  the read enable returns the written data, as the kit's model does. So the fault is
//                  found only if BIST's write and read commands are both right.
// Both leave the fault before the run's second BIST start, which must find every flag cleared.
module lsm_tb_sram_defect (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [7:0] A_ADDR,
  input logic       A_BIST_CLK,
  input logic       A_BIST_EN,
  input logic       A_BIST_MEN,
  input logic       A_BIST_WEN,
  input logic       A_BIST_REN,
  input logic [7:0] A_BIST_ADDR
);
  localparam int WIDTH = 48;

  string kind = "none";
  int link = -1;
  logic [31:0] links = 32'h0;
  int own_link = -1;
  int defect_bit = 5;
  int defect_word = 0;
  int defect_reads = 384;
  bit chosen = 1'b0;

  // Return the digit that follows key in path, or -1
  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return path.getc(i + key.len()) - "0";
    end
    return -1;
  endfunction

  initial begin
    string path;
    int quad;
    int lane;
    void'($value$plusargs("sram_defect=%s", kind));
    if ($value$plusargs("bist_fail_link=%d", link) && link >= 0 && link < 16) links = 32'h1 << link;
    void'($value$plusargs("bist_fail_links=%h", links));
    void'($value$plusargs("sram_defect_bit=%d", defect_bit));
    void'($value$plusargs("sram_defect_word=%d", defect_word));
    void'($value$plusargs("sram_defect_reads=%d", defect_reads));
    path = $sformatf("%m");
    quad = digit_after(path, "u_quad");
    lane = digit_after(path, "g_lane[");
    if (kind != "none") begin
      if (quad < 0 || quad > 3 || lane < 0 || lane > 3) $error("sram_defect: no link in the instance path %s", path);
      else own_link = 4 * quad + lane;
      if (kind != "read0" && kind != "cell0" && kind != "cell1") $error("sram_defect: unknown fault %s", kind);
      if (defect_bit < 0 || defect_bit >= WIDTH || defect_word < 0 || defect_word > 255)
        $error("sram_defect: bit %0d or word %0d out of range", defect_bit, defect_word);
    end
    chosen = kind != "none" && own_link >= 0 && links[own_link];
    if (chosen) $display("sram_defect: %s, bit %0d, word %0d, in link %0d, %s", kind, defect_bit, defect_word, own_link, path);
  end

  // The port that the macro takes, as the kit's model selects it
  logic       clock;
  logic       enable;
  logic       write;
  logic       read;
  logic [7:0] address;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  // Count the BIST select's rises from 0 once the power-on reset is over, so that a rise from a
  // random or unknown start state does not count
  int bist_entries = 0;
  logic bist_select_before = 1'bx;

  always @(A_BIST_EN) begin
    if (lsm_tb.powered_up && A_BIST_EN === 1'b1 && bist_select_before === 1'b0) bist_entries++;
    bist_select_before = A_BIST_EN;
  end

  // The model takes an operation at each rising edge of its clock, a gated copy of clk_core. In a
  // netlist the model's inputs change in the same time step as that edge, so they are read at the
  // falling edge of clk_core before it, where they have settled, and the operation's effect is applied
  // at the falling edge after it, before any register takes the read data.
  bit took = 1'b0;
  bit op_enable = 1'b0;
  bit op_read = 1'b0;
  bit op_write = 1'b0;
  bit op_bist = 1'b0;
  logic [7:0] op_address = '0;
  bit cell_read = 1'b0;
  bit cell_fault = 1'b0;
  int bist_reads = 0;
  bit read_fault_done = 1'b0;
  event apply;

  always @(posedge clock) took = 1'b1;

  always @(negedge lsm_tb.clk_core) begin
    // The operation that the last rising edge took
    if (took && op_enable) begin
      if (op_read && !op_write) cell_read = op_address == 8'(defect_word);
      else if (op_read) cell_read = 1'b0;
      if (op_read && op_bist) bist_reads++;
    end
    took = 1'b0;
    cell_fault = chosen && (kind == "cell0" || kind == "cell1") && bist_entries < 2 && cell_read;
    if (chosen && kind == "read0" && !read_fault_done && bist_reads >= defect_reads) begin
      read_fault_done = 1'b1;
      $display("sram_defect: read fault ended after %0d BIST reads", bist_reads);
    end
    -> apply;
    // The operation that the next rising edge takes
    op_enable = enable === 1'b1;
    op_read = read === 1'b1;
    op_write = write === 1'b1;
    op_bist = A_BIST_EN === 1'b1;
    op_address = address;
  end

  // Force the chosen bit of the model's read data: read0 from power-up until its reads are counted,
  // the cell faults while the read data holds the stuck cell
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    initial begin
      #1;
      if (chosen && kind == "read0" && b == defect_bit) begin
        wait (lsm_tb.powered_up);
        force RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[b] = 1'b0;
        wait (read_fault_done);
        release RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[b];
      end
    end

    bit shown = 1'b0;

    always @(apply) begin
      if (b == defect_bit && cell_fault != shown) begin
        shown = cell_fault;
        if (shown && kind == "cell1") force RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[b] = 1'b1;
        else if (shown) force RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[b] = 1'b0;
        else release RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[b];
      end
    end
  end
endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist lsm_tb_sram_defect u_sram_defect (.*);
