// Memory BIST controller

module lsm_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic        bist_start,
  input  logic        event_busy,
  input  logic        drain_busy,
  input  logic [31:0] link_state,
  input  logic [15:0] link_fail,
  input  logic        rearm_done,
  output logic        bist_busy,
  output logic        halt,
  output logic        rearm_all,
  output logic        bist_en,
  output logic [7:0]  bist_addr,
  output logic        bist_bg,
  output logic        bist_value,
  output logic        bist_write,
  output logic        bist_read,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [15:0] fail_flags
);

  localparam logic [4:0] GuardCycles = 5'd16;

  typedef enum logic [3:0] {
    BistIdle,
    BistDrain,
    BistHalt,
    BistStop,
    BistEntry,
    BistMarch,
    BistExit,
    BistLeave,
    BistRearm,
    BistDone
  } bist_state_t;

  logic        gated_clk;
  logic        mbist_en_q;
  logic        mbist_en_prev;
  logic        start;
  bist_state_t state;
  logic [4:0]  wait_count;
  logic        wait_over;
  logic [15:0] links_stopped;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic        background;
  logic        op_read;
  logic        op_value;
  logic        op_last;
  logic        down;
  logic        addr_last;

  // Sample the BIST pin on the core clock, a high level at reset release counts as a rise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_en_q <= 1'b0;
      mbist_en_prev <= 1'b0;
    end else begin
      mbist_en_q <= mbist_en;
      mbist_en_prev <= mbist_en_q;
    end
  end

  assign start = (bist_start | (mbist_en_q & ~mbist_en_prev)) & (state == BistIdle);

  lsm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | (state != BistIdle) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      links_stopped[l] = link_state[2*l +: 2] == 2'd2;
    end
  end

  assign wait_over = wait_count == GuardCycles;

  // March C- element table
  assign op_read = element != 3'd0 && !second_op;
  assign op_value = second_op ^ (element == 3'd2 || element == 3'd4);
  assign op_last = element == 3'd0 || element == 3'd5 || second_op;
  assign down = element == 3'd3 || element == 3'd4;
  assign addr_last = down ? address == 8'h00 : address == 8'hFF;

  // Sequence the run
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BistIdle;
      wait_count <= 5'd0;
      halt <= 1'b0;
      rearm_all <= 1'b0;
      bist_en <= 1'b0;
      element <= 3'd0;
      address <= 8'h00;
      second_op <= 1'b0;
      background <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      fail_flags <= 16'h0;
    end else begin
      halt <= 1'b0;
      wait_count <= wait_over ? wait_count : wait_count + 5'd1;
      case (state)
        BistIdle: begin
          if (start) begin
            state <= BistDrain;
            wait_count <= 5'd0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
            fail_flags <= 16'h0;
          end
        end
        BistDrain: begin
          // Wait out the re-arms of the last drain so that none lands after the halt
          if (event_busy || drain_busy) begin
            wait_count <= 5'd0;
          end else if (wait_over) begin
            state <= BistHalt;
          end
        end
        BistHalt: begin
          halt <= 1'b1;
          wait_count <= 5'd0;
          state <= BistStop;
        end
        BistStop: begin
          if (wait_over && (&links_stopped)) begin
            state <= BistEntry;
            bist_en <= 1'b1;
            wait_count <= 5'd0;
          end
        end
        BistEntry: begin
          if (wait_over) begin
            state <= BistMarch;
            element <= 3'd0;
            address <= 8'h00;
            second_op <= 1'b0;
            background <= 1'b0;
          end
        end
        BistMarch: begin
          if (!op_last) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!addr_last) begin
              address <= down ? address - 8'h01 : address + 8'h01;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
            end else if (!background) begin
              element <= 3'd0;
              address <= 8'h00;
              background <= 1'b1;
            end else begin
              state <= BistExit;
              wait_count <= 5'd0;
            end
          end
        end
        BistExit: begin
          if (wait_over) begin
            state <= BistLeave;
            bist_en <= 1'b0;
            wait_count <= 5'd0;
          end
        end
        BistLeave: begin
          if (wait_over) begin
            state <= BistRearm;
            rearm_all <= 1'b1;
          end
        end
        BistRearm: begin
          if (rearm_done) begin
            state <= BistDone;
            rearm_all <= 1'b0;
          end
        end
        BistDone: begin
          state <= BistIdle;
          mbist_done <= 1'b1;
          mbist_fail <= |link_fail;
          fail_flags <= link_fail;
        end
        default: state <= BistIdle;
      endcase
    end
  end

  // Register each March operation onto the BIST command bus
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= 8'h00;
      bist_bg <= 1'b0;
      bist_value <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      bist_addr <= address;
      bist_bg <= background;
      bist_value <= op_value;
      bist_write <= state == BistMarch && !op_read;
      bist_read <= state == BistMarch && op_read;
    end
  end

  assign bist_busy = state != BistIdle;

endmodule
