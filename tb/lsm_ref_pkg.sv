// Link spy-and-capture monitor reference model

package lsm_ref_pkg;

  // Link and capture sizes
  localparam int LINKS = 16;
  localparam int OFFSETS = 40;
  localparam int DEPTH = 256;
  localparam int TRIG_UNITS = 8;

  // Fixed latencies in core cycles
  localparam int LINK_LATENCY = 5;
  localparam int FREEZE_LATENCY = 4;
  localparam int WINDOW_TO_DRIVE = 3;
  localparam int STAMP_DELAY = 3;
  localparam int DRAIN_LIMIT = 6200;
  localparam int RESET_MIN_NS = 80;

  // Special symbols and beats
  localparam logic [9:0] K28_5_NEG = 10'h17C;
  localparam logic [9:0] K28_5_POS = 10'h283;
  localparam logic [31:0] RESET_MARKER = 32'hA5A5_0001;
  localparam logic [7:0] EVENT_TAG = 8'hEB;
  localparam logic [7:0] TRAILER_TAG = 8'hEE;
  localparam logic [3:0] LINK_TAG = 4'hA;

  // Running disparity
  typedef enum logic [1:0] {RD_UNKNOWN = 2'd0, RD_NEG = 2'd1, RD_POS = 2'd2} rd_t;

  // ---------------------------------------------------------------
  // 8b/10b code table
  // ---------------------------------------------------------------

  // Sub-blocks are written in line order (a first, as the leftmost digit)
  // and turned into the interface's bit order, where a is bit 0.
  function automatic logic [5:0] sub6_line(int x, bit rd_pos);
    logic [5:0] neg;
    logic [5:0] pos;
    case (x)
      0: begin neg = 6'b100111; pos = 6'b011000; end
      1: begin neg = 6'b011101; pos = 6'b100010; end
      2: begin neg = 6'b101101; pos = 6'b010010; end
      3: begin neg = 6'b110001; pos = 6'b110001; end
      4: begin neg = 6'b110101; pos = 6'b001010; end
      5: begin neg = 6'b101001; pos = 6'b101001; end
      6: begin neg = 6'b011001; pos = 6'b011001; end
      7: begin neg = 6'b111000; pos = 6'b000111; end
      8: begin neg = 6'b111001; pos = 6'b000110; end
      9: begin neg = 6'b100101; pos = 6'b100101; end
      10: begin neg = 6'b010101; pos = 6'b010101; end
      11: begin neg = 6'b110100; pos = 6'b110100; end
      12: begin neg = 6'b001101; pos = 6'b001101; end
      13: begin neg = 6'b101100; pos = 6'b101100; end
      14: begin neg = 6'b011100; pos = 6'b011100; end
      15: begin neg = 6'b010111; pos = 6'b101000; end
      16: begin neg = 6'b011011; pos = 6'b100100; end
      17: begin neg = 6'b100011; pos = 6'b100011; end
      18: begin neg = 6'b010011; pos = 6'b010011; end
      19: begin neg = 6'b110010; pos = 6'b110010; end
      20: begin neg = 6'b001011; pos = 6'b001011; end
      21: begin neg = 6'b101010; pos = 6'b101010; end
      22: begin neg = 6'b011010; pos = 6'b011010; end
      23: begin neg = 6'b111010; pos = 6'b000101; end
      24: begin neg = 6'b110011; pos = 6'b001100; end
      25: begin neg = 6'b100110; pos = 6'b100110; end
      26: begin neg = 6'b010110; pos = 6'b010110; end
      27: begin neg = 6'b110110; pos = 6'b001001; end
      28: begin neg = 6'b001110; pos = 6'b001110; end
      29: begin neg = 6'b101110; pos = 6'b010001; end
      30: begin neg = 6'b011110; pos = 6'b100001; end
      31: begin neg = 6'b101011; pos = 6'b010100; end
      default: begin neg = 6'b001111; pos = 6'b110000; end
    endcase
    return rd_pos ? pos : neg;
  endfunction

  // The 3b/4b column is chosen by the disparity after the 6b sub-block.
  // Code 8 is the alternate D.x.A7.
  function automatic logic [3:0] sub4_data_line(int y, bit rd_pos);
    logic [3:0] neg;
    logic [3:0] pos;
    case (y)
      0: begin neg = 4'b1011; pos = 4'b0100; end
      1: begin neg = 4'b1001; pos = 4'b1001; end
      2: begin neg = 4'b0101; pos = 4'b0101; end
      3: begin neg = 4'b1100; pos = 4'b0011; end
      4: begin neg = 4'b1101; pos = 4'b0010; end
      5: begin neg = 4'b1010; pos = 4'b1010; end
      6: begin neg = 4'b0110; pos = 4'b0110; end
      7: begin neg = 4'b1110; pos = 4'b0001; end
      default: begin neg = 4'b0111; pos = 4'b1000; end
    endcase
    return rd_pos ? pos : neg;
  endfunction

  function automatic logic [3:0] sub4_control_line(int y, bit rd_pos);
    logic [3:0] neg;
    logic [3:0] pos;
    case (y)
      0: begin neg = 4'b1011; pos = 4'b0100; end
      1: begin neg = 4'b0110; pos = 4'b1001; end
      2: begin neg = 4'b1010; pos = 4'b0101; end
      3: begin neg = 4'b1100; pos = 4'b0011; end
      4: begin neg = 4'b1101; pos = 4'b0010; end
      5: begin neg = 4'b0101; pos = 4'b1010; end
      6: begin neg = 4'b1001; pos = 4'b0110; end
      default: begin neg = 4'b0111; pos = 4'b1000; end
    endcase
    return rd_pos ? pos : neg;
  endfunction

  function automatic int ones6(logic [5:0] v);
    return $countones(v);
  endfunction

  function automatic int ones10(logic [9:0] v);
    return $countones(v);
  endfunction

  // Control codes K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7
  function automatic bit is_control(logic [7:0] code);
    int x;
    int y;
    x = code[4:0];
    y = code[7:5];
    if (x == 28) return 1'b1;
    return (y == 7) && (x == 23 || x == 27 || x == 29 || x == 30);
  endfunction

  // Encoder: the symbol of (k, code) for the running disparity before it
  function automatic logic [9:0] encode_symbol(bit k, logic [7:0] code, bit rd_pos);
    int x;
    int y;
    logic [5:0] six;
    logic [3:0] four;
    bit rd_mid;
    logic [9:0] line;
    logic [9:0] symbol;
    x = code[4:0];
    y = code[7:5];
    six = sub6_line(k ? ((x == 28) ? 32 : x) : x, rd_pos);
    rd_mid = rd_pos;
    if (ones6(six) != 3) rd_mid = !rd_pos;
    if (k) begin
      four = sub4_control_line(y, rd_mid);
    end else if (y == 7 && ((!rd_mid && (x == 17 || x == 18 || x == 20)) ||
                            (rd_mid && (x == 11 || x == 13 || x == 14)))) begin
      four = sub4_data_line(8, rd_mid);
    end else begin
      four = sub4_data_line(y, rd_mid);
    end
    line = {six, four};
    for (int i = 0; i < 10; i++) symbol[i] = line[9-i];
    return symbol;
  endfunction

  // Disparity after a symbol, by the interface's rule
  function automatic rd_t rd_after(rd_t rd, logic [9:0] symbol);
    int n;
    n = ones10(symbol);
    if (n > 5) return RD_POS;
    if (n < 5) return RD_NEG;
    return rd;
  endfunction

  // Decoder table, built once from the encoder
  typedef struct packed {
    logic valid;
    logic k;
    logic [7:0] code;
    logic neg_form;
    logic pos_form;
  } symbol_info_t;

  symbol_info_t decode_table [1024];
  bit table_built = 1'b0;

  function automatic void build_tables();
    logic [9:0] s;
    for (int i = 0; i < 1024; i++) decode_table[i] = '0;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 256; c++) begin
        if (k == 1 && !is_control(c[7:0])) continue;
        for (int r = 0; r < 2; r++) begin
          s = encode_symbol(k[0], c[7:0], r[0]);
          decode_table[s].valid = 1'b1;
          decode_table[s].k = k[0];
          decode_table[s].code = c[7:0];
          if (r == 0) decode_table[s].neg_form = 1'b1;
          else decode_table[s].pos_form = 1'b1;
        end
      end
    end
    table_built = 1'b1;
  endfunction

  // Consistency of the table: returns the number of faults found
  function automatic int check_tables();
    int faults;
    int symbols;
    logic [9:0] neg;
    logic [9:0] pos;
    if (!table_built) build_tables();
    faults = 0;
    symbols = 0;
    for (int i = 0; i < 1024; i++) if (decode_table[i].valid) symbols++;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 256; c++) begin
        if (k == 1 && !is_control(c[7:0])) continue;
        neg = encode_symbol(k[0], c[7:0], 1'b0);
        pos = encode_symbol(k[0], c[7:0], 1'b1);
        if (ones10(neg) < 5 || ones10(neg) > 6) faults++;
        if (ones10(pos) < 4 || ones10(pos) > 5) faults++;
        if ((ones10(neg) == 5) != (ones10(pos) == 5)) faults++;
        if (decode_table[neg].code != c[7:0] || decode_table[neg].k != k[0]) faults++;
        if (decode_table[pos].code != c[7:0] || decode_table[pos].k != k[0]) faults++;
      end
    end
    if (encode_symbol(1'b1, 8'hBC, 1'b0) != K28_5_NEG) faults++;
    if (encode_symbol(1'b1, 8'hBC, 1'b1) != K28_5_POS) faults++;
    // 268 codes in two columns, less the 72 data codes with one encoding
    if (symbols != 464) faults++;
    return faults;
  endfunction

  // ---------------------------------------------------------------
  // Alignment, lock and decoding of one link
  // ---------------------------------------------------------------

  function automatic bit is_comma(logic [9:0] symbol);
    return symbol == K28_5_NEG || symbol == K28_5_POS;
  endfunction

  // Comma positions of a search window {current, previous}
  function automatic logic [39:0] comma_positions(logic [79:0] window);
    logic [39:0] found;
    for (int p = 0; p < OFFSETS; p++) found[p] = is_comma(window[p +: 10]);
    return found;
  endfunction

  function automatic int lowest_position(logic [39:0] found);
    for (int p = 0; p < OFFSETS; p++) if (found[p]) return p;
    return -1;
  endfunction

  function automatic logic [39:0] align_word(logic [79:0] window, int offset);
    return window[offset +: 40];
  endfunction

  typedef struct packed {
    logic locked;
    logic [5:0] offset;
    logic [5:0] candidate;
    logic [1:0] candidate_count;
    logic [2:0] error_run;
  } lock_state_t;

  localparam lock_state_t LOCK_RESET = '0;

  // Next state after one window. The word aligned from this window (its
  // error flag given) used the old state; the result applies to the next
  // window.
  function automatic lock_state_t lock_step(lock_state_t state, logic [39:0] commas, logic word_err);
    lock_state_t next;
    int q;
    next = state;
    q = lowest_position(commas);
    if (!state.locked) begin
      if (q >= 0) begin
        next.locked = 1'b1;
        next.offset = q[5:0];
        next.candidate_count = 0;
        next.error_run = 0;
      end
      return next;
    end

    // Confirm or count towards a relock
    if (commas[state.offset]) begin
      next.candidate_count = 0;
    end else if (q >= 0) begin
      if (state.candidate_count != 0 && state.candidate == q[5:0]) begin
        next.candidate_count = state.candidate_count + 1;
      end else begin
        next.candidate = q[5:0];
        next.candidate_count = 1;
      end
      if (next.candidate_count == 3) begin
        next.offset = q[5:0];
        next.candidate_count = 0;
      end
    end

    // Drop lock after four errored words in a row
    if (word_err) next.error_run = (state.error_run == 7) ? 3'd7 : state.error_run + 1;
    else next.error_run = 0;
    if (next.error_run >= 4) begin
      next.locked = 1'b0;
      next.error_run = 0;
      next.candidate_count = 0;
    end
    return next;
  endfunction

  typedef struct packed {
    logic [31:0] data;
    logic [3:0] k;
    logic [3:0] known;
    logic err;
  } decoded_t;

  // Decode one aligned word, updating the running disparity
  function automatic decoded_t decode_word(logic [39:0] word, inout rd_t rd);
    decoded_t out;
    symbol_info_t info;
    logic [9:0] symbol;
    if (!table_built) build_tables();
    out = '0;
    for (int s = 0; s < 4; s++) begin
      symbol = word[10*s +: 10];
      info = decode_table[symbol];
      if (!info.valid) begin
        out.err = 1'b1;
      end else begin
        out.known[s] = 1'b1;
        out.data[8*s +: 8] = info.code;
        out.k[s] = info.k;
        if (rd == RD_NEG && !info.neg_form) out.err = 1'b1;
        if (rd == RD_POS && !info.pos_form) out.err = 1'b1;
      end
      rd = rd_after(rd, symbol);
    end
    return out;
  endfunction

  // ---------------------------------------------------------------
  // Bunch-crossing and orbit counters
  // ---------------------------------------------------------------

  typedef struct packed {
    logic [11:0] bx;
    logic [31:0] orbit;
  } counters_t;

  // tmg is {trigger, orbit_reset, bc0, bx_strobe} as registered
  function automatic counters_t counters_step(counters_t now, logic [3:0] tmg);
    counters_t next;
    next = now;
    if (tmg[1]) begin
      next.bx = 0;
      next.orbit = now.orbit + 1;
    end else if (tmg[0]) begin
      next.bx = now.bx + 1;
    end
    if (tmg[2]) next.orbit = 0;
    return next;
  endfunction

  // ---------------------------------------------------------------
  // Trigger units
  // ---------------------------------------------------------------

  typedef struct packed {
    logic enable;
    logic action;
    logic use_sw;
    logic use_link_err;
    logic [11:0] bx_value;
    logic [11:0] bx_mask;
    logic [31:0] orbit_value;
    logic [31:0] orbit_mask;
    logic [3:0] tmg_value;
    logic [3:0] tmg_mask;
    logic [15:0] link_mask;
    logic [15:0] prescale;
  } unit_cfg_t;

  // Condition of one unit on the values after one edge
  function automatic bit unit_condition(unit_cfg_t cfg, counters_t cnt, logic [3:0] tmg,
                                        logic [15:0] link_err, bit sw);
    if (!cfg.enable) return 1'b0;
    if ((cnt.bx & cfg.bx_mask) != (cfg.bx_value & cfg.bx_mask)) return 1'b0;
    if ((cnt.orbit & cfg.orbit_mask) != (cfg.orbit_value & cfg.orbit_mask)) return 1'b0;
    if ((tmg & cfg.tmg_mask) != (cfg.tmg_value & cfg.tmg_mask)) return 1'b0;
    if (cfg.use_link_err && (link_err & cfg.link_mask) == 0) return 1'b0;
    if (cfg.use_sw && !sw) return 1'b0;
    return 1'b1;
  endfunction

  // The n-th match since the prescale count restarted (from 1) is passed
  function automatic bit prescale_passes(int unsigned match_number, int unsigned prescale);
    return (match_number % (prescale + 1)) == 0;
  endfunction

  // ---------------------------------------------------------------
  // Capture window and event stream
  // ---------------------------------------------------------------

  // Edge at which link l writes its trigger word, from the match edge m
  function automatic longint trigger_write_edge(longint match_edge, int offset);
    return match_edge + FREEZE_LATENCY + offset;
  endfunction

  // Edge at which word k of a window (k = 0 is its oldest) was written
  function automatic longint window_write_edge(longint trigger_edge, int pre, int k);
    return trigger_edge - pre + k;
  endfunction

  // Buffer word written at edge e, from the word driven since edge e-1
  // and the counter value after edge e-3
  function automatic logic [47:0] buffer_word(logic [3:0] k, logic [31:0] data, logic [11:0] stamp);
    return {stamp, k, data};
  endfunction

  function automatic int link_beats(int words);
    return 3 * (words / 2) + 2 * (words % 2);
  endfunction

  function automatic int event_beats(int pre, int post);
    return 4 + LINKS * (1 + link_beats(pre + post)) + 1;
  endfunction

  // Beat b of the packed words of one link
  function automatic logic [31:0] word_beat(logic [47:0] a, logic [47:0] b, int phase);
    case (phase)
      0: return a[31:0];
      1: return {b[15:0], a[47:32]};
      default: return b[47:16];
    endcase
  endfunction

  function automatic logic [31:0] odd_word_beat(logic [47:0] a, int phase);
    return (phase == 0) ? a[31:0] : {16'h0, a[47:32]};
  endfunction

  function automatic logic [31:0] event_beat0(int unsigned number);
    return {EVENT_TAG, number[23:0]};
  endfunction

  function automatic logic [31:0] event_beat2(logic [15:0] units, logic [11:0] bx);
    return {units, 4'h0, bx};
  endfunction

  function automatic logic [31:0] event_beat3(int pre, int post);
    logic [8:0] p;
    logic [8:0] q;
    p = pre[8:0];
    q = post[8:0];
    return {7'h0, q, 7'h0, p};
  endfunction

  function automatic logic [31:0] link_header(int link, logic [7:0] freeze_point, logic [7:0] stop_pointer,
                                              int offset);
    logic [3:0] l;
    logic [4:0] o;
    l = link[3:0];
    o = offset[4:0];
    return {LINK_TAG, l, freeze_point, stop_pointer, 3'h0, o};
  endfunction

  function automatic logic [31:0] trailer_beat(int unsigned number);
    return {TRAILER_TAG, number[23:0]};
  endfunction

  // Stop pointer from the freeze point
  function automatic logic [7:0] stop_pointer(logic [7:0] freeze_point, int post);
    return freeze_point + post[7:0];
  endfunction

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_WINDOW = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_LOCKED = 12'h010;
  localparam logic [11:0] A_CAPSTATE = 12'h014;
  localparam logic [11:0] A_FILLED = 12'h018;
  localparam logic [11:0] A_SWTRIG = 12'h01C;
  localparam logic [11:0] A_OFFSET0 = 12'h020;
  localparam logic [11:0] A_REFUSED = 12'h030;
  localparam logic [11:0] A_ACCEPTED = 12'h034;
  localparam logic [11:0] A_BX = 12'h038;
  localparam logic [11:0] A_ORBIT = 12'h03C;
  localparam logic [11:0] A_BIST_FAIL = 12'h040;
  localparam logic [11:0] A_UNIT0 = 12'h100;
  localparam int UNIT_STRIDE = 12'h020;

  localparam int U_TCTRL = 0;
  localparam int U_TBX = 4;
  localparam int U_TORBV = 8;
  localparam int U_TORBM = 12;
  localparam int U_TTMG = 16;
  localparam int U_TLINK = 20;
  localparam int U_TPRES = 24;
  localparam int U_TCOUNT = 28;

  localparam logic [31:0] ID_VALUE = 32'h4C53_4D01;

  localparam int CTRL_TRIG_EN = 0;
  localparam int CTRL_ARM_REQ = 1;
  localparam int CTRL_BIST_START = 2;

  localparam int STATUS_EVENT = 0;
  localparam int STATUS_ARMED = 1;
  localparam int STATUS_BIST = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_SENDING = 5;

  localparam int CAP_CAPTURING = 0;
  localparam int CAP_POST = 1;
  localparam int CAP_STOPPED = 2;

  function automatic logic [11:0] unit_addr(int unit, int reg_offset);
    return A_UNIT0 + unit * UNIT_STRIDE + reg_offset;
  endfunction

  function automatic logic [31:0] window_value(int pre, int post);
    logic [8:0] p;
    logic [8:0] q;
    p = pre[8:0];
    q = post[8:0];
    return {7'h0, q, 7'h0, p};
  endfunction

  // Mapped word addresses
  function automatic bit reg_mapped(logic [11:0] addr);
    if (addr[1:0] != 0) return 1'b0;
    if (addr <= A_BIST_FAIL) return 1'b1;
    if (addr >= A_UNIT0 && addr < A_UNIT0 + TRIG_UNITS * UNIT_STRIDE) return 1'b1;
    return 1'b0;
  endfunction

  // Bits that a write stores and a read returns, for read-write registers
  function automatic logic [31:0] reg_rw_mask(logic [11:0] addr);
    if (addr == A_CTRL) return 32'h0000_0003;
    if (addr == A_WINDOW) return 32'h01FF_01FF;
    if (addr >= A_OFFSET0 && addr <= A_OFFSET0 + 12) return 32'h1F1F_1F1F;
    if (addr >= A_UNIT0 && addr < A_UNIT0 + TRIG_UNITS * UNIT_STRIDE) begin
      case (addr[4:0])
        U_TCTRL: return 32'h0000_000F;
        U_TBX: return 32'h0FFF_0FFF;
        U_TORBV: return 32'hFFFF_FFFF;
        U_TORBM: return 32'hFFFF_FFFF;
        U_TTMG: return 32'h0000_0F0F;
        U_TLINK: return 32'h0000_FFFF;
        U_TPRES: return 32'h0000_FFFF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit reg_is_rw(logic [11:0] addr);
    return reg_mapped(addr) && reg_rw_mask(addr) != 0;
  endfunction

  // Registers that any write clears
  function automatic bit reg_write_clears(logic [11:0] addr);
    if (addr == A_REFUSED || addr == A_ACCEPTED) return 1'b1;
    return addr >= A_UNIT0 && addr < A_UNIT0 + TRIG_UNITS * UNIT_STRIDE && addr[4:0] == U_TCOUNT;
  endfunction

  // Reset values of the registers whose value is fixed after reset
  function automatic logic [31:0] reg_reset_value(logic [11:0] addr);
    if (addr == A_ID) return ID_VALUE;
    if (addr == A_WINDOW) return window_value(128, 128);
    return 32'h0;
  endfunction

  // Registers whose reset value does not follow the traffic
  function automatic bit reg_reset_is_fixed(logic [11:0] addr);
    if (!reg_mapped(addr)) return 1'b0;
    case (addr)
      A_STATUS, A_LOCKED, A_FILLED, A_BX: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // A write to WINDOW is refused when pre + post is 0 or over 256
  function automatic bit window_write_ok(logic [31:0] value);
    int sum;
    sum = value[8:0] + value[24:16];
    return sum >= 1 && sum <= DEPTH;
  endfunction

endpackage
