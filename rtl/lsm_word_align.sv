// Lock tracking and word shifter

module lsm_word_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [78:0] window,
  input  logic [39:0] comma,
  input  logic        found,
  input  logic [5:0]  lowest,
  input  logic        drop,
  output logic [39:0] aligned,
  output logic        aligned_valid,
  output logic        aligned_first,
  output logic        locked
);

  logic [5:0] offset;
  logic [5:0] shift_offset;
  logic [5:0] candidate;
  logic [1:0] repeats;
  logic       realign;

  logic [5:0] offset_next;
  logic [5:0] candidate_next;
  logic [1:0] repeats_next;
  logic       locked_next;
  logic       realign_next;
  logic       at_offset;

  // Pad to 64 positions so that no read passes the end
  logic [63:0] comma_padded;
  logic [102:0] window_padded;

  assign comma_padded = {24'h0, comma};
  assign window_padded = {24'h0, window};
  assign at_offset = comma_padded[offset];

  // Apply the lock rules to this window
  always_comb begin
    offset_next = offset;
    candidate_next = candidate;
    repeats_next = repeats;
    locked_next = locked;
    realign_next = 1'b0;
    if (!locked) begin
      if (found) begin
        offset_next = lowest;
        locked_next = 1'b1;
        realign_next = 1'b1;
        repeats_next = '0;
      end
    end else if (drop) begin
      locked_next = 1'b0;
      repeats_next = '0;
    end else if (at_offset) begin
      repeats_next = '0;
    end else if (found) begin
      if (repeats != 2'd0 && lowest == candidate) begin
        if (repeats == 2'd2) begin
          offset_next = lowest;
          realign_next = 1'b1;
          repeats_next = '0;
        end else begin
          repeats_next = repeats + 2'd1;
        end
      end else begin
        candidate_next = lowest;
        repeats_next = 2'd1;
      end
    end
  end

  // The shifter takes its own copy of the offset, to keep the lock loop lightly loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      shift_offset <= '0;
      candidate <= '0;
      repeats <= '0;
      locked <= 1'b0;
      realign <= 1'b0;
    end else begin
      offset <= offset_next;
      shift_offset <= offset_next;
      candidate <= candidate_next;
      repeats <= repeats_next;
      locked <= locked_next;
      realign <= realign_next;
    end
  end

  // Shift by the registered offset; the tags travel with the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= '0;
      aligned_valid <= 1'b0;
      aligned_first <= 1'b0;
    end else begin
      aligned <= window_padded[{1'b0, shift_offset} +: 40];
      aligned_valid <= locked;
      aligned_first <= realign;
    end
  end

endmodule
