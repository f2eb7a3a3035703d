// Freeze coordinator

module lsm_freeze_coord #(
  parameter int TRIG_UNITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TRIG_UNITS-1:0] trig_request,
  input  logic [TRIG_UNITS-1:0] arm_match,
  input  logic                  trig_enable,
  input  logic                  arm_required,
  input  logic                  arm_clear,
  input  logic                  bist_busy,
  input  logic                  bist_halt,
  input  logic [31:0]           link_state,
  input  logic [15:0]           link_filled,
  input  logic [8:0]            pre,
  input  logic [8:0]            post,
  input  logic [79:0]           offsets,
  input  logic [11:0]           bx,
  input  logic [31:0]           orbit,
  input  logic                  event_done,
  input  logic                  refused_clear,
  input  logic                  accepted_clear,
  output logic [15:0]           freeze,
  output logic [15:0]           stop,
  output logic                  event_busy,
  output logic                  armed,
  output logic [23:0]           event_number,
  output logic [31:0]           event_orbit,
  output logic [11:0]           event_bx,
  output logic [15:0]           event_units,
  output logic [8:0]            event_pre,
  output logic [8:0]            event_post,
  output logic [79:0]           event_offsets,
  output logic [31:0]           refused_count,
  output logic [31:0]           accepted_count
);

  logic [11:0] bx_at_match;
  logic [31:0] orbit_at_match;
  logic [15:0] links_ready;
  logic        any_request;
  logic        ready;
  logic        accept;
  logic        refuse;
  logic [31:0] trig_shift;
  logic [31:0] stop_shift;
  logic [8:0]  post_count;
  logic        stop_start;
  logic        halt_q;
  logic        refuse_q;
  logic        event_done_q;

  // Keep the counters of the match cycle for the event header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_at_match <= 12'h000;
      orbit_at_match <= 32'h0;
    end else begin
      bx_at_match <= bx;
      orbit_at_match <= orbit;
    end
  end

  // Decide acceptance from the match registers and registered status
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      links_ready[l] = link_state[2*l +: 2] == 2'd0 && link_filled[l];
    end
  end

  assign any_request = |trig_request;
  assign ready = trig_enable & (armed | ~arm_required) & ~event_busy & ~bist_busy & (&links_ready);
  assign accept = any_request & ready;
  assign refuse = any_request & trig_enable & ~ready;

  // Event in progress until the trailer handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_busy <= 1'b0;
    end else if (accept) begin
      event_busy <= 1'b1;
    end else if (event_done) begin
      event_busy <= 1'b0;
    end
  end

  // Arming, a match in the accepting cycle arms the next trigger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (|arm_match) begin
      armed <= 1'b1;
    end else if (accept || arm_clear) begin
      armed <= 1'b0;
    end
  end

  // Copy the event settings at acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_orbit <= 32'h0;
      event_bx <= 12'h000;
      event_units <= 16'h0;
      event_pre <= 9'h000;
      event_post <= 9'h000;
      event_offsets <= 80'h0;
    end else if (accept) begin
      event_orbit <= orbit_at_match;
      event_bx <= bx_at_match;
      event_units <= 16'(trig_request);
      event_pre <= pre;
      event_post <= post;
      event_offsets <= offsets;
    end
  end

  // Count from registered decisions, a cycle late, to keep the adders off the handshake and acceptance paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refuse_q <= 1'b0;
      event_done_q <= 1'b0;
    end else begin
      refuse_q <= refuse;
      event_done_q <= event_done;
    end
  end

  // Number events by the ones already drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_number <= 24'h0;
    end else if (event_done_q) begin
      event_number <= event_number + 24'h1;
    end
  end

  // Count refused and accepted requests, a write clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= 32'h0;
    end else if (refused_clear) begin
      refused_count <= 32'h0;
    end else if (refuse_q) begin
      refused_count <= refused_count + 32'h1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= 32'h0;
    end else if (accepted_clear) begin
      accepted_count <= 32'h0;
    end else if (trig_shift[0]) begin
      accepted_count <= accepted_count + 32'h1;
    end
  end

  // Time the stop strobe post cycles after stage 0
  assign stop_start = (accept && post == 9'h000) || post_count == 9'h001;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_count <= 9'h000;
    end else if (accept) begin
      post_count <= post;
    end else if (post_count != 9'h000) begin
      post_count <= post_count - 9'h001;
    end
  end

  // Trigger and stop shift registers, stage 0 is the coordinator register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_shift <= 32'h0;
      stop_shift <= 32'h0;
      halt_q <= 1'b0;
    end else begin
      trig_shift <= {trig_shift[30:0], accept};
      stop_shift <= {stop_shift[30:0], stop_start};
      halt_q <= bist_halt;
    end
  end

  // Tap each link at its offset, a BIST halt stops every link at once
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      freeze[l] = trig_shift[event_offsets[5*l +: 5]] | halt_q;
      stop[l] = stop_shift[event_offsets[5*l +: 5]] | halt_q;
    end
  end

endmodule
