// Readout drain arbiter

module lsm_drain_arb #(
  parameter int RETURN_DEPTH = 8,
  parameter int REARM_DELAY = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_busy,
  input  logic [31:0] link_state,
  input  logic [23:0] event_number,
  input  logic [31:0] event_orbit,
  input  logic [11:0] event_bx,
  input  logic [15:0] event_units,
  input  logic [8:0]  event_pre,
  input  logic [8:0]  event_post,
  input  logic [79:0] event_offsets,
  input  logic        rearm_all,
  output logic        rearm_all_done,
  output logic        cmd_valid,
  output logic [3:0]  cmd_link,
  output logic [1:0]  cmd_type,
  output logic [7:0]  cmd_offset,
  input  logic        rd_valid,
  input  logic [47:0] rd_data,
  output logic [31:0] daq_tdata,
  output logic        daq_tvalid,
  input  logic        daq_tready,
  output logic        daq_tlast,
  output logic        event_done,
  output logic        sending,
  output logic        busy
);

  localparam logic [1:0] CmdRead = 2'd0;
  localparam logic [1:0] CmdHeader = 2'd1;
  localparam logic [1:0] CmdRearm = 2'd2;

  localparam int PtrBits = $clog2(RETURN_DEPTH);
  localparam int CountBits = PtrBits + 1;

  typedef enum logic [3:0] {
    FmtIdle,
    FmtWait,
    FmtEvent0,
    FmtEvent1,
    FmtEvent2,
    FmtEvent3,
    FmtLinkHeader,
    FmtWordA,
    FmtWordB,
    FmtWordC,
    FmtTrailer,
    FmtDone
  } fmt_state_t;

  logic                 gated_clk;
  logic                 clock_enable;
  logic [15:0]          links_stopped;
  logic                 start;

  logic                 gen_active;
  logic                 gen_header;
  logic [3:0]           gen_link;
  logic [8:0]           gen_left;
  logic [7:0]           gen_offset;
  logic                 rearm_sweep;
  logic [3:0]           sweep_link;
  logic [CountBits-1:0] credits;
  logic                 credit_ok;
  logic                 issue_data;
  logic                 issue_rearm_line;
  logic [REARM_DELAY-1:0] line_valid;
  logic [3:0]           line_link [REARM_DELAY];
  logic                 line_push;

  logic [47:0]          fifo [RETURN_DEPTH];
  logic [PtrBits-1:0]   wr_ptr;
  logic [PtrBits-1:0]   rd_ptr;
  logic [CountBits-1:0] fifo_count;
  logic [47:0]          head;
  logic                 head_valid;
  logic                 pop;

  fmt_state_t           fmt_state;
  fmt_state_t           fmt_next;
  logic [3:0]           fmt_link;
  logic [8:0]           fmt_left;
  logic [31:0]          hold;
  logic                 marker_sent;
  logic                 push;
  logic [31:0]          push_data;
  logic                 push_last;
  logic                 push_trailer;
  logic                 in_ready;
  logic                 out_free;
  logic                 out_trailer;
  logic [31:0]          skid_data;
  logic                 skid_valid;
  logic                 skid_last;
  logic                 skid_trailer;
  logic [8:0]           window_size;
  logic [4:0]           link_offset;

  // Start once every link of the accepted event has stopped
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      links_stopped[l] = link_state[2*l +: 2] == 2'd2;
    end
  end

  assign start = event_busy & (&links_stopped) & (fmt_state == FmtIdle) & marker_sent & ~gen_active;
  assign window_size = event_pre + event_post;

  // Open the clock whenever any state is live or a start is pending
  assign clock_enable = (fmt_state != FmtIdle) | gen_active | rearm_sweep | cmd_valid | (|line_valid) | daq_tvalid | skid_valid | ~marker_sent | start | rearm_all | ~rst_n;

  lsm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Read commands, re-arms leave the delay line first
  assign credit_ok = credits < CountBits'(RETURN_DEPTH);
  assign issue_rearm_line = line_valid[REARM_DELAY-1];
  assign issue_data = gen_active & credit_ok & ~issue_rearm_line;
  assign line_push = issue_data & ~gen_header & gen_left == 9'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_link <= 4'h0;
      cmd_type <= CmdRead;
      cmd_offset <= 8'h00;
    end else if (issue_rearm_line) begin
      cmd_valid <= 1'b1;
      cmd_link <= line_link[REARM_DELAY-1];
      cmd_type <= CmdRearm;
      cmd_offset <= 8'h00;
    end else if (issue_data) begin
      cmd_valid <= 1'b1;
      cmd_link <= gen_link;
      cmd_type <= gen_header ? CmdHeader : CmdRead;
      cmd_offset <= gen_header ? 8'h00 : gen_offset;
    end else if (rearm_sweep) begin
      cmd_valid <= 1'b1;
      cmd_link <= sweep_link;
      cmd_type <= CmdRearm;
      cmd_offset <= 8'h00;
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  // Walk the links, header first, then the window from S - (pre + post)
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_header <= 1'b0;
      gen_link <= 4'h0;
      gen_left <= 9'h000;
      gen_offset <= 8'h00;
    end else if (start) begin
      gen_active <= 1'b1;
      gen_header <= 1'b1;
      gen_link <= 4'h0;
    end else if (issue_data) begin
      if (gen_header) begin
        gen_header <= 1'b0;
        gen_left <= window_size;
        gen_offset <= 8'(9'h100 - window_size);
      end else if (gen_left == 9'd1) begin
        gen_header <= 1'b1;
        gen_link <= gen_link + 4'h1;
        gen_active <= gen_link != 4'hF;
      end else begin
        gen_left <= gen_left - 9'd1;
        gen_offset <= gen_offset + 8'h01;
      end
    end
  end

  // Delay each re-arm until the link's last read has returned
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      for (int i = 0; i < REARM_DELAY; i++) begin
        line_link[i] <= 4'h0;
      end
    end else begin
      line_valid <= {line_valid[REARM_DELAY-2:0], line_push};
      line_link[0] <= gen_link;
      for (int i = 1; i < REARM_DELAY; i++) begin
        line_link[i] <= line_link[i-1];
      end
    end
  end

  // Re-arm every link after a BIST run
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm_sweep <= 1'b0;
      sweep_link <= 4'h0;
      rearm_all_done <= 1'b0;
    end else begin
      rearm_all_done <= 1'b0;
      if (rearm_sweep) begin
        sweep_link <= sweep_link + 4'h1;
        if (sweep_link == 4'hF) begin
          rearm_sweep <= 1'b0;
          rearm_all_done <= 1'b1;
        end
      end else if (rearm_all && !rearm_all_done && !gen_active && fmt_state == FmtIdle && line_valid == '0) begin
        rearm_sweep <= 1'b1;
        sweep_link <= 4'h0;
      end
    end
  end

  // Credits cover every read in flight and every word held
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (issue_data && !pop) begin
      credits <= credits + 1'b1;
    end else if (pop && !issue_data) begin
      credits <= credits - 1'b1;
    end
  end

  // Return buffer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      for (int i = 0; i < RETURN_DEPTH; i++) begin
        fifo[i] <= 48'h0;
      end
    end else if (rd_valid) begin
      fifo[wr_ptr] <= rd_data;
      wr_ptr <= wr_ptr + 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
    end else if (pop) begin
      rd_ptr <= rd_ptr + 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else if (rd_valid && !pop) begin
      fifo_count <= fifo_count + 1'b1;
    end else if (pop && !rd_valid) begin
      fifo_count <= fifo_count - 1'b1;
    end
  end

  assign head = fifo[rd_ptr];
  assign head_valid = fifo_count != '0;
  assign link_offset = event_offsets[5*fmt_link +: 5];

  // Build one beat per cycle
  always_comb begin
    fmt_next = fmt_state;
    push = 1'b0;
    push_data = 32'h0;
    push_last = 1'b0;
    push_trailer = 1'b0;
    pop = 1'b0;
    case (fmt_state)
      FmtIdle: begin
        if (!marker_sent) begin
          push = in_ready;
          push_data = 32'hA5A5_0001;
          push_last = 1'b1;
        end else if (start) begin
          fmt_next = FmtWait;
        end
      end
      FmtWait: begin
        if (head_valid) begin
          fmt_next = FmtEvent0;
        end
      end
      FmtEvent0: begin
        push = in_ready;
        push_data = {8'hEB, event_number};
        if (in_ready) begin
          fmt_next = FmtEvent1;
        end
      end
      FmtEvent1: begin
        push = in_ready;
        push_data = event_orbit;
        if (in_ready) begin
          fmt_next = FmtEvent2;
        end
      end
      FmtEvent2: begin
        push = in_ready;
        push_data = {event_units, 4'h0, event_bx};
        if (in_ready) begin
          fmt_next = FmtEvent3;
        end
      end
      FmtEvent3: begin
        push = in_ready;
        push_data = {7'h00, event_post, 7'h00, event_pre};
        if (in_ready) begin
          fmt_next = FmtLinkHeader;
        end
      end
      FmtLinkHeader: begin
        push = in_ready & head_valid;
        pop = push;
        push_data = {4'hA, fmt_link, head[7:0], head[15:8], 3'h0, link_offset};
        if (push) begin
          fmt_next = FmtWordA;
        end
      end
      FmtWordA: begin
        push = in_ready & head_valid;
        pop = push;
        push_data = head[31:0];
        if (push) begin
          fmt_next = FmtWordB;
        end
      end
      FmtWordB: begin
        if (fmt_left == 9'd0) begin
          push = in_ready;
          push_data = {16'h0000, hold[15:0]};
          if (push) begin
            fmt_next = fmt_link == 4'hF ? FmtTrailer : FmtLinkHeader;
          end
        end else begin
          push = in_ready & head_valid;
          pop = push;
          push_data = {head[15:0], hold[15:0]};
          if (push) begin
            fmt_next = FmtWordC;
          end
        end
      end
      FmtWordC: begin
        push = in_ready;
        push_data = hold;
        if (push) begin
          if (fmt_left != 9'd0) begin
            fmt_next = FmtWordA;
          end else if (fmt_link == 4'hF) begin
            fmt_next = FmtTrailer;
          end else begin
            fmt_next = FmtLinkHeader;
          end
        end
      end
      FmtTrailer: begin
        push = in_ready;
        push_data = {8'hEE, event_number};
        push_last = 1'b1;
        push_trailer = 1'b1;
        if (push) begin
          fmt_next = FmtDone;
        end
      end
      FmtDone: begin
        if (event_done) begin
          fmt_next = FmtIdle;
        end
      end
      default: fmt_next = FmtIdle;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_state <= FmtIdle;
      fmt_link <= 4'h0;
      fmt_left <= 9'h000;
      hold <= 32'h0;
      marker_sent <= 1'b0;
    end else begin
      fmt_state <= fmt_next;
      if (fmt_state == FmtIdle && push) begin
        marker_sent <= 1'b1;
      end
      if (start) begin
        fmt_link <= 4'h0;
      end
      if (fmt_state == FmtLinkHeader && push) begin
        fmt_left <= window_size;
      end
      if (fmt_state == FmtWordA && push) begin
        hold[15:0] <= head[47:32];
        fmt_left <= fmt_left - 9'd1;
      end
      if (fmt_state == FmtWordB && pop) begin
        hold <= head[47:16];
        fmt_left <= fmt_left - 9'd1;
      end
      if (push && (fmt_next == FmtLinkHeader || fmt_next == FmtTrailer) && fmt_state != FmtEvent3) begin
        fmt_link <= fmt_link + 4'h1;
      end
    end
  end

  // Output register with a skid entry, so daq_tready only loads these flops
  assign in_ready = ~skid_valid;
  assign out_free = ~daq_tvalid | daq_tready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      daq_tvalid <= 1'b0;
      daq_tdata <= 32'h0;
      daq_tlast <= 1'b0;
      out_trailer <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= 32'h0;
      skid_last <= 1'b0;
      skid_trailer <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        daq_tvalid <= 1'b1;
        daq_tdata <= skid_data;
        daq_tlast <= skid_last;
        out_trailer <= skid_trailer;
        skid_valid <= 1'b0;
      end else begin
        daq_tvalid <= push;
        daq_tdata <= push_data;
        daq_tlast <= push_last;
        out_trailer <= push_trailer;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_data <= push_data;
      skid_last <= push_last;
      skid_trailer <= push_trailer;
    end
  end

  assign event_done = daq_tvalid & daq_tready & out_trailer;
  assign sending = fmt_state != FmtIdle;
  assign busy = gen_active | rearm_sweep | cmd_valid | (|line_valid) | (fmt_state != FmtIdle);

endmodule
