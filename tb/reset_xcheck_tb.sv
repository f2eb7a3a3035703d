// Reset X check benches

`timescale 1ns / 1ps

module reset_xcheck_top_tb;

  // Minimum reset length, four clk_ahb cycles
  localparam realtime RESET_NS = 80.0;
  localparam int WATCH_CYCLES = 300;
  localparam int OUTPUTS = 7;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n;
  logic rst_ahb_n;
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

  // Clocks
  initial forever #(7.2727 / 2.0) clk_core = ~clk_core;
  initial forever #10 clk_ahb = ~clk_ahb;

  // Random link words and back-pressure, all known
  always @(posedge clk_core) begin
    for (int word = 0; word < 20; word++) rx_data[32*word +: 32] <= $urandom;
    daq_tready <= $urandom_range(3) != 0;
  end

  // Watch each control output once the reset of its own domain has ended
  string names [OUTPUTS] = '{"dec_valid", "daq_tvalid", "daq_tlast", "ahb_hreadyout", "ahb_hresp", "mbist_done", "mbist_fail"};
  bit from_ahb [OUTPUTS] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
  int unknown [OUTPUTS];
  int samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string phase;
  bit core_known = 1'b0;
  bit ahb_known = 1'b0;

  always @(negedge clk_core) begin
    logic unknown_now [OUTPUTS];
    unknown_now[0] = $isunknown(dec_valid);
    unknown_now[1] = $isunknown(daq_tvalid);
    unknown_now[2] = $isunknown(daq_tlast);
    unknown_now[3] = $isunknown(ahb_hreadyout);
    unknown_now[4] = $isunknown(ahb_hresp);
    unknown_now[5] = $isunknown(mbist_done);
    unknown_now[6] = $isunknown(mbist_fail);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (from_ahb[index] ? !ahb_known : !core_known) continue;
      samples[index]++;
      if (unknown_now[index]) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("XCHECK %s unknown at %0.1f ns, after %s", names[index], $realtime, phase);
        end
        unknown[index]++;
      end
    end
  end

  // Read one register in the first clk_ahb cycle after a release
  task automatic ahb_read(logic [11:0] address);
    @(posedge clk_ahb);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge clk_ahb);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    for (int cycle = 0; cycle < 50 && ahb_hreadyout !== 1'b1; cycle++) @(posedge clk_ahb);
  endtask

  // Hold the chosen resets for the minimum length, release them and watch
  task automatic pulse(bit core, bit ahb, string name);
    phase = name;
    $display("XCHECK phase: %s", name);
    if (core) rst_core_n = 1'b0;
    if (ahb) rst_ahb_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    core_known |= core;
    ahb_known |= ahb;
    ahb_read(12'h000);
    repeat (WATCH_CYCLES) @(posedge clk_core);
  endtask

  initial begin
    string start = "both";
    void'($value$plusargs("start=%s", start));
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      samples[index] = 0;
    end

    // Hold the design's assertions off until the first reset has cleared the unknown start state
    $assertoff;

    // Start with every register unknown, and the other reset never asserted where one starts alone
    case (start)
      "core": begin
        rst_ahb_n = 1'b1;
        pulse(1'b1, 1'b0, "rst_core_n alone from X");
      end
      "ahb": begin
        rst_core_n = 1'b1;
        pulse(1'b0, 1'b1, "rst_ahb_n alone from X");
      end
      default: pulse(1'b1, 1'b1, "both resets from X");
    endcase
    $asserton;

    // Each reset alone, then both, off the clock edges
    #3.1;
    pulse(1'b1, 1'b0, "rst_core_n alone");
    #7.7;
    pulse(1'b0, 1'b1, "rst_ahb_n alone");
    #1.3;
    pulse(1'b1, 1'b1, "both resets");

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("XCHECK %s PASS, known in all %0d samples", names[index], samples[index]);
      end else begin
        $display("XCHECK %s FAIL, unknown in %0d of %0d samples, first at %0.1f ns", names[index], unknown[index],
                 samples[index], first_unknown[index]);
      end
    end
    $display("XCHECK DONE");
    $finish;
  end

endmodule

module reset_xcheck_quad_tb;

  localparam realtime RESET_NS = 80.0;
  localparam int WATCH_CYCLES = 300;
  localparam int OUTPUTS = 7;

  logic clk_core = 1'b0;
  logic sp_rst_n = 1'b0;
  logic [159:0] rx_data = '0;
  wire [127:0] dec_data;
  wire [15:0] dec_k;
  wire [3:0] dec_valid;
  wire [3:0] dec_err;
  logic [11:0] sp_bx = '0;
  logic [8:0] sp_pre = '0;
  logic [3:0] sp_freeze = '0;
  logic [3:0] sp_stop = '0;
  logic sp_rd_valid = 1'b0;
  logic [1:0] sp_rd_link = '0;
  logic [1:0] sp_rd_type = '0;
  logic [7:0] sp_rd_offset = '0;
  logic sp_bist_en = 1'b0;
  logic [7:0] sp_bist_addr = '0;
  logic sp_bist_bg = 1'b0;
  logic sp_bist_value = 1'b0;
  logic sp_bist_write = 1'b0;
  logic sp_bist_read = 1'b0;
  wire [47:0] sp_rd_data;
  wire sp_rd_data_valid;
  wire [3:0] sp_locked;
  wire [3:0] sp_error;
  wire [3:0] sp_filled;
  wire [7:0] sp_state;
  wire [3:0] sp_bist_fail;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  lsm_quad dut (
    .clk_core(clk_core),
    .sp_rst_n(sp_rst_n),
    .rx_data(rx_data),
    .dec_data(dec_data),
    .dec_k(dec_k),
    .dec_valid(dec_valid),
    .dec_err(dec_err),
    .sp_bx(sp_bx),
    .sp_pre(sp_pre),
    .sp_freeze(sp_freeze),
    .sp_stop(sp_stop),
    .sp_rd_valid(sp_rd_valid),
    .sp_rd_link(sp_rd_link),
    .sp_rd_type(sp_rd_type),
    .sp_rd_offset(sp_rd_offset),
    .sp_bist_en(sp_bist_en),
    .sp_bist_addr(sp_bist_addr),
    .sp_bist_bg(sp_bist_bg),
    .sp_bist_value(sp_bist_value),
    .sp_bist_write(sp_bist_write),
    .sp_bist_read(sp_bist_read),
    .sp_rd_data(sp_rd_data),
    .sp_rd_data_valid(sp_rd_data_valid),
    .sp_locked(sp_locked),
    .sp_error(sp_error),
    .sp_filled(sp_filled),
    .sp_state(sp_state),
    .sp_bist_fail(sp_bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial forever #(7.2727 / 2.0) clk_core = ~clk_core;

  // Random link words and a running bunch-crossing stamp, all known
  always @(posedge clk_core) begin
    for (int word = 0; word < 5; word++) rx_data[32*word +: 32] <= $urandom;
    sp_bx <= sp_bx + 12'd1;
  end

  // Watch the status and valid outputs once the first reset has ended
  string names [OUTPUTS] = '{"dec_valid", "sp_rd_data_valid", "sp_locked", "sp_error", "sp_filled", "sp_state",
                             "sp_bist_fail"};
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string phase = "sp_rst_n from X";
  bit watching = 1'b0;
  int samples = 0;

  always @(negedge clk_core) begin
    if (watching) begin
      logic unknown_now [OUTPUTS];
      unknown_now[0] = $isunknown(dec_valid);
      unknown_now[1] = $isunknown(sp_rd_data_valid);
      unknown_now[2] = $isunknown(sp_locked);
      unknown_now[3] = $isunknown(sp_error);
      unknown_now[4] = $isunknown(sp_filled);
      unknown_now[5] = $isunknown(sp_state);
      unknown_now[6] = $isunknown(sp_bist_fail);
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_now[index]) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("XCHECK %s unknown at %0.1f ns, after %s", names[index], $realtime, phase);
          end
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++) unknown[index] = 0;

    // Reset from the first instant, with every register unknown
    // The design's assertions are held off until that reset has cleared the unknown start state.
    $assertoff;
    $display("XCHECK phase: %s", phase);
    #(RESET_NS);
    $asserton;
    sp_rst_n = 1'b1;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk_core);

    // Reset again off the clock edge
    #2.9;
    phase = "sp_rst_n again";
    $display("XCHECK phase: %s", phase);
    sp_rst_n = 1'b0;
    #(RESET_NS);
    sp_rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk_core);

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("XCHECK %s PASS, known in all %0d samples", names[index], samples);
      end else begin
        $display("XCHECK %s FAIL, unknown in %0d of %0d samples, first at %0.1f ns", names[index], unknown[index],
                 samples, first_unknown[index]);
      end
    end
    $display("XCHECK DONE");
    $finish;
  end

endmodule
