// Link spy-and-capture monitor testbench

`timescale 1ns / 1ps

module lsm_tb;
  import lsm_ref_pkg::*;

  // Cycles of history kept for the window checks, enough for a drain under back-pressure
  localparam int HISTORY = 32768;
  // Cycles after a core reset release in which no comma and no timing word is sent
  localparam int SETTLE = 16;
  // Time from zero to the power-on reset, long enough for every reset synchronizer to fill
  localparam int POWER_ON_NS = 100;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABANDONED = 2;
  localparam int RESP_HUNG = 3;

  localparam logic [2:0] FORM_NATURAL = 3'd0;
  localparam logic [2:0] FORM_NEG = 3'd1;
  localparam logic [2:0] FORM_POS = 3'd2;
  localparam logic [2:0] FORM_RAW = 3'd3;
  localparam logic [2:0] FORM_WAIT_NEG = 3'd4;
  localparam logic [2:0] FORM_WAIT_POS = 3'd5;
  localparam logic [2:0] FORM_WRONG = 3'd6;

  // ---------------------------------------------------------------
  // Ports and the design
  // ---------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ahb_n = 1'b1;
  logic [639:0] rx_data = '0;
  wire [511:0] dec_data;
  wire [63:0] dec_k;
  wire [15:0] dec_valid;
  wire [15:0] dec_err;
  logic tmg_bx_strobe = 1'b0;
  logic tmg_bc0 = 1'b0;
  logic tmg_orbit_reset = 1'b0;
  logic tmg_trigger = 1'b0;
  wire [31:0] daq_tdata;
  wire daq_tvalid;
  logic daq_tready = 1'b1;
  wire daq_tlast;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic mbist_en = 1'b0;
  wire mbist_done;
  wire mbist_fail;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  lsm_top dut (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(rst_core_n),
    .rst_ahb_n(rst_ahb_n),
    .rx_data(rx_data),
    .dec_data(dec_data),
    .dec_k(dec_k),
    .dec_valid(dec_valid),
    .dec_err(dec_err),
    .tmg_bx_strobe(tmg_bx_strobe),
    .tmg_bc0(tmg_bc0),
    .tmg_orbit_reset(tmg_orbit_reset),
    .tmg_trigger(tmg_trigger),
    .daq_tdata(daq_tdata),
    .daq_tvalid(daq_tvalid),
    .daq_tready(daq_tready),
    .daq_tlast(daq_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // ---------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 7.2727;
  int errors = 0;
  int max_prints = 40;
  longint cyc = 0;
  longint ahb_cyc = 0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= max_prints) $display("ERROR cycle %0d: %s", cyc, text);
    if (errors == max_prints) $display("further errors are counted but not printed");
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cyc, text);
  endfunction

  // Loop bounds that the compiler can't fold, so that it does not unroll long sequences of accesses
  int unit_count = TRIG_UNITS;
  int loop_zero = 0;

  function automatic int urand(int n);
    return (n <= 1) ? 0 : int'($urandom % n);
  endfunction

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial forever #10 clk_ahb = ~clk_ahb;

  always @(posedge clk_core) cyc <= cyc + 1;
  always @(posedge clk_ahb) ahb_cyc <= ahb_cyc + 1;

  // Rising edges of clk_ahb since rst_ahb_n rose, up to 3
  int ahb_edges_since_release = 0;
  always @(posedge clk_ahb or negedge rst_ahb_n) begin
    if (!rst_ahb_n) ahb_edges_since_release <= 0;
    else if (ahb_edges_since_release < 3) ahb_edges_since_release <= ahb_edges_since_release + 1;
  end

  // ---------------------------------------------------------------
  // Link stimulus
  // ---------------------------------------------------------------

  typedef struct packed {
    logic k;
    logic [7:0] code;
    logic [2:0] form;
    logic [9:0] flip;
  } tx_symbol_t;

  typedef struct packed {
    longint edge_sampled;
    logic [31:0] data;
    logic [3:0] k;
  } tx_record_t;

  logic [255:0] line_bits [LINKS];
  int line_count [LINKS];
  bit tx_rd_pos [LINKS];
  int pending_slip [LINKS];
  bit directed_from1 [LINKS];
  bit comma_block [LINKS];
  tx_symbol_t directed [LINKS][$];
  logic [39:0] raw_queue [LINKS][$];
  tx_record_t tx_records [LINKS][$];
  int comma_percent = 25;
  int control_percent = 2;

  function automatic tx_symbol_t data_symbol(logic [7:0] code);
    tx_symbol_t s;
    s.k = 1'b0;
    s.code = code;
    s.form = FORM_NATURAL;
    s.flip = '0;
    return s;
  endfunction

  function automatic tx_symbol_t control_symbol(logic [7:0] code);
    tx_symbol_t s;
    s = data_symbol(code);
    s.k = 1'b1;
    return s;
  endfunction

  function automatic tx_symbol_t comma_symbol();
    return control_symbol(8'hBC);
  endfunction

  function automatic tx_symbol_t raw_symbol(logic [9:0] value);
    tx_symbol_t s;
    s = data_symbol(8'h00);
    s.form = FORM_RAW;
    s.flip = value;
    return s;
  endfunction

  // Random payload; K28.7 is left out so that no comma appears off the symbol grid
  function automatic tx_symbol_t random_symbol(int l, int position, bit quiet);
    logic [7:0] controls [10] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hDC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    if (position == 0 && !quiet && !comma_block[l] && urand(100) < comma_percent) return comma_symbol();
    if (position != 0 && urand(100) < control_percent) return control_symbol(controls[urand(10)]);
    return data_symbol(8'($urandom));
  endfunction

  // Encode as the transmitter does; its disparity follows the symbol it meant to send
  function automatic logic [9:0] tx_encode(int l, tx_symbol_t sym);
    logic [9:0] s;
    int n;
    case (sym.form)
      FORM_NEG: s = encode_symbol(sym.k, sym.code, 1'b0);
      FORM_POS: s = encode_symbol(sym.k, sym.code, 1'b1);
      FORM_RAW: s = sym.flip;
      FORM_WRONG: s = encode_symbol(sym.k, sym.code, !tx_rd_pos[l]);
      default: s = encode_symbol(sym.k, sym.code, tx_rd_pos[l]);
    endcase
    n = $countones(s);
    if (n > 5) tx_rd_pos[l] = 1'b1;
    if (n < 5) tx_rd_pos[l] = 1'b0;
    if (sym.form != FORM_RAW) s = s ^ sym.flip;
    return s;
  endfunction

  bit latency_measuring = 1'b0;

  function automatic void append_word(int l, longint e, bit quiet);
    logic [39:0] bits;
    logic [31:0] data;
    logic [3:0] kflags;
    bit clean;
    tx_symbol_t sym;
    tx_record_t record;
    clean = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (directed[l].size() > 0 && !(directed_from1[l] && s == 0)) begin
        sym = directed[l][0];
        if ((sym.form == FORM_WAIT_NEG && tx_rd_pos[l]) || (sym.form == FORM_WAIT_POS && !tx_rd_pos[l])) begin
          // D.0.1 is unbalanced, so it turns the disparity round
          sym = data_symbol(8'h20);
        end else begin
          void'(directed[l].pop_front());
          if (sym.form == FORM_WAIT_NEG || sym.form == FORM_WAIT_POS) sym.form = FORM_NATURAL;
        end
      end else begin
        sym = random_symbol(l, s, quiet);
      end
      if (quiet && sym.k && sym.code == 8'hBC) sym = data_symbol(8'($urandom));
      if (sym.form != FORM_NATURAL || sym.flip != 0) clean = 1'b0;
      bits[10*s +: 10] = tx_encode(l, sym);
      data[8*s +: 8] = sym.code;
      kflags[s] = sym.k;
    end
    line_bits[l] = line_bits[l] | ({216'b0, bits} << line_count[l]);
    if (clean && !quiet && latency_measuring) begin
      record.edge_sampled = e + 1 + line_count[l] / 40;
      record.data = data;
      record.k = kflags;
      tx_records[l].push_back(record);
      if (tx_records[l].size() > 12) void'(tx_records[l].pop_front());
    end
    line_count[l] += 40;
  endfunction

  // Raw word for the next rising edge; a slip of +1 inserts a bit, -1 drops one
  function automatic logic [39:0] draw_raw(int l, longint e, bit quiet);
    logic [39:0] raw;
    int used;
    // Queued raw words stand in for the line, which resumes at the same bit phase
    if (raw_queue[l].size() > 0) begin
      tx_records[l].delete();
      return raw_queue[l].pop_front();
    end
    while (line_count[l] < 81) append_word(l, e, quiet);
    if (pending_slip[l] > 0) begin
      raw = {line_bits[l][38:0], 1'($urandom)};
      used = 39;
      tx_records[l].delete();
    end else if (pending_slip[l] < 0) begin
      raw = line_bits[l][40:1];
      used = 41;
      tx_records[l].delete();
    end else begin
      raw = line_bits[l][39:0];
      used = 40;
    end
    pending_slip[l] = 0;
    line_bits[l] = line_bits[l] >> used;
    line_count[l] -= used;
    return raw;
  endfunction

  // Alternating bits decode as D.21.5 or D.10.2 at every offset, so filler
  // words are valid and balanced wherever a link is aligned
  localparam logic [39:0] FILLER = 40'h55_5555_5555;

  // Queue four raw words that show the pattern at one window position, in
  // one window only; returns the real commas in the windows they make.
  // Two filler words follow, so that the word errors of two patterns are
  // always parted by a clean word and a locked link never drops.
  function automatic int queue_pattern(int l, logic [9:0] pattern, int position);
    logic [79:0] window;
    logic [39:0] previous;
    int commas;
    window = {FILLER, FILLER};
    window[position +: 10] = pattern;
    previous = (raw_queue[l].size() > 0) ? raw_queue[l][$] : FILLER;
    commas = $countones(comma_positions({window[39:0], previous}));
    commas += $countones(comma_positions(window));
    commas += $countones(comma_positions({FILLER, window[79:40]}));
    raw_queue[l].push_back(window[39:0]);
    raw_queue[l].push_back(window[79:40]);
    raw_queue[l].push_back(FILLER);
    raw_queue[l].push_back(FILLER);
    return commas;
  endfunction

  // Every one-bit change of both K28.5 forms at all 40 positions on every
  // link, each in that many windows in a row. The loop is flat because the
  // simulator unrolls short nested loops, which here took gigabytes to build.
  function automatic int queue_near_misses(int repeats);
    logic [9:0] pattern;
    int l;
    int position;
    int flipped;
    int commas;
    commas = 0;
    for (int n = 0; n < 2 * 10 * OFFSETS * LINKS; n++) begin
      l = n % LINKS;
      position = (n / LINKS) % OFFSETS;
      flipped = (n / (LINKS * OFFSETS)) % 10;
      pattern = ((n < 10 * OFFSETS * LINKS) ? K28_5_NEG : K28_5_POS) ^ (10'h1 << flipped);
      for (int r = 0; r < repeats; r++) commas += queue_pattern(l, pattern, position);
    end
    return commas;
  endfunction

  // ---------------------------------------------------------------
  // Link model and decoded-word checker
  // ---------------------------------------------------------------

  // A lock change may show up to two words early or late, so each word is
  // also decoded with the model states of the two windows on either side.
  localparam int SHIFTS = 5;
  localparam int CENTRE = 2;

  typedef struct packed {
    logic filled;
    logic quiet;
    logic valid;
    decoded_t word;
  } link_expect_t;

  logic [39:0] prev_raw [LINKS];
  lock_state_t lock_now [LINKS];
  rd_t model_rd [LINKS];
  logic [5:0] model_rd_offset [LINKS];
  logic [79:0] window_ring [LINKS][8];
  bit quiet_ring [LINKS][8];
  lock_state_t state_ring [LINKS][8];
  decoded_t decoded_ring [LINKS][8];
  longint window_count [LINKS];
  rd_t shift_rd [LINKS][SHIFTS];
  logic [5:0] shift_offset [LINKS][SHIFTS];
  link_expect_t expect_ring [LINKS][8][SHIFTS];
  longint expect_edge [LINKS][8];
  int stable_windows [LINKS];
  int shift_used [SHIFTS];
  int trace_link = -1;

  // Events of the model, for the directed tests
  int model_locks [LINKS];
  int model_drops [LINKS];
  int model_relocks [LINKS];
  int model_second_candidates [LINKS];
  int model_rule1_at [LINKS][OFFSETS];
  int model_rule3_at [LINKS][OFFSETS];
  int latency_at [LINKS][OFFSETS];
  bit symbol_seen [1024];
  int latency_min = 1000;
  int latency_max = -1;
  int link_words_checked = 0;

  logic [35:0] hist_word [LINKS][HISTORY];
  logic [1:0] hist_flags [LINKS][HISTORY];

  function automatic int hidx(longint e);
    return int'(((e % HISTORY) + HISTORY) % HISTORY);
  endfunction

  function automatic void reset_link_model(int l);
    lock_now[l] = LOCK_RESET;
    model_rd[l] = RD_UNKNOWN;
    model_rd_offset[l] = '0;
    for (int k = 0; k < SHIFTS; k++) begin
      shift_rd[l][k] = RD_UNKNOWN;
      shift_offset[l][k] = '0;
    end
    stable_windows[l] = 0;
    tx_records[l].delete();
  endfunction

  // Expected words of the window sampled two windows before edge se
  function automatic void expect_delayed(int l, longint se);
    longint j;
    longint driven;
    int slot;
    int r;
    lock_state_t state;
    rd_t rd;
    decoded_t word;
    j = window_count[l] - 3;
    driven = se - 2 + WINDOW_TO_DRIVE;
    slot = int'(driven % 8);
    expect_edge[l][slot] = driven;
    r = int'(j % 8);
    if (j < 2 || quiet_ring[l][r]) begin
      for (int k = 0; k < SHIFTS; k++) begin
        expect_ring[l][slot][k] = '0;
        expect_ring[l][slot][k].filled = 1'b1;
        expect_ring[l][slot][k].quiet = 1'b1;
        shift_rd[l][k] = RD_UNKNOWN;
      end
      return;
    end
    for (int k = 0; k < SHIFTS; k++) begin
      if (k == CENTRE) begin
        state = state_ring[l][r];
        word = decoded_ring[l][r];
      end else begin
        state = state_ring[l][int'((j + k - CENTRE) % 8)];
        if (state.offset != shift_offset[l][k]) shift_rd[l][k] = RD_UNKNOWN;
        shift_offset[l][k] = state.offset;
        rd = shift_rd[l][k];
        word = decode_word(align_word(window_ring[l][r], state.offset), rd);
        shift_rd[l][k] = rd;
      end
      expect_ring[l][slot][k].filled = 1'b1;
      expect_ring[l][slot][k].quiet = 1'b0;
      expect_ring[l][slot][k].valid = state.locked;
      expect_ring[l][slot][k].word = word;
    end
  endfunction

  // One search window of link l, sampled at edge se; its word is driven from se+3
  function automatic void model_window(int l, logic [39:0] raw, longint se, bit quiet);
    logic [79:0] window;
    logic [39:0] commas;
    lock_state_t previous;
    decoded_t word;
    rd_t rd;
    int r;
    window = {raw, prev_raw[l]};
    prev_raw[l] = raw;
    r = int'(window_count[l] % 8);
    window_ring[l][r] = window;
    quiet_ring[l][r] = quiet;
    if (quiet) reset_link_model(l);
    state_ring[l][r] = lock_now[l];

    if (!quiet) begin
      if (lock_now[l].offset != model_rd_offset[l]) model_rd[l] = RD_UNKNOWN;
      model_rd_offset[l] = lock_now[l].offset;
      rd = model_rd[l];
      word = decode_word(align_word(window, lock_now[l].offset), rd);
      if (lock_now[l].locked) for (int i = 0; i < 4; i++) symbol_seen[align_word(window, lock_now[l].offset)[10*i +: 10]] = 1'b1;
      model_rd[l] = rd;
      decoded_ring[l][r] = word;
      commas = comma_positions(window);
      previous = lock_now[l];
      lock_now[l] = lock_step(lock_now[l], commas, word.err);
      if (!previous.locked && lock_now[l].locked) begin
        model_locks[l]++;
        model_rule1_at[l][lock_now[l].offset]++;
      end
      if (previous.locked && !lock_now[l].locked) model_drops[l]++;
      if (previous.locked && lock_now[l].locked && previous.offset != lock_now[l].offset) begin
        model_relocks[l]++;
        model_rule3_at[l][lock_now[l].offset]++;
      end
      if (lock_now[l].locked && lock_now[l].candidate_count == 2 && previous.candidate_count == 1) model_second_candidates[l]++;
      if (lock_now[l] == previous && previous.locked && !word.err) stable_windows[l]++;
      else stable_windows[l] = 0;
      if (l == trace_link) begin
        $display("[%0d] link %0d window %0d: commas %h, state locked %b offset %0d, aligned %h word %h err %b, next locked %b offset %0d",
                 cyc, l, window_count[l], commas, previous.locked, previous.offset, align_word(window, previous.offset), word.data, word.err,
                 lock_now[l].locked, lock_now[l].offset);
      end
    end
    window_count[l]++;
    expect_delayed(l, se);
  endfunction

  function automatic bit word_matches(link_expect_t x, logic v, logic [31:0] d, logic [3:0] k, logic er);
    if (v !== x.valid) return 1'b0;
    if (!v) return 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (x.word.known[s] && (d[8*s +: 8] !== x.word.data[8*s +: 8] || k[s] !== x.word.k[s])) return 1'b0;
    end
    return er === x.word.err;
  endfunction

  function automatic void observe_links(longint e, bit in_reset);
    logic v;
    logic [31:0] d;
    logic [3:0] k;
    logic er;
    int slot;
    bit ok;
    int latency;
    link_expect_t x;
    slot = int'(e % 8);
    for (int l = 0; l < LINKS; l++) begin
      v = dec_valid[l];
      d = dec_data[32*l +: 32];
      k = dec_k[4*l +: 4];
      er = dec_err[l];
      hist_word[l][hidx(e)] = {k, d};
      hist_flags[l][hidx(e)] = {v, er};
      if (in_reset) begin
        if (v !== 1'b0 && core_reset_cycles > 1) report_error($sformatf("link %0d: dec_valid not low during core reset", l));
        continue;
      end
      if (expect_edge[l][slot] != e || !expect_ring[l][slot][CENTRE].filled) continue;
      x = expect_ring[l][slot][CENTRE];
      if (x.quiet) begin
        if (v !== 1'b0) report_error($sformatf("link %0d: dec_valid high with no comma since the core reset", l));
        continue;
      end
      ok = 1'b0;
      for (int n = 0; n < SHIFTS; n++) begin
        int shift;
        shift = (n == 0) ? CENTRE : ((n <= CENTRE) ? CENTRE - n : n);
        if (word_matches(expect_ring[l][slot][shift], v, d, k, er)) begin
          ok = 1'b1;
          shift_used[shift]++;
          break;
        end
      end
      if (l == trace_link) $display("[%0d] link %0d driven: valid %b data %h k %h err %b", e, l, v, d, k, er);
      if (v === 1'b1) link_words_checked++;
      if (!ok) begin
        report_error($sformatf("link %0d: decoded word valid=%b data=%h k=%h err=%b, model valid=%b data=%h k=%h err=%b known=%b",
                               l, v, d, k, er, x.valid, x.word.data, x.word.k, x.word.err, x.word.known));
      end else if (v === 1'b1 && latency_measuring && stable_windows[l] > 4 && x.word.known == 4'hF) begin
        int found;
        int index;
        found = 0;
        index = 0;
        for (int i = 0; i < tx_records[l].size(); i++) begin
          if (tx_records[l][i].data == d && tx_records[l][i].k == k) begin
            found++;
            index = i;
          end
        end
        // Repeated words give no latency
        if (found == 1) begin
          latency = int'(e + 1 - tx_records[l][index].edge_sampled);
          latency_at[l][lock_now[l].offset] = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          if (latency != LINK_LATENCY) note($sformatf("link %0d at offset %0d: latency %0d cycles on word %h", l, lock_now[l].offset, latency, d));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Timing word and counters
  // ---------------------------------------------------------------

  counters_t counters_after [HISTORY];
  logic [3:0] tmg_after [HISTORY];
  bit bx_strobe_on = 1'b1;
  int bc0_period = 3564;
  int bc0_phase = 0;
  bit trigger_pulse [longint];
  bit orbit_reset_pulse [longint];
  bit bc0_pulse [longint];

  // Counters after the last edge the core cycle has seen; a test thread may
  // run between a rising edge and the falling edge where that edge is modelled.
  function automatic counters_t counters_now();
    return counters_after[hidx(cyc - 1)];
  endfunction

  function automatic void update_counters(longint e, bit in_reset);
    if (in_reset) begin
      counters_after[hidx(e)] = '0;
      tmg_after[hidx(e)] = '0;
    end else begin
      counters_after[hidx(e)] = counters_step(counters_after[hidx(e-1)], tmg_after[hidx(e-1)]);
      tmg_after[hidx(e)] = {tmg_trigger, tmg_orbit_reset, tmg_bc0, tmg_bx_strobe};
    end
  endfunction

  function automatic void drive_timing(longint e, bit quiet);
    longint se;
    se = e + 1;
    tmg_bx_strobe = 1'b0;
    tmg_bc0 = 1'b0;
    tmg_orbit_reset = 1'b0;
    tmg_trigger = 1'b0;
    if (quiet) begin
      bc0_phase = 0;
      return;
    end
    tmg_bx_strobe = bx_strobe_on;
    if (bc0_period > 0) begin
      bc0_phase++;
      if (bc0_phase >= bc0_period) begin
        tmg_bc0 = 1'b1;
        bc0_phase = 0;
      end
    end
    if (bc0_pulse.exists(se)) tmg_bc0 = 1'b1;
    if (orbit_reset_pulse.exists(se)) tmg_orbit_reset = 1'b1;
    if (trigger_pulse.exists(se)) tmg_trigger = 1'b1;
  endfunction

  // ---------------------------------------------------------------
  // Register shadow and event bookkeeping
  // ---------------------------------------------------------------

  logic [31:0] shadow [1024];
  int event_count = 0;
  int exp_refused = 0;
  int exp_accepted = 0;

  function automatic void shadow_reset();
    for (int i = 0; i < 1024; i++) shadow[i] = reg_reset_value(12'(i * 4));
  endfunction

  function automatic int shadow_pre();
    return shadow[A_WINDOW >> 2][8:0];
  endfunction

  function automatic int shadow_post();
    return shadow[A_WINDOW >> 2][24:16];
  endfunction

  function automatic int shadow_offset(int l);
    return shadow[(A_OFFSET0 >> 2) + l / 4][8 * (l % 4) +: 5];
  endfunction

  typedef struct packed {
    longint t_lo;
    longint t_hi;
    logic [15:0] units;
    logic [8:0] pre;
    logic [8:0] post;
    logic [79:0] offsets;
    logic [23:0] number;
  } event_expect_t;

  event_expect_t events_expected [$];

  function automatic void expect_event(longint t_lo, longint t_hi, logic [15:0] units);
    event_expect_t ev;
    ev.t_lo = t_lo;
    ev.t_hi = t_hi;
    ev.units = units;
    ev.pre = 9'(shadow_pre());
    ev.post = 9'(shadow_post());
    for (int l = 0; l < LINKS; l++) ev.offsets[5*l +: 5] = 5'(shadow_offset(l));
    ev.number = 24'(event_count);
    event_count++;
    exp_accepted++;
    events_expected.push_back(ev);
  endfunction

  // ---------------------------------------------------------------
  // Readout stream monitor
  // ---------------------------------------------------------------

  typedef enum int {MON_IDLE, MON_HEADER, MON_LINK, MON_WORDS, MON_TRAILER} mon_state_t;

  mon_state_t mon_state = MON_IDLE;
  bit expect_marker = 1'b1;
  bit mon_known;
  event_expect_t mon_event;
  int mon_beat;
  int mon_beats;
  int mon_link;
  int mon_words;
  int mon_word;
  int mon_phase;
  int mon_pre;
  int mon_post;
  logic [23:0] mon_number;
  logic [31:0] mon_orbit_beat;
  longint mon_t;
  bit mon_t_known;
  longint mon_trigger_edge;
  logic [47:0] mon_a;
  logic [47:0] mon_b;
  longint mon_start_edge;
  int mon_latency [LINKS];
  bit mon_offsets_seen [32];

  // Results of the last event, for the directed tests
  longint last_t = -1;
  logic [7:0] last_freeze [LINKS];
  logic [7:0] last_stop [LINKS];
  longint last_trigger_edge [LINKS];
  longint last_trailer_edge = -1;
  longint last_start_edge = -1;
  int events_done = 0;
  int markers_seen = 0;
  int packets_cut = 0;
  longint drain_max = -1;
  longint drain_last = -1;
  int freeze_min = 1000;
  int freeze_max = -1;

  // Back-pressure
  int ready_percent = 100;
  longint stall_from = -1;
  longint stall_to = -1;
  logic prev_tvalid = 1'b0;
  logic [31:0] prev_tdata;
  logic prev_tlast;
  bit prev_stalled = 1'b0;
  longint beat_valid_since = 0;
  longint beats_taken = 0;

  // Buffer word w of the current link's window, from the history
  function automatic logic [47:0] mon_expected_word(int w);
    longint written;
    written = window_write_edge(mon_trigger_edge, mon_pre, w);
    if (cyc - written > HISTORY - 64) begin
      report_error($sformatf("event %0d link %0d: word %0d is older than the history", mon_number, mon_link, w));
    end
    return buffer_word(hist_word[mon_link][hidx(written - 1)][35:32], hist_word[mon_link][hidx(written - 1)][31:0],
                       counters_after[hidx(written - STAMP_DELAY)].bx);
  endfunction

  function automatic void mon_check_beat(logic [31:0] d, int phase);
    logic [31:0] expected;
    logic [47:0] a;
    logic [47:0] b;
    if (!mon_known || !mon_t_known) return;
    a = mon_expected_word(mon_word);
    if (mon_word == mon_words - 1) begin
      expected = odd_word_beat(a, phase);
    end else begin
      b = mon_expected_word(mon_word + 1);
      expected = word_beat(a, b, phase);
    end
    if (d !== expected) begin
      report_error($sformatf("event %0d link %0d words %0d of %0d, beat %0d: got %h, expected %h", mon_number, mon_link,
                             mon_word, mon_words, phase, d, expected));
    end
  endfunction

  // Freeze latency from the stamp of the newest word of the window
  function automatic void mon_measure_latency(logic [47:0] word);
    longint written;
    longint stamp_edge;
    int w;
    int found;
    if (!mon_known || !mon_t_known) return;
    w = mon_words - 1;
    written = window_write_edge(mon_trigger_edge, mon_pre, w);
    found = 0;
    stamp_edge = 0;
    for (longint s = written - STAMP_DELAY - 6; s <= written - STAMP_DELAY + 6; s++) begin
      if (counters_after[hidx(s)].bx == word[47:36]) begin
        found++;
        stamp_edge = s;
      end
    end
    if (found == 1) begin
      mon_latency[mon_link] = int'(stamp_edge + STAMP_DELAY + mon_pre - w - (mon_t + 1) - mon_event.offsets[5*mon_link +: 5]);
      last_trigger_edge[mon_link] = stamp_edge + STAMP_DELAY + mon_pre - w;
    end else begin
      report_error($sformatf("event %0d link %0d: stamp %h of the newest word found %0d times near edge %0d",
                             mon_number, mon_link, word[47:36], found, written - STAMP_DELAY));
    end
  endfunction

  function automatic void mon_resolve_t(logic [31:0] beat2);
    mon_t_known = 1'b0;
    if (!mon_known) return;
    for (longint t = mon_event.t_lo; t <= mon_event.t_hi; t++) begin
      if (counters_after[hidx(t)].orbit == mon_orbit_beat && counters_after[hidx(t)].bx == beat2[11:0]) begin
        mon_t = t;
        mon_t_known = 1'b1;
        break;
      end
    end
    if (!mon_t_known) begin
      report_error($sformatf("event %0d: orbit %h and bunch crossing %h match no edge from %0d to %0d",
                             mon_number, mon_orbit_beat, beat2[11:0], mon_event.t_lo, mon_event.t_hi));
    end else if (mon_event.t_lo == mon_event.t_hi) begin
      if (mon_orbit_beat !== counters_after[hidx(mon_t)].orbit) report_error("event beat 1: wrong orbit");
    end
  endfunction

  function automatic void mon_end_event(longint h);
    int lmin;
    int lmax;
    lmin = 1000;
    lmax = -1;
    if (mon_known && mon_t_known) begin
      for (int l = 0; l < LINKS; l++) begin
        if (mon_latency[l] < lmin) lmin = mon_latency[l];
        if (mon_latency[l] > lmax) lmax = mon_latency[l];
      end
      if (lmin != lmax) begin
        report_error($sformatf("event %0d: freeze latency differs between links (%0d to %0d cycles)", mon_number, lmin, lmax));
      end
      if (lmin >= 0 && lmin < freeze_min) freeze_min = lmin;
      if (lmax > freeze_max) freeze_max = lmax;
      if (lmax != FREEZE_LATENCY || lmin != FREEZE_LATENCY) begin
        report_error($sformatf("event %0d: freeze latency %0d to %0d cycles, the specification gives %0d",
                               mon_number, lmin, lmax, FREEZE_LATENCY));
      end
      last_t = mon_t;
    end
    drain_last = h - mon_start_edge;
    if (drain_last > drain_max) drain_max = drain_last;
    last_trailer_edge = h;
    last_start_edge = mon_start_edge;
    events_done++;
    note($sformatf("event %0d received: pre %0d post %0d, %0d cycles from the first valid to the trailer",
                   mon_number, mon_pre, mon_post, drain_last));
  endfunction

  function automatic void mon_beat_in(logic [31:0] d, logic last, longint h, longint valid_since);
    int offset_expected;
    beats_taken++;
    if (expect_marker) begin
      if (d !== RESET_MARKER || last !== 1'b1) begin
        report_error($sformatf("first beat after a core reset is %h tlast %b, not the reset marker", d, last));
      end else begin
        markers_seen++;
      end
      expect_marker = 1'b0;
      return;
    end
    if (last === 1'b1 && mon_state != MON_TRAILER) begin
      report_error($sformatf("daq_tlast on beat %h in monitor state %s", d, mon_state.name()));
    end

    mon_beats++;
    case (mon_state)
      MON_IDLE: begin
        if (d[31:24] !== EVENT_TAG) begin
          report_error($sformatf("beat %h where an event header was expected", d));
          return;
        end
        mon_number = d[23:0];
        mon_start_edge = valid_since;
        if (events_expected.size() == 0) begin
          report_error($sformatf("event %0d sent without an accepted trigger", d[23:0]));
          mon_known = 1'b0;
        end else begin
          mon_event = events_expected.pop_front();
          mon_known = 1'b1;
          if (d !== event_beat0(mon_event.number)) begin
            report_error($sformatf("event beat 0 is %h, expected %h", d, event_beat0(mon_event.number)));
          end
        end
        for (int l = 0; l < LINKS; l++) mon_latency[l] = -100;
        mon_t_known = 1'b0;
        mon_beats = 1;
        mon_beat = 1;
        mon_state = MON_HEADER;
      end

      MON_HEADER: begin
        if (mon_beat == 1) begin
          mon_orbit_beat = d;
        end else if (mon_beat == 2) begin
          mon_resolve_t(d);
          if (mon_known && mon_t_known && d !== event_beat2(mon_event.units, counters_after[hidx(mon_t)].bx)) begin
            report_error($sformatf("event %0d: beat 2 is %h, expected %h", mon_number, d,
                                   event_beat2(mon_event.units, counters_after[hidx(mon_t)].bx)));
          end
        end else begin
          mon_pre = d[8:0];
          mon_post = d[24:16];
          mon_words = mon_pre + mon_post;
          if (mon_known && d !== event_beat3(mon_event.pre, mon_event.post)) begin
            report_error($sformatf("event %0d: window beat %h, expected %h", mon_number, d,
                                   event_beat3(mon_event.pre, mon_event.post)));
            mon_known = 1'b0;
          end
          if (mon_words < 1 || mon_words > DEPTH) begin
            report_error($sformatf("event %0d: window of %0d words", mon_number, mon_words));
            mon_words = 1;
          end
          mon_link = 0;
          mon_state = MON_LINK;
        end
        mon_beat++;
      end

      MON_LINK: begin
        offset_expected = mon_known ? int'(mon_event.offsets[5*mon_link +: 5]) : int'(d[4:0]);
        last_freeze[mon_link] = d[23:16];
        last_stop[mon_link] = d[15:8];
        if (d !== link_header(mon_link, d[23:16], stop_pointer(d[23:16], mon_post), offset_expected)) begin
          report_error($sformatf("event %0d: link header %h, expected %h", mon_number, d,
                                 link_header(mon_link, d[23:16], stop_pointer(d[23:16], mon_post), offset_expected)));
        end
        if (mon_known && mon_t_known) mon_trigger_edge = trigger_write_edge(mon_t + 1, offset_expected);
        mon_word = 0;
        mon_phase = 0;
        mon_state = MON_WORDS;
      end

      MON_WORDS: begin
        mon_check_beat(d, mon_phase);
        if (mon_word == mon_words - 1) begin
          // Odd last word
          if (mon_phase == 0) begin
            mon_a[31:0] = d;
            mon_phase = 1;
          end else begin
            mon_a[47:32] = d[15:0];
            mon_measure_latency(mon_a);
            mon_word++;
          end
        end else begin
          case (mon_phase)
            0: begin
              mon_a[31:0] = d;
              mon_phase = 1;
            end
            1: begin
              mon_a[47:32] = d[15:0];
              mon_b[15:0] = d[31:16];
              mon_phase = 2;
            end
            default: begin
              mon_b[47:16] = d;
              if (mon_word + 1 == mon_words - 1) mon_measure_latency(mon_b);
              mon_word += 2;
              mon_phase = 0;
            end
          endcase
        end
        if (mon_word >= mon_words) begin
          mon_link++;
          mon_state = (mon_link == LINKS) ? MON_TRAILER : MON_LINK;
        end
      end

      default: begin
        if (d !== trailer_beat(mon_number) || last !== 1'b1) begin
          report_error($sformatf("event %0d: trailer %h tlast %b, expected %h with tlast", mon_number, d, last,
                                 trailer_beat(mon_number)));
        end
        if (mon_beats != event_beats(mon_pre, mon_post)) begin
          report_error($sformatf("event %0d: %0d beats, expected %0d", mon_number, mon_beats, event_beats(mon_pre, mon_post)));
        end
        mon_end_event(h);
        mon_state = MON_IDLE;
      end
    endcase
  endfunction

  function automatic bit ready_policy(longint e);
    if (e >= stall_from && e < stall_to) return 1'b0;
    if (ready_percent >= 100) return 1'b1;
    return urand(100) < ready_percent;
  endfunction

  function automatic void daq_step(longint e, bit in_reset);
    logic v;
    logic [31:0] d;
    logic last;
    bit ready;
    v = daq_tvalid;
    d = daq_tdata;
    last = daq_tlast;
    if (in_reset) begin
      if (v !== 1'b0 && core_reset_cycles > 1) report_error("daq_tvalid not low during core reset");
      prev_stalled = 1'b0;
      prev_tvalid = 1'b0;
      daq_tready = ready_policy(e);
      return;
    end
    if (prev_stalled && (v !== 1'b1 || d !== prev_tdata || last !== prev_tlast)) begin
      report_error($sformatf("stream changed while stalled: valid %b data %h last %b, was %h last %b", v, d, last,
                             prev_tdata, prev_tlast));
    end
    if (v === 1'b1 && !prev_tvalid) beat_valid_since = e;
    ready = ready_policy(e);
    daq_tready = ready;
    if (v === 1'b1 && ready) begin
      mon_beat_in(d, last, e + 1, beat_valid_since);
      beat_valid_since = e + 1;
      prev_stalled = 1'b0;
    end else begin
      prev_stalled = (v === 1'b1);
    end
    prev_tvalid = (v === 1'b1);
    prev_tdata = d;
    prev_tlast = last;
  endfunction

  // ---------------------------------------------------------------
  // Core cycle
  // ---------------------------------------------------------------

  bit core_in_reset = 1'b1;
  bit powered_up = 1'b0;
  int core_reset_cycles = 0;
  longint core_release_edge = -1;
  longint quiet_until = 0;
  int core_resets = 0;

  function automatic void on_core_reset();
    if (mon_state != MON_IDLE) packets_cut++;
    mon_state = MON_IDLE;
    expect_marker = 1'b1;
    events_expected.delete();
    event_count = 0;
    exp_refused = 0;
    exp_accepted = 0;
    shadow_reset();
    prev_stalled = 1'b0;
    core_resets++;
  endfunction

  function automatic void core_step();
    longint e;
    bit in_reset;
    bit quiet;
    logic [39:0] raw;
    e = cyc;
    in_reset = !powered_up || rst_core_n !== 1'b1;
    core_reset_cycles = (in_reset && powered_up) ? core_reset_cycles + 1 : 0;
    if (in_reset && !core_in_reset) on_core_reset();
    if (!in_reset && core_in_reset) begin
      core_release_edge = e;
      quiet_until = e + SETTLE;
    end
    core_in_reset = in_reset;
    quiet = in_reset || e < quiet_until;

    observe_links(e, in_reset);
    update_counters(e, in_reset);
    daq_step(e, in_reset);

    for (int l = 0; l < LINKS; l++) begin
      raw = draw_raw(l, e, quiet);
      rx_data[40*l +: 40] = raw;
      model_window(l, raw, e + 1, quiet);
    end
    drive_timing(e, quiet);
  endfunction

  always @(negedge clk_core) core_step();

  // ---------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------

  int ahb_reset_pulses = 0;
  longint ahb_done_cycle;
  longint ahb_addr_cycle;
  int ahb_last_waits;

  // Drive and sample 5 ns after the falling edge, which is after any reset
  // that a test applies 1 ns after a falling edge, and before the rising edge.
  task automatic ahb_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, input bit start_now,
                              output logic [31:0] rdata, output int resp);
    bit error_seen;
    bit ready;
    int waits;
    int resets_at_start;
    resets_at_start = ahb_reset_pulses;
    rdata = '0;
    resp = RESP_OKAY;
    if (!start_now) begin
      @(negedge clk_ahb);
      #5;
    end

    // Address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ready = (ahb_hreadyout === 1'b1);
    ahb_addr_cycle = ahb_cyc;
    waits = 0;
    while (!ready) begin
      @(negedge clk_ahb);
      #5;
      ready = (ahb_hreadyout === 1'b1);
      ahb_addr_cycle = ahb_cyc;
      if (++waits > 100) begin
        report_error($sformatf("AHB address phase at %h never taken", addr));
        resp = RESP_HUNG;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
    end

    // Data phase
    @(negedge clk_ahb);
    #5;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    error_seen = 1'b0;
    forever begin
      if (ahb_reset_pulses != resets_at_start) begin
        resp = RESP_ABANDONED;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        if (ahb_hresp === 1'b1) begin
          resp = RESP_ERROR;
          if (!error_seen) report_error($sformatf("AHB ERROR at %h without its first cycle", addr));
        end else begin
          resp = RESP_OKAY;
          if (error_seen) report_error($sformatf("AHB ERROR at %h ended with OKAY", addr));
        end
        break;
      end
      if (ahb_hreadyout !== 1'b0) report_error("ahb_hreadyout unknown");
      if (ahb_hresp === 1'b1) error_seen = 1'b1;
      else if (error_seen) report_error($sformatf("AHB ERROR at %h: hresp fell in a wait state", addr));
      waits++;
      if (waits > 200) begin
        report_error($sformatf("AHB transfer at %h hung", addr));
        resp = RESP_HUNG;
        break;
      end
      @(negedge clk_ahb);
      #5;
    end
    ahb_done_cycle = ahb_cyc;
    ahb_last_waits = waits;
    @(posedge clk_ahb);
    if (ahb_reset_pulses != resets_at_start) resp = RESP_ABANDONED;
  endtask

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] value);
    if (addr == A_CTRL) shadow[addr >> 2] = value & 32'h3;
    else if (reg_is_rw(addr)) shadow[addr >> 2] = value & reg_rw_mask(addr);
  endfunction

  task automatic reg_write_resp(input logic [11:0] addr, input logic [31:0] value, output int resp);
    logic [31:0] unused;
    ahb_transfer(addr, 1'b1, value, 3'd2, 1'b0, unused, resp);
    if (resp == RESP_OKAY) shadow_write(addr, value);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    int resp;
    reg_write_resp(addr, value, resp);
    if (resp != RESP_OKAY) report_error($sformatf("write of %h to %h: response %0d", value, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    int resp;
    ahb_transfer(addr, 1'b0, '0, 3'd2, 1'b0, value, resp);
    if (resp != RESP_OKAY) report_error($sformatf("read of %h: response %0d", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, value, expected, mask));
    end
  endtask

  // The BX register must read a value the counter held during the access
  task automatic bx_expect(string what);
    logic [31:0] value;
    longint from;
    bit seen;
    from = cyc - 1;
    reg_read(A_BX, value);
    seen = 1'b0;
    for (longint e = from; e < cyc; e++) if (value == {20'h0, counters_after[hidx(e)].bx}) seen = 1'b1;
    if (!seen) report_error($sformatf("%s: BX reads %h, not a value held from edge %0d to %0d", what, value, from, cyc - 1));
  endtask

  // During the AHB reset the slave must answer OKAY with no wait
  int ahb_reset_cycles = 0;

  always @(negedge clk_ahb) begin
    #5;
    ahb_reset_cycles = (rst_ahb_n === 1'b0) ? ahb_reset_cycles + 1 : 0;
    if (ahb_reset_cycles > 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      report_error("AHB slave not ready with OKAY during its reset");
    end
  end

  // ---------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------

  logic [11:0] dump_addresses [7] = '{A_CTRL, A_WINDOW, A_STATUS, A_CAPSTATE, A_FILLED, A_REFUSED, A_ACCEPTED};

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_until(longint e);
    while (cyc < e) @(negedge clk_core);
  endtask

  // Returns the compare edge t: the pulse is sampled at t, the match register set at t+1
  function automatic longint pulse_trigger(int lead);
    longint t;
    t = cyc + lead;
    trigger_pulse[t] = 1'b1;
    return t;
  endfunction

  task automatic wait_locked(int timeout);
    bit all;
    longint limit;
    limit = cyc + timeout;
    forever begin
      all = 1'b1;
      for (int l = 0; l < LINKS; l++) if (!lock_now[l].locked || stable_windows[l] < 4) all = 1'b0;
      if (all) break;
      if (cyc > limit) begin
        report_error("links did not lock");
        break;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_stream_idle(int timeout);
    longint limit;
    limit = cyc + timeout;
    while (events_expected.size() != 0 || mon_state != MON_IDLE || expect_marker) begin
      if (cyc > limit) begin
        report_error($sformatf("stream not idle after %0d cycles: %0d events outstanding, monitor in %s",
                               timeout, events_expected.size(), mon_state.name()));
        break;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic dump_state();
    logic [31:0] value;
    string text;
    text = "state:";
    foreach (dump_addresses[i]) begin
      reg_read(dump_addresses[i], value);
      text = {text, $sformatf(" %h=%h", dump_addresses[i], value)};
    end
    note(text);
  endtask

  task automatic wait_events(int count, int timeout);
    longint limit;
    limit = cyc + timeout;
    while (events_done < count) begin
      if (cyc > limit) begin
        report_error($sformatf("only %0d of %0d events arrived", events_done, count));
        dump_state();
        break;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    @(negedge clk_core);
    #1;
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic ahb_reset_assert();
    rst_ahb_n = 1'b0;
    ahb_reset_pulses++;
  endtask

  task automatic set_offsets(int offsets [LINKS]);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      value = '0;
      for (int j = 0; j < 4; j++) value[8*j +: 5] = 5'(offsets[4*k + j]);
      reg_write(A_OFFSET0 + 12'(4 * k), value);
    end
  endtask

  task automatic set_all_offsets(int offset);
    int offsets [LINKS];
    for (int l = 0; l < LINKS; l++) offsets[l] = offset;
    set_offsets(offsets);
  endtask

  task automatic set_random_offsets();
    int offsets [LINKS];
    for (int l = 0; l < LINKS; l++) offsets[l] = urand(32);
    offsets[urand(LINKS)] = 0;
    offsets[urand(LINKS)] = 31;
    set_offsets(offsets);
  endtask

  task automatic set_window(int pre, int post);
    reg_write(A_WINDOW, window_value(pre, post));
  endtask

  // A firing unit on the external trigger of the timing word
  task automatic unit_on_trigger(int unit);
    reg_write(unit_addr(unit, U_TTMG), 32'h0000_0808);
    reg_write(unit_addr(unit, U_TCTRL), 32'h1);
  endtask

  task automatic unit_clear(int unit);
    reg_write(unit_addr(unit, U_TCTRL), 32'h0);
    reg_write(unit_addr(unit, U_TBX), 32'h0);
    reg_write(unit_addr(unit, U_TORBV), 32'h0);
    reg_write(unit_addr(unit, U_TORBM), 32'h0);
    reg_write(unit_addr(unit, U_TTMG), 32'h0);
    reg_write(unit_addr(unit, U_TLINK), 32'h0);
    reg_write(unit_addr(unit, U_TPRES), 32'h0);
  endtask

  // Register accesses queued by functions and performed in order from one place, which keeps the
  // compiled bench small where a test makes hundreds of accesses
  typedef struct packed {
    bit check;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
  } reg_step_t;

  reg_step_t reg_steps [$];

  function automatic void step_write(logic [11:0] addr, logic [31:0] value);
    reg_steps.push_back('{1'b0, addr, value, 32'h0});
  endfunction

  function automatic void step_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask);
    reg_steps.push_back('{1'b1, addr, value, mask});
  endfunction

  function automatic void step_clear_unit(int unit);
    for (int r = U_TCTRL; r <= U_TPRES; r += 4) step_write(unit_addr(unit, r), 32'h0);
  endfunction

  task automatic run_steps(string what);
    reg_step_t step;
    while (reg_steps.size() > 0) begin
      step = reg_steps.pop_front();
      if (step.check) reg_expect(step.addr, step.value, step.mask, what);
      else reg_write(step.addr, step.value);
    end
  endtask

  task automatic check_counts(string what);
    reg_expect(A_ACCEPTED, 32'(exp_accepted), 32'hFFFF_FFFF, {what, ": accepted triggers"});
    reg_expect(A_REFUSED, 32'(exp_refused), 32'hFFFF_FFFF, {what, ": refused triggers"});
  endtask

  // Power-up of both resets and lock of every link
  task automatic start_up();
    for (int l = 0; l < LINKS; l++) begin
      int offset;
      offset = (test_name == "comma") ? l : ((l == 0) ? 0 : urand(OFFSETS));
      line_bits[l] = 256'($urandom);
      line_count[l] = offset;
      tx_rd_pos[l] = 1'($urandom);
      pending_slip[l] = 0;
      directed_from1[l] = 1'b0;
      comma_block[l] = 1'b0;
      prev_raw[l] = '0;
      window_count[l] = 0;
      model_locks[l] = 0;
      model_drops[l] = 0;
      model_relocks[l] = 0;
      model_second_candidates[l] = 0;
      for (int slot = 0; slot < 8; slot++) expect_edge[l][slot] = -1;
      reset_link_model(l);
      for (int p = 0; p < OFFSETS; p++) begin
        latency_at[l][p] = -1;
        model_rule1_at[l][p] = 0;
        model_rule3_at[l][p] = 0;
      end
    end
    for (int k = 0; k < SHIFTS; k++) shift_used[k] = 0;
    for (int i = 0; i < 1024; i++) symbol_seen[i] = 1'b0;
    shadow_reset();

    // Assert both resets only once every synchronizer holds a 1, so that every reset net falls. A flip-flop
    // model clears on a reset edge or on a clock edge in reset, so a register behind a clock gate that
    // starts closed keeps its start value under a reset that is low from time zero.
    #(POWER_ON_NS);
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    powered_up = 1'b1;
    $asserton;
    #(200 - POWER_ON_NS);
    @(negedge clk_ahb);
    #1;
    rst_ahb_n = 1'b1;
    @(negedge clk_core);
    #1;
    rst_core_n = 1'b1;
    wait_locked(400);
    wait_stream_idle(200);
    note("links locked and reset marker received");
  endtask

  // Trigger on the external pulse, with every link filled first
  task automatic arm_basic(int pre, int post);
    set_window(pre, post);
    unit_on_trigger(0);
    reg_write(A_CTRL, 32'h1);
  endtask

  // ---------------------------------------------------------------
  // Run: sustained workload
  // ---------------------------------------------------------------

  // Print the time span of one link's words in the first event
  // While the last link of a level streams, that level's other links have re-armed and capture, which is
  // the specified condition for power and IR drop.
  task automatic power_window(int link, string level);
    realtime from_ns;
    while (!(mon_state == MON_WORDS && mon_link == link)) @(posedge clk_core);
    from_ns = $realtime;
    while (mon_state == MON_WORDS && mon_link == link) @(posedge clk_core);
    $display("FIGURE %s_power_from_ns %0d", level, $rtoi(from_ns));
    $display("FIGURE %s_power_to_ns %0d", level, $rtoi($realtime));
  endtask

  task automatic test_workload();
    longint t;
    logic [31:0] value;
    latency_measuring = 1'b1;
    comma_percent = 25;
    arm_basic(128, 128);
    set_random_offsets();
    wait_cycles(300);
    check_counts("before the trigger");
    reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked");
    reg_expect(A_FILLED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link filled");

    // Mark the power windows: the last link of partition 0 (links 0 to 3) and of the top
    fork
      power_window(3, "quad");
      power_window(LINKS - 1, "top");
    join_none

    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    note("trigger sent, full window of 256 words on every link");

    // The event keeps the values taken at its acceptance
    wait_cycles(20);
    set_window(20, 11);
    set_all_offsets(7);

    // Drained links capture again while the later ones wait stopped
    while (!(mon_state == MON_WORDS && mon_link == 8 && mon_word > 60)) wait_cycles(1);
    reg_read(A_CAPSTATE, value);
    for (int l = 0; l < LINKS; l++) begin
      if (l < 8 && value[2*l +: 2] != CAP_CAPTURING) report_error($sformatf("drained link %0d not capturing again", l));
      if (l > 8 && value[2*l +: 2] != CAP_STOPPED) report_error($sformatf("link %0d not stopped while it waits", l));
    end
    reg_expect(A_STATUS, 32'h21, 32'h21, "event in progress and stream sending");
    wait_events(1, 8000);
    if (drain_last > DRAIN_LIMIT) begin
      report_error($sformatf("full event took %0d cycles, the limit is %0d", drain_last, DRAIN_LIMIT));
    end
    $display("FIGURE drain_cycles %0d", drain_last);

    // Every drained link captures again
    reg_expect(A_CAPSTATE, 32'h0, 32'hFFFF_FFFF, "every link capturing after the drain");
    wait_cycles(40);
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(2, 3000);
    check_counts("after two events");
  endtask

  // ---------------------------------------------------------------
  // Run: comma search at every offset
  // ---------------------------------------------------------------

  task automatic test_comma();
    int missing;
    int differ;
    int value;
    latency_measuring = 1'b1;
    note("links start at offsets 0 to 15 and slip one bit at a time through all 40");
    for (int phase = 0; phase < OFFSETS; phase++) begin
      if (phase > 0) begin
        if (phase % 2 == 0) begin
          // Commas in every word: the relock rule moves the offset
          comma_percent = 100;
          for (int l = 0; l < LINKS; l++) pending_slip[l] = 1;
          wait_cycles(12);
        end else begin
          // No commas: errors drop lock, and the next comma locks again
          comma_percent = 0;
          for (int l = 0; l < LINKS; l++) pending_slip[l] = 1;
          wait_cycles(24);
          comma_percent = 100;
          wait_cycles(8);
        end
      end
      comma_percent = 30;
      wait_locked(200);
      wait_cycles(24);
    end

    missing = 0;
    differ = 0;
    value = latency_at[0][0];
    for (int l = 0; l < LINKS; l++) begin
      for (int p = 0; p < OFFSETS; p++) begin
        if (latency_at[l][p] < 0) missing++;
        else if (latency_at[l][p] != value) differ++;
      end
    end
    if (missing != 0) report_error($sformatf("link latency not measured at %0d link offsets", missing));
    if (differ != 0) report_error($sformatf("link latency differs at %0d link offsets", differ));
    for (int l = 0; l < LINKS; l++) begin
      int reached;
      int rule1;
      int rule3;
      reached = 0;
      rule1 = 0;
      rule3 = 0;
      for (int p = 0; p < OFFSETS; p++) begin
        if (model_rule1_at[l][p] > 0 || model_rule3_at[l][p] > 0) reached++;
        if (model_rule1_at[l][p] > 0) rule1++;
        if (model_rule3_at[l][p] > 0) rule3++;
      end
      if (reached < OFFSETS) report_error($sformatf("link %0d locked at only %0d offsets", l, reached));
      if (l == 0) note($sformatf("link 0 locked from unlocked at %0d offsets and moved by the relock rule to %0d", rule1, rule3));
    end
    reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked");
    test_near_misses();
    test_relock_candidates();
  endtask

  // One window with a comma at q1, then three at q2, where q1 and q2 differ in one bit, bit l % 6 on
  // link l. Rule 3 restarts the count at q2 and moves the link there on the third window. Three
  // windows with a comma at the line's own offset p then move it back, with filler words between, so
  // that no word is errored twice in a row. Filler decodes differently at q2 than at p, since q2 - p
  // is odd.
  task automatic test_relock_candidates();
    int first [LINKS];
    int second [LINKS];
    int home [LINKS];
    int relocks_before [LINKS];
    int drops_before [LINKS];
    int commas;

    note("relock candidates that differ from the previous candidate in one bit of the position");
    comma_percent = 30;
    wait_locked(200);
    comma_percent = 0;
    wait_cycles(6);
    for (int l = loop_zero; l < LINKS; l++) begin
      int bit_index;
      bit_index = l % 6;
      home[l] = lock_now[l].offset;
      first[l] = -1;
      for (int n = loop_zero; n < OFFSETS; n++) begin
        int q1;
        int q2;
        q1 = (n + 3 * l) % OFFSETS;
        q2 = q1 ^ (1 << bit_index);
        if (q2 >= OFFSETS || q1 == home[l] || ((q2 ^ home[l]) & 1) == 0) continue;
        first[l] = q1;
        second[l] = q2;
        break;
      end
      relocks_before[l] = model_relocks[l];
      drops_before[l] = model_drops[l];
      commas = queue_pattern(l, K28_5_NEG, first[l]);
      for (int r = loop_zero; r < 3; r++) commas += queue_pattern(l, K28_5_POS, second[l]);
      for (int r = loop_zero; r < 3; r++) commas += queue_pattern(l, K28_5_NEG, home[l]);
      if (commas != 7) report_error($sformatf("link %0d: candidate windows hold %0d commas, not 7", l, commas));
    end
    while (raw_queue[0].size() > 12) wait_cycles(1);
    for (int l = loop_zero; l < LINKS; l++) begin
      if (model_relocks[l] != relocks_before[l] + 1 || lock_now[l].offset != second[l]) begin
        report_error($sformatf("link %0d: the model is at %0d, not moved from %0d to %0d after %0d", l,
                               lock_now[l].offset, home[l], second[l], first[l]));
      end
    end
    while (raw_queue[0].size() > 0) wait_cycles(1);
    wait_cycles(2);
    for (int l = loop_zero; l < LINKS; l++) begin
      if (model_relocks[l] != relocks_before[l] + 2 || lock_now[l].offset != home[l] || model_drops[l] != drops_before[l]) begin
        report_error($sformatf("link %0d: the model did not move back to %0d", l, home[l]));
      end
    end
    comma_percent = 30;
    wait_cycles(20);
    reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked after the candidate windows");
  endtask

  task automatic test_near_misses();
    int commas;
    int drops_before [LINKS];
    int relocks_before [LINKS];

    note("near-miss commas while unlocked: every one-bit change of both K28.5 forms at all 40 positions");
    comma_percent = 0;
    wait_cycles(4);
    // Zero symbols are invalid at every offset, so six zero words drop lock
    for (int l = 0; l < LINKS; l++) repeat (6) raw_queue[l].push_back('0);
    commas = queue_near_misses(1);
    wait_cycles(20);
    for (int l = 0; l < LINKS; l++) if (lock_now[l].locked) report_error($sformatf("link %0d still locked in the model after the zero words", l));
    while (raw_queue[0].size() > 150) wait_cycles(1);
    reg_expect(A_LOCKED, 32'h0, 32'hFFFF_FFFF, "no link locked by a near-miss comma");
    while (raw_queue[0].size() > 0) wait_cycles(1);
    wait_cycles(8);
    for (int l = 0; l < LINKS; l++) if (lock_now[l].locked) report_error($sformatf("link %0d locked in the model on near-miss commas", l));

    note("near-miss commas while locked, each in three windows in a row: no link may move or drop");
    comma_percent = 30;
    wait_locked(200);
    comma_percent = 0;
    wait_cycles(4);
    for (int l = 0; l < LINKS; l++) begin
      drops_before[l] = model_drops[l];
      relocks_before[l] = model_relocks[l];
    end
    commas += queue_near_misses(3);
    while (raw_queue[0].size() > 0) wait_cycles(1);
    wait_cycles(8);
    for (int l = 0; l < LINKS; l++) begin
      if (model_drops[l] != drops_before[l] || model_relocks[l] != relocks_before[l]) begin
        report_error($sformatf("link %0d dropped or moved in the model on near-miss commas", l));
      end
    end
    if (commas != 0) report_error($sformatf("near-miss words hold %0d real commas", commas));
    comma_percent = 30;
    wait_locked(200);
    reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked after the near-miss commas");
  endtask

  // ---------------------------------------------------------------
  // Run: code table, errors and lock
  // ---------------------------------------------------------------

  // Every valid code in both columns, behind a comma in symbol 0
  task automatic queue_code_table(int l);
    tx_symbol_t sym;
    int start;
    start = l * 17;
    for (int i = 0; i < 268; i++) begin
      int n;
      bit k;
      logic [7:0] code;
      n = (i + start) % 268;
      if (n < 256) begin
        k = 1'b0;
        code = 8'(n);
      end else begin
        logic [7:0] controls [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
        k = 1'b1;
        code = controls[n - 256];
      end
      sym = k ? control_symbol(code) : data_symbol(code);
      sym.form = FORM_WAIT_NEG;
      directed[l].push_back(sym);
      sym.form = FORM_WAIT_POS;
      directed[l].push_back(sym);
    end
  endtask

  function automatic logic [9:0] random_invalid_symbol();
    logic [9:0] s;
    do s = 10'($urandom); while (decode_table[s].valid);
    return s;
  endfunction

  // An invalid symbol with the ones count of the one it replaces, so that
  // transmitter and receiver keep the same disparity
  function automatic logic [9:0] violation_like(logic [9:0] good);
    logic [9:0] s;
    for (int tries = 0; tries < 200; tries++) begin
      int i;
      int j;
      i = urand(10);
      j = urand(10);
      if (good[i] == good[j]) continue;
      s = good;
      s[i] = ~s[i];
      s[j] = ~s[j];
      if (!decode_table[s].valid) return s;
    end
    return 10'h000;
  endfunction

  task automatic test_code();
    int offset_before [LINKS];
    int second_windows_before [LINKS];
    int relocks_each [LINKS];
    int drops_before;
    int relocks_before;
    tx_symbol_t sym;
    latency_measuring = 1'b1;

    note("code table: every valid symbol in both disparities on every link");
    comma_percent = 100;
    for (int l = 0; l < LINKS; l++) begin
      directed_from1[l] = 1'b1;
      queue_code_table(l);
    end
    while (directed[0].size() > 0) wait_cycles(16);
    wait_cycles(8);
    begin
      int valid_seen;
      valid_seen = 0;
      for (int i = 0; i < 1024; i++) if (symbol_seen[i] && decode_table[i].valid) valid_seen++;
      if (valid_seen != 464) report_error($sformatf("only %0d of the 464 valid symbols sent while locked", valid_seen));
      else note("all 464 valid symbols delivered while locked");
    end

    note("invalid symbols and disparity errors, one errored word in three");
    for (int n = 0; n < 48; n++) begin
      for (int l = 0; l < LINKS; l++) begin
        if (n % 2 == 0) begin
          directed[l].push_back(raw_symbol(random_invalid_symbol()));
        end else begin
          // D.5.1 is neutral, so the disparity is still negative for the
          // RD+ column of D.0.0 that follows
          sym = data_symbol(8'h25);
          sym.form = FORM_WAIT_NEG;
          directed[l].push_back(sym);
          sym = data_symbol(8'h00);
          sym.form = FORM_POS;
          directed[l].push_back(sym);
        end
        for (int j = 0; j < 6; j++) directed[l].push_back(data_symbol(8'($urandom)));
      end
      while (directed[0].size() > 0) wait_cycles(1);
    end
    wait_cycles(8);
    for (int l = 0; l < LINKS; l++) directed_from1[l] = 1'b0;
    if (model_drops[0] != 0) report_error("the error pattern dropped lock in the model");

    note("loss of lock after four errored words and lock at the next comma");
    comma_percent = 30;
    wait_locked(100);
    drops_before = model_drops[3];
    comma_block[3] = 1'b1;
    wait_cycles(4);
    for (int w = 0; w < 4; w++) begin
      directed[3].push_back(data_symbol(8'($urandom)));
      directed[3].push_back(raw_symbol(violation_like(encode_symbol(1'b0, 8'hB5, 1'b0))));
      directed[3].push_back(data_symbol(8'hB5));
      directed[3].push_back(data_symbol(8'($urandom)));
    end
    wait_cycles(120);
    if (model_drops[3] != drops_before + 1) report_error("the model did not drop lock on link 3");
    reg_expect(A_LOCKED, 32'h0000_FFF7, 32'hFFFF_FFFF, "link 3 unlocked");
    comma_block[3] = 1'b0;
    wait_locked(100);
    reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "link 3 locked again");

    note("bit error that makes D12.5 in symbol 1 look like K28.5, and K28.5 in symbols 1 to 3");
    for (int l = 0; l < LINKS; l++) offset_before[l] = lock_now[l].offset;
    relocks_before = model_relocks[5];
    comma_block[5] = 1'b1;
    wait_cycles(4);
    sym = data_symbol(8'hAC);
    sym.flip = 10'h010;
    if ((encode_symbol(1'b0, 8'hAC, 1'b0) ^ sym.flip) != K28_5_NEG) report_error("the flipped D12.5 is not K28.5");
    directed[5].push_back(data_symbol(8'($urandom)));
    directed[5].push_back(sym);
    directed[5].push_back(data_symbol(8'($urandom)));
    directed[5].push_back(data_symbol(8'($urandom)));
    for (int s = 1; s < 4; s++) begin
      for (int j = 0; j < 4; j++) directed[5].push_back((j == s) ? comma_symbol() : data_symbol(8'($urandom)));
      for (int j = 0; j < 8; j++) directed[5].push_back(data_symbol(8'($urandom)));
    end
    while (directed[5].size() > 0) wait_cycles(1);
    wait_cycles(6);
    comma_block[5] = 1'b0;
    wait_cycles(40);
    if (lock_now[5].offset != offset_before[5] || model_relocks[5] != relocks_before) begin
      report_error("a false comma moved link 5 in the model");
    end

    // Only an offset change makes the disparity unknown, so the words after a
    // second window that names a new position must still show disparity errors.
    note("two words with K28.5 in symbol 2, then two with a disparity error in symbol 0");
    for (int l = 0; l < LINKS; l++) begin
      offset_before[l] = lock_now[l].offset;
      second_windows_before[l] = model_second_candidates[l];
      relocks_each[l] = model_relocks[l];
      comma_block[l] = 1'b1;
    end
    wait_cycles(4);
    for (int l = 0; l < LINKS; l++) begin
      for (int w = 0; w < 2; w++) begin
        for (int j = 0; j < 4; j++) directed[l].push_back((j == 2) ? comma_symbol() : data_symbol(8'($urandom)));
      end
      // D.0.1 is unbalanced, so its wrong column leaves both ends at the same disparity
      for (int w = 0; w < 2; w++) begin
        sym = data_symbol(8'h20);
        sym.form = FORM_WRONG;
        directed[l].push_back(sym);
        for (int j = 0; j < 3; j++) directed[l].push_back(data_symbol(8'($urandom)));
      end
      for (int j = 0; j < 8; j++) directed[l].push_back(data_symbol(8'($urandom)));
    end
    while (directed[0].size() > 0) wait_cycles(1);
    wait_cycles(6);
    for (int l = 0; l < LINKS; l++) comma_block[l] = 1'b0;
    wait_cycles(20);
    for (int l = 0; l < LINKS; l++) begin
      if (model_second_candidates[l] != second_windows_before[l] + 1) report_error($sformatf("link %0d: no second window named the new position in the model", l));
      if (lock_now[l].offset != offset_before[l] || model_relocks[l] != relocks_each[l]) report_error($sformatf("link %0d moved after two windows in the model", l));
    end

    // At offset 0 the word that straddles the slip is whole, so only three
    // words are errored and the relock rule moves the link without a drop.
    note("real bit slip on every link, commas in every word");
    comma_percent = 100;
    wait_cycles(4);
    drops_before = model_drops[0];
    relocks_before = model_relocks[0];
    if (lock_now[0].offset != 0) report_error("link 0 is not at offset 0 before the slip");
    for (int l = 0; l < LINKS; l++) begin
      offset_before[l] = lock_now[l].offset;
      pending_slip[l] = -1;
    end
    wait_cycles(12);
    for (int l = 0; l < LINKS; l++) begin
      if (lock_now[l].offset != (offset_before[l] + OFFSETS - 1) % OFFSETS) begin
        report_error($sformatf("link %0d: model offset %0d after a slip from %0d", l, lock_now[l].offset, offset_before[l]));
      end
    end
    if (model_relocks[0] != relocks_before + 1 || model_drops[0] != drops_before) begin
      report_error("link 0 did not move by the relock rule after its slip");
    end
    comma_percent = 25;
    wait_cycles(40);
    reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked after the slip");
  endtask

  // ---------------------------------------------------------------
  // Run: windows and offsets
  // ---------------------------------------------------------------

  task automatic window_event(int pre, int post, string offsets_kind, bit check_states);
    longint t;
    int done;
    logic [31:0] value;
    set_window(pre, post);
    if (offsets_kind == "zero") set_all_offsets(0);
    else if (offsets_kind == "max") set_all_offsets(31);
    else set_random_offsets();
    wait_cycles(pre + 20);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    note($sformatf("window pre %0d post %0d, offsets %s", pre, post, offsets_kind));
    if (check_states) begin
      wait_cycles(40);
      reg_read(A_CAPSTATE, value);
      for (int l = 0; l < LINKS; l++) begin
        if (post == 0 && value[2*l +: 2] != CAP_STOPPED) report_error($sformatf("link %0d not stopped at once", l));
        if (post > 60 && value[2*l +: 2] != CAP_POST) report_error($sformatf("link %0d not in post-trigger", l));
      end
      reg_expect(A_STATUS, 32'h1, 32'h1, "event in progress");
    end
    wait_events(done + 1, 9000);
  endtask

  task automatic test_windows();
    arm_basic(1, 0);
    wait_cycles(20);
    window_event(1, 0, "zero", 1'b0);
    window_event(0, 1, "max", 1'b0);
    window_event(3, 2, "mixed", 1'b0);
    window_event(2, 2, "zero", 1'b0);
    window_event(0, 100, "mixed", 1'b1);
    window_event(256, 0, "mixed", 1'b1);
    if (drain_last > DRAIN_LIMIT) report_error($sformatf("full event took %0d cycles", drain_last));
    check_counts("windows");
  endtask

  // ---------------------------------------------------------------
  // Run: trigger units
  // ---------------------------------------------------------------

  task automatic test_trigger();
    longint t;
    longint lo;
    longint hi;
    int done;
    counters_t now;
    unit_cfg_t cfg;
    logic [31:0] value;

    bc0_period = 700;
    arm_basic(4, 4);
    wait_cycles(40);

    note("timing-word term");
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 2000);
    reg_expect(unit_addr(0, U_TCOUNT), 32'h1, 32'hFFFF, "unit 0 passed matches");
    unit_clear(0);

    note("bunch-crossing term");
    now = counters_now();
    value = {4'h0, 12'hFFF, 4'h0, 12'((now.bx + 150) % bc0_period)};
    reg_write(unit_addr(1, U_TBX), value);
    lo = cyc;
    reg_write(unit_addr(1, U_TCTRL), 32'h1);
    done = events_done;
    expect_event(lo, lo + 400, 16'h0002);
    wait_events(done + 1, 2000);
    reg_write(unit_addr(1, U_TCTRL), 32'h0);
    cfg = '0;
    cfg.enable = 1'b1;
    cfg.bx_value = value[11:0];
    cfg.bx_mask = 12'hFFF;
    for (longint e = lo; e < last_t; e++) begin
      if (unit_condition(cfg, counters_after[hidx(e)], tmg_after[hidx(e)], 16'h0, 1'b0)) begin
        report_error($sformatf("bunch-crossing unit missed its match at edge %0d", e));
        break;
      end
    end

    note("orbit term");
    now = counters_now();
    reg_write(unit_addr(2, U_TORBV), now.orbit + 1);
    reg_write(unit_addr(2, U_TORBM), 32'hFFFF_FFFF);
    reg_write(unit_addr(2, U_TBX), {4'h0, 12'hFFF, 4'h0, 12'd9});
    lo = cyc;
    reg_write(unit_addr(2, U_TCTRL), 32'h1);
    done = events_done;
    expect_event(lo, lo + 2 * bc0_period, 16'h0004);
    wait_events(done + 1, 4000);
    unit_clear(2);

    note("bunch-zero bit of the timing word, then an orbit reset");
    reg_write(unit_addr(3, U_TTMG), 32'h0000_0202);
    lo = cyc;
    reg_write(unit_addr(3, U_TCTRL), 32'h1);
    done = events_done;
    expect_event(lo, lo + bc0_period + 20, 16'h0008);
    wait_events(done + 1, 4000);
    reg_write(unit_addr(3, U_TCTRL), 32'h0);
    if (!tmg_after[hidx(last_t)][1]) report_error("bunch-zero unit fired without bunch zero");
    orbit_reset_pulse[cyc + 3] = 1'b1;
    wait_cycles(10);
    reg_expect(A_ORBIT, 32'h0, 32'hFFFF_FFFF, "orbit counter after the orbit reset");
    unit_clear(3);

    note("orbit reset and bunch zero in one cycle: the orbit reset wins");
    bc0_period = 0;
    bx_expect("counter running");
    bc0_pulse[cyc + 3] = 1'b1;
    wait_cycles(20);
    reg_expect(A_ORBIT, 32'h1, 32'hFFFF_FFFF, "orbit counter after bunch zero");
    bc0_pulse[cyc + 3] = 1'b1;
    orbit_reset_pulse[cyc + 3] = 1'b1;
    wait_cycles(20);
    reg_expect(A_ORBIT, 32'h0, 32'hFFFF_FFFF, "orbit counter after orbit reset with bunch zero");
    bx_expect("counter after bunch zero");
    bc0_period = 700;

    note("link error term: errors on a masked-out link, then on link 5");
    reg_write(unit_addr(4, U_TLINK), 32'h0000_0020);
    reg_write(unit_addr(4, U_TCTRL), 32'h9);
    wait_cycles(10);
    comma_block[6] = 1'b1;
    directed[6].push_back(data_symbol(8'h11));
    directed[6].push_back(raw_symbol(10'h000));
    directed[6].push_back(data_symbol(8'h12));
    directed[6].push_back(data_symbol(8'h13));
    wait_cycles(30);
    comma_block[6] = 1'b0;
    done = events_done;
    comma_block[5] = 1'b1;
    lo = cyc;
    directed[5].push_back(data_symbol(8'h21));
    directed[5].push_back(raw_symbol(10'h000));
    directed[5].push_back(data_symbol(8'h22));
    directed[5].push_back(data_symbol(8'h23));
    expect_event(lo, lo + 20, 16'h0010);
    wait_cycles(30);
    comma_block[5] = 1'b0;
    wait_events(done + 1, 2000);
    unit_clear(4);
    check_link_error_delay(5, lo, last_t);

    note("software term, and SWTRIG to a unit without it");
    reg_write(unit_addr(2, U_TCTRL), 32'h5);
    done = events_done;
    lo = cyc;
    reg_write(A_SWTRIG, 32'h0000_0004);
    hi = cyc + 4;
    expect_event(lo, hi, 16'h0004);
    wait_events(done + 1, 2000);
    reg_expect(A_SWTRIG, 32'h0, 32'hFFFF_FFFF, "SWTRIG reads 0");
    reg_write(unit_addr(2, U_TCTRL), 32'h4);
    reg_write(unit_addr(1, U_TBX), {4'h0, 12'hFFF, 4'h0, 12'd4000});
    reg_write(unit_addr(1, U_TCTRL), 32'h1);
    reg_write(A_SWTRIG, 32'h0000_0006);
    wait_cycles(300);
    if (events_done != done + 1) report_error("SWTRIG fired a disabled unit or one without the software term");
    unit_clear(1);
    unit_clear(2);
    unit_on_trigger(0);

    note("prescale of 2: every third match passes, and a write restarts the count");
    reg_write(unit_addr(0, U_TPRES), 32'h2);
    reg_write(unit_addr(0, U_TCOUNT), 32'h0);
    done = events_done;
    for (int n = 1; n <= 7; n++) begin
      if (n == 5) reg_write(unit_addr(0, U_TPRES), 32'h2);
      t = pulse_trigger(3);
      if (prescale_passes((n < 5) ? n : n - 4, 2)) begin
        expect_event(t, t, 16'h0001);
        wait_events(events_done + 1, 2000);
      end else begin
        wait_cycles(10);
      end
    end
    if (events_done != done + 2) report_error($sformatf("%0d events with prescale, expected 2", events_done - done));
    reg_expect(unit_addr(0, U_TCOUNT), 32'h2, 32'hFFFF, "unit 0 passed matches with prescale");
    reg_write(unit_addr(0, U_TCOUNT), 32'h0);
    reg_expect(unit_addr(0, U_TCOUNT), 32'h0, 32'hFFFF, "TCOUNT cleared by a write");
    reg_write(unit_addr(0, U_TPRES), 32'h0);

    note("arming: a trigger needs an arming match since the last one");
    reg_write(unit_addr(3, U_TCTRL), 32'h7);
    reg_write(A_CTRL, 32'h3);
    reg_expect(A_STATUS, 32'h0, 32'h2, "not armed");
    done = events_done;
    void'(pulse_trigger(3));
    exp_refused++;
    wait_cycles(20);
    reg_write(A_SWTRIG, 32'h0000_0008);
    reg_expect(A_STATUS, 32'h2, 32'h2, "armed");
    t = pulse_trigger(3);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 2000);
    reg_expect(A_STATUS, 32'h0, 32'h2, "not armed after the trigger");
    void'(pulse_trigger(3));
    exp_refused++;
    wait_cycles(20);
    check_counts("arming");
    reg_write(A_CTRL, 32'h1);
    unit_clear(3);

    note("two units in one cycle, the first and the last");
    unit_on_trigger(TRIG_UNITS - 1);
    done = events_done;
    t = pulse_trigger(3);
    expect_event(t, t, 16'h0001 | (16'h1 << (TRIG_UNITS - 1)));
    wait_events(done + 1, 2000);
    check_counts("two units");
    reg_write(A_REFUSED, 32'h0);
    reg_write(A_ACCEPTED, 32'h0);
    exp_refused = 0;
    exp_accepted = 0;
    check_counts("counters cleared by a write");
    step_clear_unit(0);
    step_clear_unit(TRIG_UNITS - 1);
    run_steps("units cleared");

    note("every unit fires alone, is refused during its own event, and counts both matches");
    for (int u = 0; u < unit_count; u++) begin
      step_write(unit_addr(u, U_TTMG), 32'h0000_0808);
      step_write(unit_addr(u, U_TCTRL), 32'h1);
      step_expect(unit_addr(u, U_TCTRL), 32'h1, 32'hFFFF_FFFF);
      step_expect(unit_addr(u, U_TTMG), 32'h0808, 32'hFFFF_FFFF);
      step_write(unit_addr(u, U_TCOUNT), 32'h0);
      run_steps($sformatf("unit %0d set up", u));
      done = events_done;
      t = pulse_trigger(3);
      expect_event(t, t, 16'h1 << u);
      trigger_pulse[t + 3] = 1'b1;
      exp_refused++;
      wait_events(done + 1, 2000);
      step_expect(unit_addr(u, U_TCOUNT), 32'h2, 32'hFFFF);
      step_write(unit_addr(u, U_TCTRL), 32'hF);
      step_expect(unit_addr(u, U_TCTRL), 32'hF, 32'hFFFF_FFFF);
      step_clear_unit(u);
      run_steps($sformatf("unit %0d passed matches and control", u));
    end
    check_counts("every unit");

    // Each step changes one compared bit, so only a lost bit of a mask or a value can make a match
    note("every unit: each bit of its bunch-crossing, orbit and timing-word compares, with the counters held");
    reg_write(A_CTRL, 32'h0);
    bx_strobe_on = 1'b0;
    bc0_period = 0;
    wait_cycles(8);
    now = counters_now();
    for (int u = 0; u < unit_count; u++) begin
      step_write(unit_addr(u, U_TCOUNT), 32'h0);
      step_write(unit_addr(u, U_TTMG), 32'h0000_0F00);
      step_write(unit_addr(u, U_TORBM), 32'hFFFF_FFFF);
      step_write(unit_addr(u, U_TORBV), now.orbit);
      step_write(unit_addr(u, U_TBX), {4'h0, 12'hFFF, 4'h0, now.bx ^ 12'h001});
      step_write(unit_addr(u, U_TCTRL), 32'h1);
      for (int b = 1; b < 12; b++) step_write(unit_addr(u, U_TBX), {4'h0, 12'hFFF, 4'h0, now.bx ^ 12'(1 << b)});
      step_write(unit_addr(u, U_TORBV), now.orbit ^ 32'h1);
      step_write(unit_addr(u, U_TBX), {4'h0, 12'hFFF, 4'h0, now.bx});
      for (int b = 1; b < 32; b++) step_write(unit_addr(u, U_TORBV), now.orbit ^ (32'h1 << b));
      step_write(unit_addr(u, U_TTMG), 32'h0000_0F01);
      step_write(unit_addr(u, U_TORBV), now.orbit);
      for (int b = 1; b < 4; b++) step_write(unit_addr(u, U_TTMG), 32'h0000_0F00 | (32'h1 << b));
      step_write(unit_addr(u, U_TCTRL), 32'h0);
      step_expect(unit_addr(u, U_TCOUNT), 32'h0, 32'hFFFF);

      // Then every term holds
      step_write(unit_addr(u, U_TTMG), 32'h0000_0F00);
      step_expect(unit_addr(u, U_TBX), {4'h0, 12'hFFF, 4'h0, now.bx}, 32'hFFFF_FFFF);
      step_expect(unit_addr(u, U_TORBV), now.orbit, 32'hFFFF_FFFF);
      step_expect(unit_addr(u, U_TORBM), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      step_write(unit_addr(u, U_TCTRL), 32'h1);
      run_steps($sformatf("unit %0d with one compared bit off", u));
      wait_cycles(20);
      reg_write(unit_addr(u, U_TCTRL), 32'h0);
      reg_read(unit_addr(u, U_TCOUNT), value);
      if (value[15:0] < 20) report_error($sformatf("unit %0d matched only %0d times with every term holding", u, value[15:0]));
      step_clear_unit(u);
      run_steps($sformatf("unit %0d cleared", u));
    end
    if (counters_now() != now) report_error("the counters moved while they were held");
    bx_strobe_on = 1'b1;
    bc0_period = 700;
  endtask

  // The errored word must have left dec_* from the edge before the compare edge t
  function automatic void check_link_error_delay(int l, longint from, longint t);
    longint driven;
    driven = -1;
    for (longint e = from; e <= t; e++) begin
      if (hist_flags[l][hidx(e)] == 2'b11) begin
        driven = e;
        break;
      end
    end
    if (driven < 0) report_error($sformatf("no errored word on link %0d before the link error match", l));
    else if (t - driven != 1) begin
      report_error($sformatf("link error matched at edge %0d, %0d cycles after the word driven from edge %0d (search from %0d)",
                             t, t - driven, driven, from));
    end
  endfunction

  // ---------------------------------------------------------------
  // Run: refused triggers
  // ---------------------------------------------------------------

  task automatic core_reset_on_edge();
    @(negedge clk_core);
    #1;
    rst_core_n = 1'b0;
    repeat (12) @(negedge clk_core);
    #1;
    rst_core_n = 1'b1;
    @(negedge clk_core);
    wait_cycles(1);
  endtask

  // First write edge after the last core reset, from the freeze points of the last event
  function automatic longint first_write_edge(longint release_edge);
    longint e0;
    longint candidate;
    e0 = -1;
    for (int l = 0; l < LINKS; l++) begin
      candidate = last_trigger_edge[l] - last_freeze[l];
      while (candidate > release_edge + 40) candidate -= DEPTH;
      if (l == 0) e0 = candidate;
      else if (candidate != e0) report_error($sformatf("link %0d started writing at edge %0d, link 0 at %0d", l, candidate, e0));
    end
    return e0;
  endfunction

  task automatic test_refused();
    localparam int PRE = 200;
    longint t;
    longint e0;
    longint fill;
    longint release_edge;
    longint delay;
    int done;

    note("fill after a core reset: find the first write edge");
    core_reset_on_edge();
    release_edge = core_release_edge;
    wait_locked(200);
    arm_basic(PRE, 1);
    wait_until(release_edge + PRE + 80);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 8000);
    e0 = first_write_edge(release_edge);
    delay = e0 - release_edge;
    note($sformatf("links write from %0d cycles after the reset release", delay));

    note("triggers one cycle before, at and after the fill edge");
    core_reset_on_edge();
    release_edge = core_release_edge;
    wait_locked(200);
    arm_basic(PRE, 1);
    fill = release_edge + delay + PRE - 1;
    if (cyc > fill - 10) report_error("set-up after the reset took too long for the fill test");
    wait_until(fill - 8);
    done = events_done;
    for (longint m = fill - 1; m <= fill + 3; m++) trigger_pulse[m - 1] = 1'b1;
    expect_event(fill - 2, fill + 2, 16'h0001);
    exp_refused += 4;
    wait_events(done + 1, 8000);
    if (last_t + 1 < fill) report_error($sformatf("trigger accepted %0d cycles before the links were filled", fill - last_t - 1));
    else note($sformatf("first accepted match is %0d cycles after the fill edge", last_t + 1 - fill));
    if (last_t + 1 > fill + 2) report_error($sformatf("trigger accepted only %0d cycles after the fill edge", last_t + 1 - fill));
    check_counts("at the fill edge");

    note("second trigger a few cycles after an accepted one, offsets 31 and post 100");
    set_window(8, 100);
    set_all_offsets(31);
    unit_on_trigger(1);
    wait_cycles(40);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0003);
    trigger_pulse[t + 3] = 1'b1;
    exp_refused++;
    wait_cycles(60);
    reg_expect(A_STATUS, 32'h1, 32'h1, "event in progress during post-trigger");

    note("trigger during the drain, from two units in one cycle");
    while (mon_state == MON_IDLE) wait_cycles(1);
    wait_cycles(200);
    void'(pulse_trigger(2));
    exp_refused++;
    wait_events(done + 1, 4000);
    unit_clear(1);
    check_counts("during the drain");

    note("trigger right after the trailer, with the last link just re-armed");
    set_window(128, 4);
    set_all_offsets(0);
    wait_cycles(150);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 4000);
    void'(pulse_trigger(2));
    exp_refused++;
    wait_cycles(140);
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 2, 4000);
    check_counts("after the drain");

    note("trigger right after a memory BIST run");
    reg_write(A_CTRL, 32'h5);
    while (mbist_done !== 1'b1) wait_cycles(1);
    void'(pulse_trigger(2));
    exp_refused++;
    wait_cycles(140);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 4000);
    check_counts("after BIST");
  endtask

  // ---------------------------------------------------------------
  // Run: back-pressure
  // ---------------------------------------------------------------

  task automatic test_backpressure();
    longint t;
    int done;
    arm_basic(64, 64);
    set_random_offsets();
    wait_cycles(100);

    note("random back-pressure, half the cycles ready");
    ready_percent = 50;
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 20000);

    note("long stalls: before the first beat and in the middle of a link");
    ready_percent = 100;
    wait_cycles(80);
    t = pulse_trigger(2);
    stall_from = cyc + 20;
    stall_to = cyc + 420;
    expect_event(t, t, 16'h0001);
    wait_until(stall_to);
    while (!(mon_state == MON_WORDS && mon_link == 6 && mon_word > 20)) wait_cycles(1);
    stall_from = cyc + 1;
    stall_to = cyc + 600;
    wait_until(stall_to);
    while (!(mon_state == MON_WORDS && mon_link == 12)) wait_cycles(1);
    ready_percent = 10;
    wait_events(done + 2, 40000);

    note("ready only every other cycle, with a one-word window");
    ready_percent = 100;
    set_window(1, 0);
    wait_cycles(20);
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    while (events_done < done + 3) begin
      stall_from = cyc + 1;
      stall_to = cyc + 2;
      wait_cycles(2);
    end
    check_counts("back-pressure");
  endtask

  // ---------------------------------------------------------------
  // Run: register port and resets across the crossing
  // ---------------------------------------------------------------

  task automatic expect_response(input logic [11:0] addr, input bit write, input logic [2:0] size, input int expected,
                                 input string what);
    logic [31:0] value;
    int resp;
    ahb_transfer(addr, write, 32'hFFFF_FFFF, size, 1'b0, value, resp);
    if (resp != expected) report_error($sformatf("%s at %h: response %0d, expected %0d", what, addr, resp, expected));
  endtask

  task automatic idle_transfer(input logic [1:0] trans, input bit sel);
    @(negedge clk_ahb);
    #5;
    ahb_hsel = sel;
    ahb_htrans = trans;
    ahb_haddr = 12'h044;
    ahb_hwrite = 1'b1;
    @(negedge clk_ahb);
    #5;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (2) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        report_error($sformatf("transfer type %0d with select %b not answered with a zero-wait OKAY", trans, sel));
      end
      @(negedge clk_ahb);
      #5;
    end
  endtask

  function automatic logic [31:0] masked_tbx(logic [31:0] value);
    return value & reg_rw_mask(unit_addr(0, U_TBX));
  endfunction

  // A write right after the release must be performed with OKAY or refused with ERROR
  task automatic first_access(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] unused;
    logic [31:0] old;
    int resp;
    old = shadow[addr >> 2];
    // Start in the first address phase after the AHB reset has ended
    if (ahb_edges_since_release < 2) begin
      while (ahb_edges_since_release < 2) @(negedge clk_ahb);
      #5;
    end
    ahb_transfer(addr, 1'b1, value, 3'd2, 1'b1, unused, resp);
    if (resp == RESP_OKAY) begin
      shadow_write(addr, value);
    end else if (resp != RESP_ERROR) begin
      report_error($sformatf("%s: first access after the release ended with response %0d", what, resp));
    end
    reg_expect(addr, (resp == RESP_OKAY) ? value : old, reg_rw_mask(addr),
               $sformatf("%s: first access after the release (response %0d after %0d wait states)", what, resp,
                         ahb_last_waits));
  endtask

  logic [31:0] window_trials [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0039_00C8, 32'h0001_0100, 32'h0000_0001, 32'hFE00_FE00};

  task automatic test_ahb();
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first_value;
    int resp;
    int waits;
    int done;
    int cycles;
    bit reset_core;

    bc0_period = 0;
    note("register map after reset");
    for (int a = 0; a <= A_BIST_FAIL; a += 4) begin
      addr = 12'(a);
      if (!reg_reset_is_fixed(addr)) continue;
      reg_expect(addr, reg_reset_value(addr), 32'hFFFF_FFFF, "reset value");
    end
    reg_expect(A_STATUS, 32'h0, 32'h1F, "status after reset");
    for (int u = 0; u < TRIG_UNITS; u++) begin
      for (int r = 0; r < 32; r += 4) reg_expect(unit_addr(u, r), 32'h0, 32'hFFFF_FFFF, "unit reset value");
    end

    note("unmapped, misaligned and wrong-size accesses");
    expect_response(12'h044, 1'b0, 3'd2, RESP_ERROR, "unmapped read");
    expect_response(12'h0FC, 1'b1, 3'd2, RESP_ERROR, "unmapped write");
    expect_response(unit_addr(TRIG_UNITS, 0), 1'b0, 3'd2, RESP_ERROR, "unit past the last");
    expect_response(unit_addr(TRIG_UNITS, 0), 1'b1, 3'd2, RESP_ERROR, "unit past the last");
    expect_response(12'hFFC, 1'b0, 3'd2, RESP_ERROR, "top of the map");
    expect_response(12'h006, 1'b1, 3'd2, RESP_ERROR, "address bit 1");
    expect_response(12'h021, 1'b0, 3'd2, RESP_ERROR, "address bit 0");
    expect_response(A_CTRL, 1'b1, 3'd0, RESP_ERROR, "byte write");
    expect_response(A_WINDOW, 1'b1, 3'd1, RESP_ERROR, "halfword write");
    expect_response(A_ID, 1'b0, 3'd3, RESP_ERROR, "doubleword read");
    reg_expect(A_WINDOW, reg_reset_value(A_WINDOW), 32'hFFFF_FFFF, "WINDOW after refused writes");
    reg_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a refused write");

    note("WINDOW refuses pre + post of 0 or over 256");
    foreach (window_trials[i]) begin
      reg_write_resp(A_WINDOW, window_trials[i], resp);
      if (resp != (window_write_ok(window_trials[i]) ? RESP_OKAY : RESP_ERROR)) begin
        report_error($sformatf("WINDOW write of %h: response %0d", window_trials[i], resp));
      end
    end
    reg_write(A_WINDOW, reg_reset_value(A_WINDOW));
    reg_expect(A_WINDOW, reg_reset_value(A_WINDOW), 32'hFFFF_FFFF, "WINDOW after refused writes");
    reg_write(A_WINDOW, 32'hFF00_FE00);
    reg_expect(A_WINDOW, window_value(0, 256), 32'hFFFF_FFFF, "window of 0 and 256");
    reg_write(A_WINDOW, window_value(256, 0));
    reg_expect(A_WINDOW, window_value(256, 0), 32'hFFFF_FFFF, "window of 256 and 0");

    note("read-write fields, read-only and clear-on-write registers");
    reg_write(A_CTRL, 32'hFFFF_FFFB);
    reg_expect(A_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL fields");
    reg_write(A_CTRL, 32'h0);
    for (int k = 0; k < 4; k++) begin
      reg_write(A_OFFSET0 + 12'(4 * k), 32'hFFFF_FFFF);
      reg_expect(A_OFFSET0 + 12'(4 * k), 32'h1F1F_1F1F, 32'hFFFF_FFFF, "OFFSET fields");
    end
    for (int u = 0; u < TRIG_UNITS; u++) begin
      reg_write(unit_addr(u, U_TCTRL), 32'hFFFF_FFFE);
      reg_expect(unit_addr(u, U_TCTRL), 32'hE, 32'hFFFF_FFFF, "TCTRL fields");
      for (int r = U_TBX; r <= U_TPRES; r += 4) begin
        value = $urandom | 32'h8000_8001;
        reg_write(unit_addr(u, r), value);
        reg_expect(unit_addr(u, r), value & reg_rw_mask(unit_addr(u, r)), 32'hFFFF_FFFF, "unit fields");
      end
      unit_clear(u);
    end
    for (int a = 0; a <= A_BIST_FAIL; a += 4) begin
      addr = 12'(a);
      if (reg_is_rw(addr) || reg_write_clears(addr) || addr == A_SWTRIG) continue;
      reg_read(addr, old_value);
      reg_write(addr, ~old_value);
      if (addr == A_ID) reg_expect(addr, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    end
    reg_expect(A_SWTRIG, 32'h0, 32'hFFFF_FFFF, "SWTRIG reads 0");
    reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "LOCKED after a write");
    reg_expect(A_CAPSTATE, 32'h0, 32'hFFFF_FFFF, "CAPSTATE after a write");
    reg_expect(A_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after a write");
    reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS after a write");

    note("a unit with all masks zero matches in every cycle, on every unit");
    for (int u = 0; u < unit_count; u++) begin
      step_write(unit_addr(u, U_TCTRL), 32'h1);
      run_steps($sformatf("unit %0d enabled", u));
      cycles = int'(cyc);
      step_expect(unit_addr(u, U_TCTRL), 32'h1, 32'hFFFF_FFFF);
      run_steps($sformatf("unit %0d enabled", u));
      wait_cycles(60);
      step_write(unit_addr(u, U_TCTRL), 32'h0);
      run_steps($sformatf("unit %0d disabled", u));
      cycles = int'(cyc) - cycles;
      reg_read(unit_addr(u, U_TCOUNT), value);
      if (value < 60 || value > cycles + 5) report_error($sformatf("unit %0d matched %0d times in about %0d cycles", u, value, cycles));
      step_write(unit_addr(u, U_TCOUNT), 32'h0);
      step_expect(unit_addr(u, U_TCOUNT), 32'h0, 32'hFFFF);
      run_steps($sformatf("unit %0d TCOUNT cleared by a write", u));
    end

    note("refused triggers of every unit are counted and cleared by a write");
    reg_write(A_WINDOW, window_value(4, 4));
    reg_write(A_CTRL, 32'h3);
    for (int u = 0; u < unit_count; u++) begin
      step_write(unit_addr(u, U_TTMG), 32'h0000_0808);
      step_write(unit_addr(u, U_TCTRL), 32'h1);
      run_steps($sformatf("unit %0d on the external trigger", u));
      for (int n = loop_zero; n < 2; n++) begin
        void'(pulse_trigger(2));
        exp_refused++;
        wait_cycles(10);
      end
      step_expect(unit_addr(u, U_TCOUNT), 32'h2, 32'hFFFF);
      step_clear_unit(u);
      run_steps($sformatf("unit %0d passed matches while refused", u));
    end
    check_counts("refused while not armed");
    reg_write(A_REFUSED, 32'h1234);
    exp_refused = 0;
    check_counts("REFUSED cleared by a write");
    reg_write(A_CTRL, 32'h0);

    note("IDLE, BUSY and unselected transfers");
    idle_transfer(2'b00, 1'b1);
    idle_transfer(2'b01, 1'b1);
    idle_transfer(2'b10, 1'b0);

    note("each reset alone in every cycle of a write");
    reg_write(unit_addr(0, U_TBX), 32'h0);
    waits = ahb_last_waits;
    note($sformatf("a register write takes %0d wait states", waits));
    // The reset falls 1 ns after the falling edge of cycle j, counted from
    // the address phase; done is the cycle whose rising edge ends the transfer.
    for (int which = 0; which < 2; which++) begin
      reset_core = (which == 0);
      for (int j = 0; j <= waits + 2; j++) begin
        old_value = masked_tbx(32'h0A5C_03C5 + 32'(j));
        new_value = masked_tbx(32'h05A3_0C3A + 32'(j << 4));
        first_value = 32'h0102_0304 + 32'(j);
        reg_write(unit_addr(0, U_TBX), old_value);
        fork
          begin
            logic [31:0] unused;
            ahb_transfer(unit_addr(0, U_TBX), 1'b1, new_value, 3'd2, 1'b0, unused, resp);
            done = int'(ahb_done_cycle - ahb_addr_cycle);
          end
          begin
            @(negedge clk_ahb);
            repeat (j) @(negedge clk_ahb);
            #1;
            if (reset_core) rst_core_n = 1'b0;
            else ahb_reset_assert();
            #(RESET_MIN_NS);
            rst_core_n = 1'b1;
            rst_ahb_n = 1'b1;
          end
        join

        // Response against the cycle of the reset
        if (reset_core) begin
          if (j < done && resp != RESP_ERROR) report_error($sformatf("core reset in cycle %0d of a write: response %0d, expected ERROR", j, resp));
          if (j >= done && resp != RESP_OKAY) report_error($sformatf("core reset after a write: response %0d", resp));
        end else begin
          if (j <= done && resp != RESP_ABANDONED) report_error($sformatf("AHB reset in cycle %0d of a write: response %0d", j, resp));
          if (j > done && resp != RESP_OKAY) report_error($sformatf("AHB reset after a write: response %0d", resp));
        end

        note($sformatf("%s reset in cycle %0d of a write that ended in cycle %0d: response %0d",
                       reset_core ? "core" : "AHB", j, done, resp));

        // First access after the release, if the bus is free by then
        if (!reset_core || rst_core_n === 1'b1) first_access(A_OFFSET0, first_value, reset_core ? "core reset" : "AHB reset");
        wait_cycles(4);
        reg_read(unit_addr(0, U_TBX), value);
        if (reset_core && value !== 32'h0) report_error($sformatf("core reset in cycle %0d: TBX0 reads %h, not its reset value", j, value));
        if (!reset_core && value !== old_value && value !== new_value) report_error($sformatf("AHB reset in cycle %0d: TBX0 reads %h, neither %h nor %h", j, value, old_value, new_value));
        wait_cycles(40);
        reg_expect(unit_addr(0, U_TBX), value, 32'hFFFF_FFFF, "no later replay of the cut write");
        reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "access after the reset");
        if (reset_core) wait_locked(300);
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Run: memory BIST
  // ---------------------------------------------------------------

  task automatic wait_bist_done(int timeout);
    longint limit;
    limit = cyc + timeout;
    while (mbist_done !== 1'b1) begin
      if (cyc > limit) begin
        report_error("memory BIST did not end");
        break;
      end
      wait_cycles(1);
    end
  endtask

  task automatic check_bist_result(string what);
    if (mbist_fail !== 1'b0) report_error($sformatf("%s: mbist_fail set", what));
    reg_expect(A_STATUS, 32'h08, 32'h1C, {what, ": BIST done without a fail"});
    reg_expect(A_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, {what, ": no SRAM failed"});
    reg_expect(A_CAPSTATE, 32'h0, 32'hFFFF_FFFF, {what, ": every link capturing again"});
  endtask

  task automatic test_bist();
    logic [31:0] value;
    longint t;
    longint start;
    longint stop;
    int done;
    localparam int MARCH_CYCLES = 2 * 10 * DEPTH;

    arm_basic(32, 32);
    set_random_offsets();
    wait_cycles(80);
    if (mbist_done !== 1'b0) report_error("mbist_done set before any run");

    note("BIST started by mbist_en during capture");
    @(negedge clk_core);
    mbist_en = 1'b1;
    start = cyc;
    wait_cycles(30);
    reg_expect(A_STATUS, 32'h4, 32'h4, "BIST running");
    void'(pulse_trigger(2));
    exp_refused++;
    reg_write(A_CTRL, 32'h5);
    wait_bist_done(MARCH_CYCLES + 4000);
    stop = cyc;
    if (stop - start < MARCH_CYCLES) report_error($sformatf("BIST ended after %0d cycles, March C- needs %0d", stop - start, MARCH_CYCLES));
    note($sformatf("BIST took %0d cycles", stop - start));
    void'(pulse_trigger(2));
    exp_refused++;
    @(negedge clk_core);
    mbist_en = 1'b0;
    check_bist_result("mbist_en");
    reg_expect(A_STATUS, 32'h0, 32'h4, "no second run from the start request during the first");
    if (mbist_done !== 1'b1) report_error("mbist_done did not stay");
    wait_cycles(60);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 4000);
    check_counts("after the first BIST run");

    note("BIST started by register while an event drains");
    set_random_offsets();
    wait_cycles(60);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    while (!(mon_state == MON_WORDS && mon_link == 5)) wait_cycles(1);
    if (mbist_done !== 1'b1) report_error("mbist_done did not stay until the next run");
    reg_read(A_CAPSTATE, value);
    for (int l = 0; l < LINKS; l++) begin
      if (l < 5 && value[2*l +: 2] != CAP_CAPTURING) report_error($sformatf("drained link %0d not capturing", l));
      if (l > 5 && value[2*l +: 2] != CAP_STOPPED) report_error($sformatf("waiting link %0d not stopped", l));
    end
    reg_write(A_CTRL, 32'h5);
    start = cyc;
    void'(pulse_trigger(2));
    exp_refused++;
    wait_events(done + 1, 4000);
    if (mbist_done !== 1'b0) report_error("mbist_done still set after the next run started");
    wait_bist_done(MARCH_CYCLES + 4000);
    void'(pulse_trigger(2));
    exp_refused++;
    if (cyc - last_trailer_edge < MARCH_CYCLES) report_error($sformatf("BIST ended %0d cycles after the trailer", cyc - last_trailer_edge));
    check_bist_result("register start");
    wait_cycles(60);
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 2, 4000);
    check_counts("after the second BIST run");

    // No drain is busy yet, so only the event in progress may hold the run back
    note("BIST started by mbist_en two cycles after a trigger is accepted, before the links stop");
    set_window(8, 100);
    set_random_offsets();
    wait_cycles(60);
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    // The match register is set at edge t+1 and the trigger accepted at edge t+2
    wait_until(t + 3);
    mbist_en = 1'b1;
    void'(pulse_trigger(4));
    exp_refused++;
    reg_expect(A_STATUS, 32'h5, 32'h5, "event in progress and BIST requested");
    wait_events(done + 3, 4000);
    if (mbist_done !== 1'b0) report_error("mbist_done still set after the third run started");
    wait_bist_done(MARCH_CYCLES + 4000);
    if (cyc - last_trailer_edge < MARCH_CYCLES) report_error($sformatf("BIST ended %0d cycles after the trailer", cyc - last_trailer_edge));
    @(negedge clk_core);
    mbist_en = 1'b0;
    check_bist_result("mbist_en after a trigger");
    wait_cycles(60);
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 4, 4000);
    check_counts("after the third BIST run");

    // The SRAMs must change their select only between accesses, whatever the capture or drain is doing
    note("BIST requested in each cycle from a trigger's acceptance to the last stop strobe, and at three points of the drain");
    set_window(2, 3);
    set_all_offsets(0);
    wait_cycles(40);
    for (int k = loop_zero; k < 9; k++) begin
      done = events_done;
      t = pulse_trigger(2);
      expect_event(t, t, 16'h0001);
      if (k < 6) begin
        wait_until(t + 2 + k);
      end else begin
        while (!(mon_state == MON_WORDS && mon_link == 7 * (k - 6) + 1)) wait_cycles(1);
      end
      mbist_en = 1'b1;
      wait_events(done + 1, 4000);
      wait_bist_done(MARCH_CYCLES + 4000);
      @(negedge clk_core);
      mbist_en = 1'b0;
      check_bist_result($sformatf("BIST request %0d", k));
      wait_cycles(20);
    end
    check_counts("after the BIST requests across an event");

    // The SRAMs are in BIST when the reset comes, and must capture again once it ends
    note("core reset in the middle of a March, then capture, an event and a full BIST run");
    reg_write(A_CTRL, 32'h5);
    wait_cycles(400);
    reg_expect(A_STATUS, 32'h4, 32'h4, "BIST running before the reset");
    reset_pulse(1'b1, 1'b0);
    first_access(A_OFFSET0, 32'h0000_0300, "core reset in BIST");
    check_reset_values("core reset in BIST");
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) report_error("BIST flags set after a core reset in BIST");
    wait_locked(300);
    wait_stream_idle(400);
    arm_basic(32, 32);
    set_random_offsets();
    wait_cycles(60);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 4000);
    reg_write(A_CTRL, 32'h5);
    wait_bist_done(MARCH_CYCLES + 4000);
    check_bist_result("BIST after a core reset in BIST");
    wait_cycles(60);
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 2, 4000);
    check_counts("after the core reset in BIST");
  endtask

  // ---------------------------------------------------------------
  // Run: memory BIST against one faulty SRAM
  // ---------------------------------------------------------------

  // The SRAM model of the run must carry its fault through the first BIST run only, so that the
  // second run shows every flag cleared. +bist_fail_link=N names the one link whose flag must rise, or
  // +bist_fail_links=MASK (hexadecimal) names several.
  task automatic test_bist_fault();
    int fail_link;
    logic [31:0] flags;
    logic [31:0] value;
    bit failed;
    localparam int MARCH_CYCLES = 2 * 10 * DEPTH;

    fail_link = -1;
    flags = 32'h0;
    if ($value$plusargs("bist_fail_link=%d", fail_link) && fail_link >= 0) flags = 32'h1 << fail_link;
    void'($value$plusargs("bist_fail_links=%h", flags));
    flags &= 32'hFFFF;
    failed = flags != 32'h0;
    note(failed ? $sformatf("BIST run must flag the SRAMs of the links in %04h alone", flags) : "BIST run must flag no SRAM");
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) report_error("mbist_done or mbist_fail set before any run");
    reg_expect(A_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL before any run");

    // Start the first run by mbist_en
    @(negedge clk_core);
    mbist_en = 1'b1;
    wait_bist_done(MARCH_CYCLES + 4000);
    if (mbist_fail !== failed) report_error($sformatf("first run: mbist_fail %b with mbist_done", mbist_fail));
    @(negedge clk_core);
    mbist_en = 1'b0;
    reg_expect(A_STATUS, failed ? 32'h18 : 32'h08, 32'h1C, "first run: STATUS");
    reg_expect(A_BIST_FAIL, flags, 32'hFFFF_FFFF, "first run: BIST_FAIL");
    reg_expect(A_CAPSTATE, 32'h0, 32'hFFFF_FFFF, "first run: every link capturing again");
    reg_read(A_BIST_FAIL, value);
    note($sformatf("first run: mbist_fail %b, BIST_FAIL %h", mbist_fail, value));

    // Check that both pins and the flags hold until the next start
    wait_cycles(300);
    if (mbist_done !== 1'b1 || mbist_fail !== failed) report_error("first run: mbist_done or mbist_fail did not stay");
    reg_expect(A_BIST_FAIL, flags, 32'hFFFF_FFFF, "first run: BIST_FAIL held");

    // Start the second run by register; done, fail and the flags clear at the start
    reg_write(A_CTRL, 32'h4);
    wait_cycles(4);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) report_error("second run: mbist_done or mbist_fail still set after the start");
    reg_expect(A_STATUS, 32'h04, 32'h1C, "second run: running with BIST_DONE and BIST_FAIL clear");
    reg_expect(A_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "second run: BIST_FAIL cleared at the start");
    wait_bist_done(MARCH_CYCLES + 4000);
    check_bist_result("second run");
    note("second run: no SRAM failed");
  endtask

  // ---------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------

  task automatic reset_pulse(bit core, bit ahb);
    @(negedge clk_ahb);
    repeat (urand(3)) @(negedge clk_ahb);
    #1;
    if (core) rst_core_n = 1'b0;
    if (ahb) ahb_reset_assert();
    #(RESET_MIN_NS);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
  endtask

  task automatic check_reset_values(string what);
    for (int a = 0; a <= A_BIST_FAIL; a += 4) begin
      logic [11:0] addr;
      addr = 12'(a);
      if (!reg_reset_is_fixed(addr) || addr == A_OFFSET0 || addr == A_CAPSTATE) continue;
      reg_expect(addr, reg_reset_value(addr), 32'hFFFF_FFFF, what);
    end
    for (int u = 0; u < TRIG_UNITS; u++) reg_expect(unit_addr(u, U_TCTRL), 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic test_reset();
    longint t;
    int done;
    int cut;

    arm_basic(64, 64);
    set_random_offsets();
    wait_cycles(100);

    note("core reset alone in the middle of a drain");
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    while (!(mon_state == MON_WORDS && mon_link == 3)) wait_cycles(1);
    cut = packets_cut;
    reset_pulse(1'b1, 1'b0);
    first_access(A_OFFSET0, 32'h0000_1F00, "core reset");
    check_reset_values("core reset");
    if (packets_cut != cut + 1) report_error("the drain was not cut by the core reset");
    wait_locked(300);
    arm_basic(16, 16);
    wait_cycles(60);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 4000);
    check_counts("after the core reset");

    note("AHB reset alone in the middle of a drain");
    set_window(64, 64);
    set_random_offsets();
    unit_on_trigger(3);
    wait_cycles(80);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0009);
    while (!(mon_state == MON_WORDS && mon_link == 3)) wait_cycles(1);
    reset_pulse(1'b0, 1'b1);
    first_access(A_OFFSET0 + 12'h4, 32'h1E00_0000, "AHB reset");
    reg_expect(A_WINDOW, window_value(64, 64), 32'hFFFF_FFFF, "WINDOW kept through the AHB reset");
    reg_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL kept through the AHB reset");
    reg_expect(unit_addr(3, U_TTMG), 32'h0808, 32'hFFFF_FFFF, "unit kept through the AHB reset");
    wait_events(done + 1, 8000);
    check_counts("after the AHB reset");

    note("both resets together during the post-trigger time");
    set_window(16, 200);
    wait_cycles(40);
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0009);
    wait_cycles(30 + urand(20));
    reset_pulse(1'b1, 1'b1);
    first_access(A_OFFSET0, 32'h0000_0011, "both resets");
    check_reset_values("both resets");
    wait_locked(300);
    wait_stream_idle(400);
    arm_basic(8, 8);
    set_random_offsets();
    wait_cycles(40);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 4000);
    check_counts("after both resets");

    // The bridge's request toggle is high after an odd number of accesses
    note("each reset alone after an even and an odd number of accesses, then the first access");
    for (int which = loop_zero; which < 4; which++) begin
      logic [31:0] value;
      repeat (1 + which % 2) reg_read(A_ID, value);
      reset_pulse(which < 2, which >= 2);
      first_access(A_OFFSET0, 32'h0102_0304 + 32'(which), (which < 2) ? "core reset" : "AHB reset");
      reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "second access after the reset");
      if (which < 2) begin
        check_reset_values("core reset after accesses");
        wait_locked(300);
      end
    end
    wait_stream_idle(400);

    // A false comma at 38 would join the reset value of the previous word to the first word received
    note("first window after a core reset: a comma made with the previous word's reset value is not searched");
    begin
      logic [39:0] word;
      word = 40'hC0_0000_005F;
      if (comma_positions({word, word}) != 0 || !comma_positions({word, 40'h0})[38]) report_error("the first-window word is not as planned");
      for (int l = 0; l < LINKS; l++) begin
        raw_queue[l].delete();
        repeat (48) raw_queue[l].push_back(word);
      end
    end
    reset_pulse(1'b1, 1'b0);
    first_access(A_OFFSET0, 32'h0000_0004, "core reset with the first-window word");
    wait_cycles(40);
    wait_locked(300);
    wait_stream_idle(400);
    arm_basic(8, 8);
    set_random_offsets();
    wait_cycles(40);
    done = events_done;
    t = pulse_trigger(2);
    expect_event(t, t, 16'h0001);
    wait_events(done + 1, 4000);
    check_counts("after the first-window reset");
  endtask

  // ---------------------------------------------------------------
  // Sequencer and watchdog
  // ---------------------------------------------------------------

  initial begin
    int faults;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_link=%d", trace_link));
    void'($value$plusargs("max_prints=%d", max_prints));
    void'($urandom(seed));
    // Hold the design's assertions off until the power-on reset, since no reset has left the start state
    $assertoff;
    build_tables();
    faults = check_tables();
    if (faults != 0) report_error($sformatf("8b/10b table has %0d faults", faults));
    note($sformatf("run %s, seed %0d, core clock %0.4f ns", test_name, seed, core_period));

    start_up();
    case (test_name)
      "workload": test_workload();
      "comma": test_comma();
      "code": test_code();
      "windows": test_windows();
      "trigger": test_trigger();
      "refused": test_refused();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "reset": test_reset();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    wait_stream_idle(20000);

    if (latency_max >= 0) begin
      $display("FIGURE link_latency_cycles %0d", latency_max);
      if (latency_min != latency_max) report_error($sformatf("link latency from %0d to %0d cycles", latency_min, latency_max));
      if (latency_max != LINK_LATENCY) report_error($sformatf("link latency %0d cycles, the specification gives %0d", latency_max, LINK_LATENCY));
    end
    if (freeze_max >= 0) $display("FIGURE freeze_latency_cycles %0d", freeze_max);
    note($sformatf("%0d decoded words and %0d events checked, %0d beats", link_words_checked, events_done, beats_taken));
    if (shift_used[0] + shift_used[1] + shift_used[3] + shift_used[4] > 0) begin
      note($sformatf("words that matched a lock change moved by -2, -1, +1, +2 words: %0d %0d %0d %0d",
                     shift_used[0], shift_used[1], shift_used[3], shift_used[4]));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(20ms);
    report_error("watchdog: the run did not finish");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
