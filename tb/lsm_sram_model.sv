// SRAM model with selectable faults

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);
  localparam int WIDTH = 48;

  // Kit model, renamed in a copy at build time
  logic [WIDTH-1:0] kit_dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist_kit u_kit (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DIN      (A_DIN),
    .A_DLY      (A_DLY),
    .A_DOUT     (kit_dout),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  // Fault selection
  string kind = "none";
  int link = -1;
  logic [31:0] links = 32'h0;
  int own_link = -1;
  int fault_bit = 5;
  int fault_word = 0;
  int fault_reads = 384;
  bit chosen = 1'b0;
  bit read0 = 1'b0;
  bit cell0 = 1'b0;
  bit cell1 = 1'b0;

  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return path.getc(i + key.len()) - "0";
    end
    return -1;
  endfunction

  // Find the link from u_quadN and g_lane[L] in the instance path, which a netlist keeps in flattened names
  initial begin
    string path;
    int quad;
    int lane;
    void'($value$plusargs("sram_defect=%s", kind));
    if ($value$plusargs("bist_fail_link=%d", link) && link >= 0 && link < 16) links = 32'h1 << link;
    void'($value$plusargs("bist_fail_links=%h", links));
    void'($value$plusargs("sram_defect_bit=%d", fault_bit));
    void'($value$plusargs("sram_defect_word=%d", fault_word));
    void'($value$plusargs("sram_defect_reads=%d", fault_reads));
    path = $sformatf("%m");
    quad = digit_after(path, "u_quad");
    lane = digit_after(path, "g_lane[");
    if (kind != "none") begin
      if (quad < 0 || quad > 3 || lane < 0 || lane > 3) $error("sram_model: no link in the instance path %s", path);
      else own_link = 4 * quad + lane;
      if (kind != "read0" && kind != "cell0" && kind != "cell1") $error("sram_model: unknown fault %s", kind);
      if (fault_bit < 0 || fault_bit >= WIDTH || fault_word < 0 || fault_word > 255)
        $error("sram_model: bit %0d or word %0d out of range", fault_bit, fault_word);
    end
    chosen = kind != "none" && own_link >= 0 && links[own_link];
    read0 = chosen && kind == "read0";
    cell0 = chosen && kind == "cell0";
    cell1 = chosen && kind == "cell1";
    if (chosen) $display("sram_model: %s, bit %0d, word %0d, in link %0d, %s", kind, fault_bit, fault_word, own_link, path);
  end

  // Port that the kit model takes
  logic       clock;
  logic       bist;
  logic       enable;
  logic       write;
  logic       read;
  logic [7:0] address;

  assign bist = A_BIST_EN == 1'b1;
  assign clock = bist ? A_BIST_CLK : A_CLK;
  assign enable = bist ? A_BIST_MEN : A_MEN;
  assign write = bist ? A_BIST_WEN : A_WEN;
  assign read = bist ? A_BIST_REN : A_REN;
  assign address = bist ? A_BIST_ADDR : A_ADDR;

  // Track operations at the kit model's own edge, with the same conditions on its read register
  int bist_reads = 0;
  bit cell_read = 1'b0;

  always @(posedge clock) begin
    if (enable == 1'b1 && write == 1'b1) begin
      if (read == 1'b1) cell_read <= 1'b0;
    end else if (enable == 1'b1 && read == 1'b1) begin
      cell_read <= (address == 8'(fault_word)) === 1'b1;
    end
    if (bist && enable == 1'b1 && read == 1'b1) bist_reads <= bist_reads + 1;
  end

  // A BIST start counts once BIST has read the whole array, so that a rise of the select from a random
  // start state before reset does not end the fault early
  bit second_start = 1'b0;

  always @(posedge A_BIST_EN) begin
    if (bist_reads >= 256) second_start <= 1'b1;
  end

  // Faulty read data bit
  logic read_fault;
  logic cell_fault;
  logic [WIDTH-1:0] clear_mask;
  logic [WIDTH-1:0] set_mask;

  assign read_fault = read0 && bist_reads < fault_reads;
  assign cell_fault = (cell0 || cell1) && !second_start && cell_read;
  assign clear_mask = (read_fault || (cell_fault && cell0)) ? WIDTH'(1) << fault_bit : '0;
  assign set_mask = (cell_fault && cell1) ? WIDTH'(1) << fault_bit : '0;
  assign A_DOUT = (kit_dout & ~clear_mask) | set_mask;

  // Report the end of the read fault
  bit read_fault_before = 1'b0;

  always @(read_fault) begin
    if (read_fault_before && !read_fault) $display("sram_model: read fault ended after %0d BIST reads", bist_reads);
    read_fault_before = read_fault;
  end
endmodule
