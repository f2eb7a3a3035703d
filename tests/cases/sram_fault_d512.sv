// SRAM of 512 words of 64 bits with one March-detectable fault

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  string kind = "none";
  int fault_link = -1;
  int victim = 0;
  int aggressor = 0;
  int fault_bit = 0;
  int own_link = -1;
  bit chosen = 1'b0;
  int bist_entries = 0;
  logic active;

  // Find the link of this instance from its path (u_quadQ and g_lane[L])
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

    // Read the fault: stuck0, stuck1, coupling or decoder, its link, victim word, aggressor word and bit
    void'($value$plusargs("sram_fault=%s", kind));
    void'($value$plusargs("sram_fault_link=%d", fault_link));
    void'($value$plusargs("sram_fault_address=%d", victim));
    void'($value$plusargs("sram_fault_aggressor=%d", aggressor));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));

    path = $sformatf("%m");
    quad = digit_after(path, "u_quad");
    lane = digit_after(path, "g_lane[");
    if (quad < 0 || quad > 3 || lane < 0 || lane > 3) begin
      $error("sram_fault: no link in the instance path %s", path);
    end else begin
      own_link = 4 * quad + lane;
    end
    chosen = kind != "none" && own_link == fault_link;
    if (chosen) begin
      if (kind != "stuck0" && kind != "stuck1" && kind != "coupling" && kind != "decoder") begin
        $error("sram_fault: unknown fault %s", kind);
      end
      $display("sram_fault: %s at word %0d bit %0d (aggressor word %0d) in link %0d, %s", kind, victim, fault_bit,
               aggressor, own_link, path);
    end
  end

  // Drop the fault when the BIST select rises from 0 a second time, so that a rise from X at power-on
  // does not count
  logic bist_select_before = 1'bx;

  always @(A_BIST_EN) begin
    if (A_BIST_EN === 1'b1 && bist_select_before === 1'b0) bist_entries++;
    bist_select_before = A_BIST_EN;
  end
  assign active = chosen && bist_entries < 2;

  // Select the port that the macro takes, as the kit's model does
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Redirect the aggressor address of a decoder fault
  logic        redirect;
  logic [8:0]  port_address;
  logic [8:0]  bist_address;

  assign redirect = active && kind == "decoder";
  assign port_address = (redirect && A_ADDR == 9'(aggressor)) ? 9'(victim) : A_ADDR;
  assign bist_address = (redirect && A_BIST_ADDR == 9'(aggressor)) ? 9'(victim) : A_BIST_ADDR;

  logic [63:0] kit_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist_kit u_kit (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (port_address),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (kit_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Track the victim bit and whether the last read took the victim word
  logic victim_value = 1'b0;
  logic aggressor_value = 1'b0;
  logic victim_read = 1'b0;

  always @(posedge clock) begin
    if (enable && write && mask[fault_bit]) begin
      if (address == 9'(aggressor)) begin
        aggressor_value <= data[fault_bit];
        if (kind == "coupling" && active && aggressor_value === 1'b0 && data[fault_bit] === 1'b1) victim_value <= 1'b1;
      end
      if (address == 9'(victim)) victim_value <= data[fault_bit];
    end
    if (enable && read) victim_read <= address == 9'(victim);
  end

  // Override the victim bit on its reads
  logic override;
  logic forced;

  always_comb begin
    override = 1'b0;
    forced = 1'b0;
    if (active && victim_read) begin
      case (kind)
        "stuck0": override = 1'b1;
        "stuck1": begin
          override = 1'b1;
          forced = 1'b1;
        end
        "coupling": begin
          override = 1'b1;
          forced = victim_value;
        end
        default: ;
      endcase
    end
    A_DOUT = kit_dout;
    if (override) A_DOUT[fault_bit] = forced;
  end

endmodule
