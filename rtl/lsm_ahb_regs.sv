// AHB-Lite slave and register bank

module lsm_ahb_regs #(
  parameter int TRIG_UNITS = 8
) (
  input  logic                     clk_ahb,
  input  logic                     rst_ahb_n,
  input  logic                     core_rst_ahb_n,
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     ahb_rst_core_n,
  output logic                     trig_enable,
  output logic                     arm_required,
  output logic                     arm_clear,
  output logic                     bist_start,
  output logic [8:0]               pre,
  output logic [8:0]               post,
  output logic [79:0]              offsets,
  output logic [TRIG_UNITS-1:0]    sw_trig,
  output logic                     refused_clear,
  output logic                     accepted_clear,
  output logic [TRIG_UNITS-1:0]    unit_write,
  output logic [2:0]               unit_addr,
  output logic [31:0]              unit_wdata,
  input  logic [TRIG_UNITS*32-1:0] unit_rdata,
  input  logic                     event_busy,
  input  logic                     armed,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic                     bist_fail,
  input  logic                     sending,
  input  logic [15:0]              link_locked,
  input  logic [31:0]              link_state,
  input  logic [15:0]              link_filled,
  input  logic [31:0]              refused_count,
  input  logic [31:0]              accepted_count,
  input  logic [11:0]              bx,
  input  logic [31:0]              orbit,
  input  logic [15:0]              bist_fail_flags
);

  typedef enum logic [2:0] {
    AhbIdle,
    AhbData,
    AhbWait,
    AhbDone,
    AhbError1,
    AhbError2
  } ahb_state_t;

  localparam logic [9:0] AddrId = 10'h000;
  localparam logic [9:0] AddrCtrl = 10'h001;
  localparam logic [9:0] AddrWindow = 10'h002;
  localparam logic [9:0] AddrStatus = 10'h003;
  localparam logic [9:0] AddrLocked = 10'h004;
  localparam logic [9:0] AddrCapState = 10'h005;
  localparam logic [9:0] AddrFilled = 10'h006;
  localparam logic [9:0] AddrSwTrig = 10'h007;
  localparam logic [9:0] AddrOffset0 = 10'h008;
  localparam logic [9:0] AddrOffset1 = 10'h009;
  localparam logic [9:0] AddrOffset2 = 10'h00A;
  localparam logic [9:0] AddrOffset3 = 10'h00B;
  localparam logic [9:0] AddrRefused = 10'h00C;
  localparam logic [9:0] AddrAccepted = 10'h00D;
  localparam logic [9:0] AddrBx = 10'h00E;
  localparam logic [9:0] AddrOrbit = 10'h00F;
  localparam logic [9:0] AddrBistFail = 10'h010;

  // AHB half of the bridge
  ahb_state_t  ahb_state;
  logic        ahb_bridge_rst_n;
  logic        core_in_reset;
  logic        transfer;
  logic        bad_transfer;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        req_toggle;
  logic        ack_seen;

  // Core half of the bridge
  logic        core_bridge_rst_n;
  logic        req_seen;
  logic        ack_toggle;
  logic        access;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] resp_rdata;
  logic        resp_error;

  // Register bank
  logic [8:0]  pre_stored;
  logic [8:0]  post_stored;
  logic [9:0]  window_sum;
  logic        window_bad;
  logic [31:0] read_data;
  logic        mapped;
  logic        refused;
  logic        write_ok;
  logic [6:0]  unit_slot;
  logic        unit_hit;
  logic [31:0] unit_read;
  logic [31:0] offset_word [4];

  assign core_in_reset = ~core_rst_ahb_n;
  assign ahb_bridge_rst_n = rst_ahb_n & core_rst_ahb_n;
  assign core_bridge_rst_n = rst_core_n & ahb_rst_core_n;

  // Take a new transfer in any cycle that ends with HREADY high
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad_transfer = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00 || core_in_reset;

  always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      ahb_state <= AhbIdle;
      held_addr <= 10'h000;
      held_write <= 1'b0;
      held_wdata <= 32'h0;
      ahb_hrdata <= 32'h0;
    end else begin
      case (ahb_state)
        AhbData: begin
          if (core_in_reset) begin
            ahb_state <= AhbError1;
          end else begin
            ahb_state <= AhbWait;
            held_wdata <= ahb_hwdata;
          end
        end
        AhbWait: begin
          if (core_in_reset) begin
            ahb_state <= AhbError1;
          end else if (ack_seen == req_toggle) begin
            ahb_state <= resp_error ? AhbError1 : AhbDone;
            ahb_hrdata <= resp_rdata;
          end
        end
        AhbError1: begin
          ahb_state <= AhbError2;
        end
        default: begin
          if (transfer && bad_transfer) begin
            ahb_state <= AhbError1;
          end else if (transfer) begin
            ahb_state <= AhbData;
            held_addr <= ahb_haddr[11:2];
            held_write <= ahb_hwrite;
          end else begin
            ahb_state <= AhbIdle;
          end
        end
      endcase
    end
  end

  assign ahb_hreadyout = ahb_state == AhbIdle || ahb_state == AhbDone || ahb_state == AhbError2;
  assign ahb_hresp = ahb_state == AhbError1 || ahb_state == AhbError2;

  // Toggle the request once the write data is held
  always_ff @(posedge clk_ahb or negedge ahb_bridge_rst_n) begin
    if (!ahb_bridge_rst_n) begin
      req_toggle <= 1'b0;
    end else if (ahb_state == AhbData && !core_in_reset) begin
      req_toggle <= ~req_toggle;
    end
  end

  lsm_sync u_ack_sync (
    .clk(clk_ahb),
    .rst_n(ahb_bridge_rst_n),
    .d(ack_toggle),
    .q(ack_seen)
  );

  lsm_sync u_req_sync (
    .clk(clk_core),
    .rst_n(core_bridge_rst_n),
    .d(req_toggle),
    .q(req_seen)
  );

  // Copy the held request into the core domain, then perform it a cycle later
  always_ff @(posedge clk_core or negedge core_bridge_rst_n) begin
    if (!core_bridge_rst_n) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 10'h000;
      access_wdata <= 32'h0;
      ack_toggle <= 1'b0;
      resp_rdata <= 32'h0;
      resp_error <= 1'b0;
    end else if (access) begin
      access <= 1'b0;
      ack_toggle <= ~ack_toggle;
      resp_rdata <= access_write ? 32'h0 : read_data;
      resp_error <= ~mapped | refused;
    end else if (req_seen != ack_toggle) begin
      access <= 1'b1;
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // Decode the trigger unit window from 0x100
  assign unit_slot = access_addr[9:3] - 7'd8;
  assign unit_hit = access_addr[9:3] >= 7'd8 && unit_slot < 7'(TRIG_UNITS);
  assign unit_addr = access_addr[2:0];
  assign unit_wdata = access_wdata;

  always_comb begin
    for (int u = 0; u < TRIG_UNITS; u++) begin
      unit_write[u] = access & access_write & unit_hit & unit_slot == 7'(u);
    end
  end

  always_comb begin
    unit_read = 32'h0;
    for (int u = 0; u < TRIG_UNITS; u++) begin
      if (unit_slot == 7'(u)) begin
        unit_read = unit_rdata[32*u +: 32];
      end
    end
  end

  // Check a window write, pre + post from 1 to 256
  assign window_sum = {1'b0, access_wdata[8:0]} + {1'b0, access_wdata[24:16]};
  assign window_bad = window_sum == 10'd0 || window_sum > 10'd256;
  assign refused = access_write && access_addr == AddrWindow && window_bad;
  assign write_ok = access & access_write & mapped & ~refused;

  // Read multiplexer
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset_word[k] = {3'h0, offsets[20*k+15 +: 5], 3'h0, offsets[20*k+10 +: 5], 3'h0, offsets[20*k+5 +: 5], 3'h0, offsets[20*k +: 5]};
    end
  end

  always_comb begin
    mapped = 1'b1;
    read_data = 32'h0;
    case (access_addr)
      AddrId: read_data = 32'h4C53_4D01;
      AddrCtrl: read_data[1:0] = {arm_required, trig_enable};
      AddrWindow: read_data = {7'h00, post, 7'h00, pre};
      AddrStatus: read_data[5:0] = {sending, bist_fail, bist_done, bist_busy, armed, event_busy};
      AddrLocked: read_data[15:0] = link_locked;
      AddrCapState: read_data = link_state;
      AddrFilled: read_data[15:0] = link_filled;
      AddrSwTrig: read_data = 32'h0;
      AddrOffset0: read_data = offset_word[0];
      AddrOffset1: read_data = offset_word[1];
      AddrOffset2: read_data = offset_word[2];
      AddrOffset3: read_data = offset_word[3];
      AddrRefused: read_data = refused_count;
      AddrAccepted: read_data = accepted_count;
      AddrBx: read_data[11:0] = bx;
      AddrOrbit: read_data = orbit;
      AddrBistFail: read_data[15:0] = bist_fail_flags;
      default: begin
        mapped = unit_hit;
        read_data = unit_read;
      end
    endcase
  end

  // Control and window registers
  // The window resets to 128 and 128, stored XOR 128 because every flop resets to zero
  assign pre = pre_stored ^ 9'h080;
  assign post = post_stored ^ 9'h080;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      trig_enable <= 1'b0;
      arm_required <= 1'b0;
      pre_stored <= 9'h000;
      post_stored <= 9'h000;
      offsets <= 80'h0;
    end else if (write_ok) begin
      case (access_addr)
        AddrCtrl: begin
          trig_enable <= access_wdata[0];
          arm_required <= access_wdata[1];
        end
        AddrWindow: begin
          pre_stored <= access_wdata[8:0] ^ 9'h080;
          post_stored <= access_wdata[24:16] ^ 9'h080;
        end
        AddrOffset0: offsets[19:0] <= {access_wdata[28:24], access_wdata[20:16], access_wdata[12:8], access_wdata[4:0]};
        AddrOffset1: offsets[39:20] <= {access_wdata[28:24], access_wdata[20:16], access_wdata[12:8], access_wdata[4:0]};
        AddrOffset2: offsets[59:40] <= {access_wdata[28:24], access_wdata[20:16], access_wdata[12:8], access_wdata[4:0]};
        AddrOffset3: offsets[79:60] <= {access_wdata[28:24], access_wdata[20:16], access_wdata[12:8], access_wdata[4:0]};
        default: ;
      endcase
    end
  end

  // Single-cycle strobes
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sw_trig <= '0;
      bist_start <= 1'b0;
    end else begin
      sw_trig <= (write_ok && access_addr == AddrSwTrig) ? access_wdata[TRIG_UNITS-1:0] : '0;
      bist_start <= write_ok && access_addr == AddrCtrl && access_wdata[2];
    end
  end

  // Setting ARM_REQ drops any earlier arming in the same edge
  assign arm_clear = write_ok && access_addr == AddrCtrl && access_wdata[1] && !arm_required;
  assign refused_clear = write_ok && access_addr == AddrRefused;
  assign accepted_clear = write_ok && access_addr == AddrAccepted;

endmodule
