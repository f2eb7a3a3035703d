// One link: alignment, decode, capture and buffer

module lsm_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [39:0] rx_word,
  output logic [31:0] dec_data,
  output logic [3:0]  dec_k,
  output logic        dec_valid,
  output logic        dec_err,
  output logic        locked,
  output logic        error,
  input  logic [11:0] bx,
  input  logic [8:0]  pre,
  input  logic        freeze,
  input  logic        stop,
  input  logic        rearm,
  output logic [1:0]  state,
  output logic        filled,
  output logic [7:0]  freeze_point,
  output logic [7:0]  stop_point,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic [47:0] read_data,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [47:0] bist_write_data
);

  // Input register, one copy for the search and one for the shifter
  logic [39:0] current_shift;
  logic [39:0] previous_shift;
  logic [8:0]  current_search;
  logic [39:0] previous_search;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_shift <= '0;
      previous_shift <= '0;
      current_search <= '0;
      previous_search <= '0;
    end else begin
      current_shift <= rx_word;
      previous_shift <= current_shift;
      current_search <= rx_word[8:0];
      previous_search <= current_shift;
    end
  end

  // Count the first two words after reset
  // The search ignores the first window after reset, because its previous word is the register's
  // reset value and can join the first received bits into a false comma.
  logic [1:0] words_received;
  logic       search_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_received <= '0;
    end else if (!words_received[1]) begin
      words_received <= words_received + 2'd1;
    end
  end

  assign search_ready = words_received[1];

  // Comma search and alignment
  logic [39:0] comma;
  logic        found;
  logic        found_ready;
  logic [5:0]  lowest;
  logic        drop;
  logic [39:0] aligned;
  logic        aligned_valid;
  logic        aligned_first;

  lsm_comma_detect u_comma (
    .window (({current_search, previous_search})),
    .comma  (comma),
    .found  (found),
    .lowest (lowest)
  );

  assign found_ready = found && search_ready;

  lsm_word_align u_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .window        ({current_shift[38:0], previous_shift}),
    .comma         (comma),
    .found         (found_ready),
    .lowest        (lowest),
    .drop          (drop),
    .aligned       (aligned),
    .aligned_valid (aligned_valid),
    .aligned_first (aligned_first),
    .locked        (locked)
  );

  // Decode the four symbols
  logic [7:0] symbol_data [4];
  logic [3:0] symbol_control;
  logic [3:0] symbol_valid;
  logic [3:0] symbol_fits_minus;
  logic [3:0] symbol_fits_plus;
  logic [3:0] symbol_heavy;
  logic [3:0] symbol_light;

  for (genvar s = 0; s < 4; s++) begin : g_symbol
    lsm_dec8b10b u_dec (
      .symbol     (aligned[10*s +: 10]),
      .data       (symbol_data[s]),
      .control    (symbol_control[s]),
      .valid      (symbol_valid[s]),
      .fits_minus (symbol_fits_minus[s]),
      .fits_plus  (symbol_fits_plus[s]),
      .heavy      (symbol_heavy[s]),
      .light      (symbol_light[s])
    );
  end

  logic [31:0] decoded_data;
  logic [3:0]  decoded_control;
  logic [3:0]  decoded_valid;
  logic [3:0]  decoded_fits_minus;
  logic [3:0]  decoded_fits_plus;
  logic [3:0]  decoded_heavy;
  logic [3:0]  decoded_light;
  logic        decoded_word_valid;
  logic        decoded_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_data <= '0;
      decoded_control <= '0;
      decoded_valid <= '0;
      decoded_fits_minus <= '0;
      decoded_fits_plus <= '0;
      decoded_heavy <= '0;
      decoded_light <= '0;
      decoded_word_valid <= 1'b0;
      decoded_first <= 1'b0;
    end else begin
      decoded_data <= {symbol_data[3], symbol_data[2], symbol_data[1], symbol_data[0]};
      decoded_control <= symbol_control;
      decoded_valid <= symbol_valid;
      decoded_fits_minus <= symbol_fits_minus;
      decoded_fits_plus <= symbol_fits_plus;
      decoded_heavy <= symbol_heavy;
      decoded_light <= symbol_light;
      decoded_word_valid <= aligned_valid;
      decoded_first <= aligned_first;
    end
  end

  // Running disparity through the word; unknown after a new offset
  logic       disparity_known;
  logic       disparity_plus;
  logic       known_after;
  logic       plus_after;
  logic [3:0] symbol_error;
  logic       word_error;

  always_comb begin
    logic known;
    logic plus;
    known = disparity_known && !decoded_first;
    plus = disparity_plus;
    for (int s = 0; s < 4; s++) begin
      symbol_error[s] = !decoded_valid[s] || (known && (plus ? !decoded_fits_plus[s] : !decoded_fits_minus[s]));
      known = known || decoded_heavy[s] || decoded_light[s];
      plus = decoded_heavy[s] || (plus && !decoded_light[s]);
    end
    known_after = known;
    plus_after = plus;
  end

  assign word_error = |symbol_error;

  // Drop lock on the fourth delivered error word in a row
  logic [1:0] error_run;

  assign drop = decoded_word_valid && word_error && error_run == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_known <= 1'b0;
      disparity_plus <= 1'b0;
      error_run <= '0;
      dec_data <= '0;
      dec_k <= '0;
      dec_valid <= 1'b0;
      dec_err <= 1'b0;
      error <= 1'b0;
    end else begin
      disparity_known <= known_after;
      disparity_plus <= plus_after;
      if (decoded_word_valid && word_error) begin
        error_run <= error_run + 2'd1;
      end else begin
        error_run <= '0;
      end
      dec_data <= decoded_data;
      dec_k <= decoded_control;
      dec_valid <= decoded_word_valid;
      dec_err <= word_error;
      error <= decoded_word_valid && word_error;
    end
  end

  // Capture control
  logic       write_enable;
  logic [7:0] write_address;

  lsm_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .freeze        (freeze),
    .stop          (stop),
    .rearm         (rearm),
    .pre           (pre),
    .state         (state),
    .write_enable  (write_enable),
    .write_address (write_address),
    .freeze_point  (freeze_point),
    .stop_point    (stop_point),
    .filled        (filled)
  );

  // Ring buffer; a capture write wins over a read of a running link
  logic read_pending;
  logic bist_busy;
  logic sram_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
  end

  lsm_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (write_enable || read_request || read_pending || bist_select || bist_busy),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  lsm_sram u_sram (
    .clk             (sram_clk),
    .rst_n           (rst_n),
    .bist_select     (bist_select),
    .write           (write_enable),
    .read            (read_request && !write_enable),
    .address         (write_enable ? write_address : read_address),
    .write_data      ({bx, dec_k, dec_data}),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data),
    .bist_busy       (bist_busy)
  );

endmodule
