// Capture state and write pointer of one link

module lsm_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       freeze,
  input  logic       stop,
  input  logic       rearm,
  input  logic [8:0] pre,
  output logic [1:0] state,
  output logic       write_enable,
  output logic [7:0] write_address,
  output logic [7:0] freeze_point,
  output logic [7:0] stop_point,
  output logic       filled
);

  localparam logic [1:0] CAPTURING = 2'd0;
  localparam logic [1:0] POST_TRIGGER = 2'd1;
  localparam logic [1:0] STOPPED = 2'd2;

  logic       gated_clk;
  logic       stopped;
  logic       take_freeze;
  logic       take_stop;
  logic [8:0] written;

  assign stopped = state == STOPPED;
  assign take_freeze = freeze && state == CAPTURING;
  assign take_stop = stop && !stopped;
  assign write_enable = !stopped && !stop;

  // Run the capture registers only while they can change
  lsm_clock_gate u_gate (
    .clk         (clk),
    .enable      (!stopped || rearm),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CAPTURING;
      write_address <= '0;
      freeze_point <= '0;
      stop_point <= '0;
      written <= '0;
    end else begin
      if (write_enable) begin
        write_address <= write_address + 8'd1;
      end

      if (rearm) begin
        state <= CAPTURING;
      end else if (take_stop) begin
        state <= STOPPED;
      end else if (take_freeze) begin
        state <= POST_TRIGGER;
      end

      if (take_freeze) begin
        freeze_point <= write_address;
      end
      if (take_stop) begin
        stop_point <= write_address;
      end

      // Count words up to 256 since reset or re-arm
      if (rearm) begin
        written <= '0;
      end else if (write_enable && !written[8]) begin
        written <= written + 9'd1;
      end
    end
  end

  // Compare on the free-running clock, since pre can change while stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else begin
      filled <= written >= pre;
    end
  end

endmodule
