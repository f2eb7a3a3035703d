// Trigger match unit

module lsm_trig_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic [3:0]  tmg,
  input  logic [11:0] bx,
  input  logic [31:0] orbit,
  input  logic [15:0] link_err,
  input  logic        sw_trig,
  output logic        trig_request,
  output logic        arm_match
);

  localparam logic [2:0] RegCtrl = 3'd0;
  localparam logic [2:0] RegBx = 3'd1;
  localparam logic [2:0] RegOrbitValue = 3'd2;
  localparam logic [2:0] RegOrbitMask = 3'd3;
  localparam logic [2:0] RegTmg = 3'd4;
  localparam logic [2:0] RegLink = 3'd5;
  localparam logic [2:0] RegPrescale = 3'd6;
  localparam logic [2:0] RegCount = 3'd7;

  logic        gated_clk;
  logic        enable;
  logic        action;
  logic        use_sw;
  logic        use_link;
  logic [11:0] bx_value;
  logic [11:0] bx_mask;
  logic [31:0] orbit_value;
  logic [31:0] orbit_mask;
  logic [3:0]  tmg_value;
  logic [3:0]  tmg_mask;
  logic [15:0] link_mask;
  logic [15:0] prescale;
  logic [15:0] prescale_count;
  logic [15:0] pass_count;
  logic        match_q;
  logic        bx_hit;
  logic        orbit_hit;
  logic        tmg_hit;
  logic        link_hit;
  logic        match;
  logic        prescale_hit;
  logic        pass;

  // Run the unit only while it is enabled, written or finishing a match
  // The gate is also open during reset, so that a simulation from any start state clears the
  // registers behind it even where the reset starts low and never falls.
  lsm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | cfg_write | match_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Settings
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      action <= 1'b0;
      use_sw <= 1'b0;
      use_link <= 1'b0;
      bx_value <= 12'h000;
      bx_mask <= 12'h000;
      orbit_value <= 32'h0;
      orbit_mask <= 32'h0;
      tmg_value <= 4'h0;
      tmg_mask <= 4'h0;
      link_mask <= 16'h0;
      prescale <= 16'h0;
    end else if (cfg_write) begin
      case (cfg_addr)
        RegCtrl: begin
          enable <= cfg_wdata[0];
          action <= cfg_wdata[1];
          use_sw <= cfg_wdata[2];
          use_link <= cfg_wdata[3];
        end
        RegBx: begin
          bx_value <= cfg_wdata[11:0];
          bx_mask <= cfg_wdata[27:16];
        end
        RegOrbitValue: orbit_value <= cfg_wdata;
        RegOrbitMask: orbit_mask <= cfg_wdata;
        RegTmg: begin
          tmg_value <= cfg_wdata[3:0];
          tmg_mask <= cfg_wdata[11:8];
        end
        RegLink: link_mask <= cfg_wdata[15:0];
        RegPrescale: prescale <= cfg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Read back
  always_comb begin
    cfg_rdata = 32'h0;
    case (cfg_addr)
      RegCtrl: cfg_rdata[3:0] = {use_link, use_sw, action, enable};
      RegBx: cfg_rdata = {4'h0, bx_mask, 4'h0, bx_value};
      RegOrbitValue: cfg_rdata = orbit_value;
      RegOrbitMask: cfg_rdata = orbit_mask;
      RegTmg: cfg_rdata[11:0] = {tmg_mask, 4'h0, tmg_value};
      RegLink: cfg_rdata[15:0] = link_mask;
      RegPrescale: cfg_rdata[15:0] = prescale;
      default: cfg_rdata[15:0] = pass_count;
    endcase
  end

  // Compare every term
  assign bx_hit = ((bx ^ bx_value) & bx_mask) == 12'h000;
  assign orbit_hit = ((orbit ^ orbit_value) & orbit_mask) == 32'h0;
  assign tmg_hit = ((tmg ^ tmg_value) & tmg_mask) == 4'h0;
  assign link_hit = (link_err & link_mask) != 16'h0;
  assign match = enable & bx_hit & orbit_hit & tmg_hit & (link_hit | ~use_link) & (sw_trig | ~use_sw);

  // Prescale the matches
  assign prescale_hit = prescale_count == prescale;
  assign pass = match & prescale_hit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_count <= 16'h0;
    end else if (cfg_write && cfg_addr == RegPrescale) begin
      prescale_count <= 16'h0;
    end else if (match) begin
      prescale_count <= prescale_hit ? 16'h0 : prescale_count + 16'h1;
    end
  end

  // Match register and passed-match count
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= 1'b0;
    end else begin
      match_q <= pass;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= 16'h0;
    end else if (cfg_write && cfg_addr == RegCount) begin
      pass_count <= 16'h0;
    end else if (pass) begin
      pass_count <= pass_count + 16'h1;
    end
  end

  assign trig_request = match_q & ~action;
  assign arm_match = match_q & action;

endmodule
