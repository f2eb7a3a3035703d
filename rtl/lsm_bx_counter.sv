// Bunch-crossing and orbit counters

module lsm_bx_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tmg_bx_strobe,
  input  logic        tmg_bc0,
  input  logic        tmg_orbit_reset,
  input  logic        tmg_trigger,
  output logic [3:0]  tmg,
  output logic [11:0] bx,
  output logic [31:0] orbit
);

  // Register the timing word at the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmg <= 4'h0;
    end else begin
      tmg <= {tmg_trigger, tmg_orbit_reset, tmg_bc0, tmg_bx_strobe};
    end
  end

  // Count crossings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx <= 12'h000;
    end else if (tmg[1]) begin
      bx <= 12'h000;
    end else if (tmg[0]) begin
      bx <= bx + 12'h001;
    end
  end

  // Count orbits, orbit reset wins over BC0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orbit <= 32'h0;
    end else if (tmg[2]) begin
      orbit <= 32'h0;
    end else if (tmg[1]) begin
      orbit <= orbit + 32'h1;
    end
  end

endmodule
