// Link spy-and-capture monitor top

module lsm_top #(
  parameter int TRIG_UNITS = 8
) (
  input  logic         clk_core,
  input  logic         clk_ahb,
  input  logic         rst_core_n,
  input  logic         rst_ahb_n,

  input  logic [639:0] rx_data,
  output logic [511:0] dec_data,
  output logic [63:0]  dec_k,
  output logic [15:0]  dec_valid,
  output logic [15:0]  dec_err,

  input  logic         tmg_bx_strobe,
  input  logic         tmg_bc0,
  input  logic         tmg_orbit_reset,
  input  logic         tmg_trigger,

  output logic [31:0]  daq_tdata,
  output logic         daq_tvalid,
  input  logic         daq_tready,
  output logic         daq_tlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Resets
  logic core_rst_n;
  logic ahb_rst_n;
  logic core_rst_ahb_n;
  logic ahb_rst_core_n;

  // Counters and trigger units
  logic [3:0]                  tmg;
  logic [11:0]                 bx;
  logic [31:0]                 orbit;
  logic [TRIG_UNITS-1:0]       unit_write;
  logic [2:0]                  unit_addr;
  logic [31:0]                 unit_wdata;
  logic [TRIG_UNITS*32-1:0]    unit_rdata;
  logic [TRIG_UNITS-1:0]       sw_trig;
  logic [TRIG_UNITS-1:0]       trig_request;
  logic [TRIG_UNITS-1:0]       arm_match;

  // Registers and coordinator
  logic        trig_enable;
  logic        arm_required;
  logic        arm_clear;
  logic        bist_start;
  logic [8:0]  pre;
  logic [8:0]  post;
  logic [79:0] offsets;
  logic        refused_clear;
  logic        accepted_clear;
  logic [15:0] freeze;
  logic [15:0] stop;
  logic        event_busy;
  logic        armed;
  logic [23:0] event_number;
  logic [31:0] event_orbit;
  logic [11:0] event_bx;
  logic [15:0] event_units;
  logic [8:0]  event_pre;
  logic [8:0]  event_post;
  logic [79:0] event_offsets;
  logic [31:0] refused_count;
  logic [31:0] accepted_count;

  // Drain and BIST
  logic        cmd_valid;
  logic [3:0]  cmd_link;
  logic [1:0]  cmd_type;
  logic [7:0]  cmd_offset;
  logic [47:0] merged_data;
  logic        merged_valid;
  logic        event_done;
  logic        sending;
  logic        drain_busy;
  logic        rearm_all;
  logic        rearm_all_done;
  logic        bist_busy;
  logic        bist_halt;
  logic        bist_en;
  logic [7:0]  bist_addr;
  logic        bist_bg;
  logic        bist_value;
  logic        bist_write;
  logic        bist_read;
  logic [15:0] bist_fail_flags;

  // Link status after the spine
  logic [15:0] link_locked;
  logic [15:0] link_error;
  logic [15:0] link_filled;
  logic [31:0] link_state;
  logic [15:0] link_bist_fail;
  logic [47:0] return_data [4];
  logic [3:0]  return_valid;

  // Partition side of the spine
  logic [3:0]  sp_rst_n;
  logic [11:0] sp_bx [4];
  logic [8:0]  sp_pre [4];
  logic [3:0]  sp_freeze [4];
  logic [3:0]  sp_stop [4];
  logic [3:0]  sp_rd_valid;
  logic [1:0]  sp_rd_link [4];
  logic [1:0]  sp_rd_type [4];
  logic [7:0]  sp_rd_offset [4];
  logic [3:0]  sp_bist_en;
  logic [7:0]  sp_bist_addr [4];
  logic [3:0]  sp_bist_bg;
  logic [3:0]  sp_bist_value;
  logic [3:0]  sp_bist_write;
  logic [3:0]  sp_bist_read;
  logic [47:0] sp_rd_data [4];
  logic [3:0]  sp_rd_data_valid;
  logic [3:0]  sp_locked [4];
  logic [3:0]  sp_error [4];
  logic [3:0]  sp_filled [4];
  logic [7:0]  sp_state [4];
  logic [3:0]  sp_bist_fail [4];

  // Synchronize each reset in its own domain and in the other one
  lsm_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  lsm_reset_sync u_ahb_reset_sync (
    .clk(clk_ahb),
    .rst_n(rst_ahb_n),
    .test_mode(test_mode),
    .rst_sync_n(ahb_rst_n)
  );

  lsm_reset_sync u_core_reset_ahb_sync (
    .clk(clk_ahb),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_ahb_n)
  );

  lsm_reset_sync u_ahb_reset_core_sync (
    .clk(clk_core),
    .rst_n(rst_ahb_n),
    .test_mode(test_mode),
    .rst_sync_n(ahb_rst_core_n)
  );

  // Timing word and counters
  lsm_bx_counter u_bx_counter (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .tmg_bx_strobe(tmg_bx_strobe),
    .tmg_bc0(tmg_bc0),
    .tmg_orbit_reset(tmg_orbit_reset),
    .tmg_trigger(tmg_trigger),
    .tmg(tmg),
    .bx(bx),
    .orbit(orbit)
  );

  // Trigger units
  for (genvar u = 0; u < TRIG_UNITS; u++) begin : g_trig
    lsm_trig_match u_trig_match (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .cfg_write(unit_write[u]),
      .cfg_addr(unit_addr),
      .cfg_wdata(unit_wdata),
      .cfg_rdata(unit_rdata[32*u +: 32]),
      .tmg(tmg),
      .bx(bx),
      .orbit(orbit),
      .link_err(link_error),
      .sw_trig(sw_trig[u]),
      .trig_request(trig_request[u]),
      .arm_match(arm_match[u])
    );
  end

  // Freeze coordinator
  lsm_freeze_coord #(
    .TRIG_UNITS(TRIG_UNITS)
  ) u_freeze_coord (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .trig_request(trig_request),
    .arm_match(arm_match),
    .trig_enable(trig_enable),
    .arm_required(arm_required),
    .arm_clear(arm_clear),
    .bist_busy(bist_busy),
    .bist_halt(bist_halt),
    .link_state(link_state),
    .link_filled(link_filled),
    .pre(pre),
    .post(post),
    .offsets(offsets),
    .bx(bx),
    .orbit(orbit),
    .event_done(event_done),
    .refused_clear(refused_clear),
    .accepted_clear(accepted_clear),
    .freeze(freeze),
    .stop(stop),
    .event_busy(event_busy),
    .armed(armed),
    .event_number(event_number),
    .event_orbit(event_orbit),
    .event_bx(event_bx),
    .event_units(event_units),
    .event_pre(event_pre),
    .event_post(event_post),
    .event_offsets(event_offsets),
    .refused_count(refused_count),
    .accepted_count(accepted_count)
  );

  // Merge the read returns, only one partition answers in a cycle
  always_comb begin
    merged_data = 48'h0;
    for (int q = 0; q < 4; q++) begin
      merged_data = merged_data | (return_valid[q] ? return_data[q] : 48'h0);
    end
  end

  assign merged_valid = |return_valid;

  // Drain arbiter
  lsm_drain_arb u_drain_arb (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .event_busy(event_busy),
    .link_state(link_state),
    .event_number(event_number),
    .event_orbit(event_orbit),
    .event_bx(event_bx),
    .event_units(event_units),
    .event_pre(event_pre),
    .event_post(event_post),
    .event_offsets(event_offsets),
    .rearm_all(rearm_all),
    .rearm_all_done(rearm_all_done),
    .cmd_valid(cmd_valid),
    .cmd_link(cmd_link),
    .cmd_type(cmd_type),
    .cmd_offset(cmd_offset),
    .rd_valid(merged_valid),
    .rd_data(merged_data),
    .daq_tdata(daq_tdata),
    .daq_tvalid(daq_tvalid),
    .daq_tready(daq_tready),
    .daq_tlast(daq_tlast),
    .event_done(event_done),
    .sending(sending),
    .busy(drain_busy)
  );

  // Register port
  lsm_ahb_regs #(
    .TRIG_UNITS(TRIG_UNITS)
  ) u_ahb_regs (
    .clk_ahb(clk_ahb),
    .rst_ahb_n(ahb_rst_n),
    .core_rst_ahb_n(core_rst_ahb_n),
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
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .ahb_rst_core_n(ahb_rst_core_n),
    .trig_enable(trig_enable),
    .arm_required(arm_required),
    .arm_clear(arm_clear),
    .bist_start(bist_start),
    .pre(pre),
    .post(post),
    .offsets(offsets),
    .sw_trig(sw_trig),
    .refused_clear(refused_clear),
    .accepted_clear(accepted_clear),
    .unit_write(unit_write),
    .unit_addr(unit_addr),
    .unit_wdata(unit_wdata),
    .unit_rdata(unit_rdata),
    .event_busy(event_busy),
    .armed(armed),
    .bist_busy(bist_busy),
    .bist_done(mbist_done),
    .bist_fail(mbist_fail),
    .sending(sending),
    .link_locked(link_locked),
    .link_state(link_state),
    .link_filled(link_filled),
    .refused_count(refused_count),
    .accepted_count(accepted_count),
    .bx(bx),
    .orbit(orbit),
    .bist_fail_flags(bist_fail_flags)
  );

  // Memory BIST
  lsm_mbist_ctrl u_mbist_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .bist_start(bist_start),
    .event_busy(event_busy),
    .drain_busy(drain_busy),
    .link_state(link_state),
    .link_fail(link_bist_fail),
    .rearm_done(rearm_all_done),
    .bist_busy(bist_busy),
    .halt(bist_halt),
    .rearm_all(rearm_all),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_value(bist_value),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .fail_flags(bist_fail_flags)
  );

  // Spine stages, one for each partition
  lsm_spine u_spine0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bx(bx),
    .pre(pre),
    .freeze(freeze[3:0]),
    .stop(stop[3:0]),
    .rd_valid(cmd_valid && cmd_link[3:2] == 2'd0),
    .rd_link(cmd_link[1:0]),
    .rd_type(cmd_type),
    .rd_offset(cmd_offset),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_value(bist_value),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .sp_rst_n(sp_rst_n[0]),
    .sp_bx(sp_bx[0]),
    .sp_pre(sp_pre[0]),
    .sp_freeze(sp_freeze[0]),
    .sp_stop(sp_stop[0]),
    .sp_rd_valid(sp_rd_valid[0]),
    .sp_rd_link(sp_rd_link[0]),
    .sp_rd_type(sp_rd_type[0]),
    .sp_rd_offset(sp_rd_offset[0]),
    .sp_bist_en(sp_bist_en[0]),
    .sp_bist_addr(sp_bist_addr[0]),
    .sp_bist_bg(sp_bist_bg[0]),
    .sp_bist_value(sp_bist_value[0]),
    .sp_bist_write(sp_bist_write[0]),
    .sp_bist_read(sp_bist_read[0]),
    .sp_rd_data(sp_rd_data[0]),
    .sp_rd_data_valid(sp_rd_data_valid[0]),
    .sp_locked(sp_locked[0]),
    .sp_error(sp_error[0]),
    .sp_filled(sp_filled[0]),
    .sp_state(sp_state[0]),
    .sp_bist_fail(sp_bist_fail[0]),
    .rd_data(return_data[0]),
    .rd_data_valid(return_valid[0]),
    .locked(link_locked[3:0]),
    .error(link_error[3:0]),
    .filled(link_filled[3:0]),
    .state(link_state[7:0]),
    .bist_fail(link_bist_fail[3:0])
  );

  lsm_spine u_spine1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bx(bx),
    .pre(pre),
    .freeze(freeze[7:4]),
    .stop(stop[7:4]),
    .rd_valid(cmd_valid && cmd_link[3:2] == 2'd1),
    .rd_link(cmd_link[1:0]),
    .rd_type(cmd_type),
    .rd_offset(cmd_offset),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_value(bist_value),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .sp_rst_n(sp_rst_n[1]),
    .sp_bx(sp_bx[1]),
    .sp_pre(sp_pre[1]),
    .sp_freeze(sp_freeze[1]),
    .sp_stop(sp_stop[1]),
    .sp_rd_valid(sp_rd_valid[1]),
    .sp_rd_link(sp_rd_link[1]),
    .sp_rd_type(sp_rd_type[1]),
    .sp_rd_offset(sp_rd_offset[1]),
    .sp_bist_en(sp_bist_en[1]),
    .sp_bist_addr(sp_bist_addr[1]),
    .sp_bist_bg(sp_bist_bg[1]),
    .sp_bist_value(sp_bist_value[1]),
    .sp_bist_write(sp_bist_write[1]),
    .sp_bist_read(sp_bist_read[1]),
    .sp_rd_data(sp_rd_data[1]),
    .sp_rd_data_valid(sp_rd_data_valid[1]),
    .sp_locked(sp_locked[1]),
    .sp_error(sp_error[1]),
    .sp_filled(sp_filled[1]),
    .sp_state(sp_state[1]),
    .sp_bist_fail(sp_bist_fail[1]),
    .rd_data(return_data[1]),
    .rd_data_valid(return_valid[1]),
    .locked(link_locked[7:4]),
    .error(link_error[7:4]),
    .filled(link_filled[7:4]),
    .state(link_state[15:8]),
    .bist_fail(link_bist_fail[7:4])
  );

  lsm_spine u_spine2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bx(bx),
    .pre(pre),
    .freeze(freeze[11:8]),
    .stop(stop[11:8]),
    .rd_valid(cmd_valid && cmd_link[3:2] == 2'd2),
    .rd_link(cmd_link[1:0]),
    .rd_type(cmd_type),
    .rd_offset(cmd_offset),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_value(bist_value),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .sp_rst_n(sp_rst_n[2]),
    .sp_bx(sp_bx[2]),
    .sp_pre(sp_pre[2]),
    .sp_freeze(sp_freeze[2]),
    .sp_stop(sp_stop[2]),
    .sp_rd_valid(sp_rd_valid[2]),
    .sp_rd_link(sp_rd_link[2]),
    .sp_rd_type(sp_rd_type[2]),
    .sp_rd_offset(sp_rd_offset[2]),
    .sp_bist_en(sp_bist_en[2]),
    .sp_bist_addr(sp_bist_addr[2]),
    .sp_bist_bg(sp_bist_bg[2]),
    .sp_bist_value(sp_bist_value[2]),
    .sp_bist_write(sp_bist_write[2]),
    .sp_bist_read(sp_bist_read[2]),
    .sp_rd_data(sp_rd_data[2]),
    .sp_rd_data_valid(sp_rd_data_valid[2]),
    .sp_locked(sp_locked[2]),
    .sp_error(sp_error[2]),
    .sp_filled(sp_filled[2]),
    .sp_state(sp_state[2]),
    .sp_bist_fail(sp_bist_fail[2]),
    .rd_data(return_data[2]),
    .rd_data_valid(return_valid[2]),
    .locked(link_locked[11:8]),
    .error(link_error[11:8]),
    .filled(link_filled[11:8]),
    .state(link_state[23:16]),
    .bist_fail(link_bist_fail[11:8])
  );

  lsm_spine u_spine3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bx(bx),
    .pre(pre),
    .freeze(freeze[15:12]),
    .stop(stop[15:12]),
    .rd_valid(cmd_valid && cmd_link[3:2] == 2'd3),
    .rd_link(cmd_link[1:0]),
    .rd_type(cmd_type),
    .rd_offset(cmd_offset),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_value(bist_value),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .sp_rst_n(sp_rst_n[3]),
    .sp_bx(sp_bx[3]),
    .sp_pre(sp_pre[3]),
    .sp_freeze(sp_freeze[3]),
    .sp_stop(sp_stop[3]),
    .sp_rd_valid(sp_rd_valid[3]),
    .sp_rd_link(sp_rd_link[3]),
    .sp_rd_type(sp_rd_type[3]),
    .sp_rd_offset(sp_rd_offset[3]),
    .sp_bist_en(sp_bist_en[3]),
    .sp_bist_addr(sp_bist_addr[3]),
    .sp_bist_bg(sp_bist_bg[3]),
    .sp_bist_value(sp_bist_value[3]),
    .sp_bist_write(sp_bist_write[3]),
    .sp_bist_read(sp_bist_read[3]),
    .sp_rd_data(sp_rd_data[3]),
    .sp_rd_data_valid(sp_rd_data_valid[3]),
    .sp_locked(sp_locked[3]),
    .sp_error(sp_error[3]),
    .sp_filled(sp_filled[3]),
    .sp_state(sp_state[3]),
    .sp_bist_fail(sp_bist_fail[3]),
    .rd_data(return_data[3]),
    .rd_data_valid(return_valid[3]),
    .locked(link_locked[15:12]),
    .error(link_error[15:12]),
    .filled(link_filled[15:12]),
    .state(link_state[31:24]),
    .bist_fail(link_bist_fail[15:12])
  );

  // Partitions, north to south
  lsm_quad u_quad0 (
    .clk_core(clk_core),
    .sp_rst_n(sp_rst_n[0]),
    .rx_data(rx_data[159:0]),
    .dec_data(dec_data[127:0]),
    .dec_k(dec_k[15:0]),
    .dec_valid(dec_valid[3:0]),
    .dec_err(dec_err[3:0]),
    .sp_bx(sp_bx[0]),
    .sp_pre(sp_pre[0]),
    .sp_freeze(sp_freeze[0]),
    .sp_stop(sp_stop[0]),
    .sp_rd_valid(sp_rd_valid[0]),
    .sp_rd_link(sp_rd_link[0]),
    .sp_rd_type(sp_rd_type[0]),
    .sp_rd_offset(sp_rd_offset[0]),
    .sp_bist_en(sp_bist_en[0]),
    .sp_bist_addr(sp_bist_addr[0]),
    .sp_bist_bg(sp_bist_bg[0]),
    .sp_bist_value(sp_bist_value[0]),
    .sp_bist_write(sp_bist_write[0]),
    .sp_bist_read(sp_bist_read[0]),
    .sp_rd_data(sp_rd_data[0]),
    .sp_rd_data_valid(sp_rd_data_valid[0]),
    .sp_locked(sp_locked[0]),
    .sp_error(sp_error[0]),
    .sp_filled(sp_filled[0]),
    .sp_state(sp_state[0]),
    .sp_bist_fail(sp_bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  lsm_quad u_quad1 (
    .clk_core(clk_core),
    .sp_rst_n(sp_rst_n[1]),
    .rx_data(rx_data[319:160]),
    .dec_data(dec_data[255:128]),
    .dec_k(dec_k[31:16]),
    .dec_valid(dec_valid[7:4]),
    .dec_err(dec_err[7:4]),
    .sp_bx(sp_bx[1]),
    .sp_pre(sp_pre[1]),
    .sp_freeze(sp_freeze[1]),
    .sp_stop(sp_stop[1]),
    .sp_rd_valid(sp_rd_valid[1]),
    .sp_rd_link(sp_rd_link[1]),
    .sp_rd_type(sp_rd_type[1]),
    .sp_rd_offset(sp_rd_offset[1]),
    .sp_bist_en(sp_bist_en[1]),
    .sp_bist_addr(sp_bist_addr[1]),
    .sp_bist_bg(sp_bist_bg[1]),
    .sp_bist_value(sp_bist_value[1]),
    .sp_bist_write(sp_bist_write[1]),
    .sp_bist_read(sp_bist_read[1]),
    .sp_rd_data(sp_rd_data[1]),
    .sp_rd_data_valid(sp_rd_data_valid[1]),
    .sp_locked(sp_locked[1]),
    .sp_error(sp_error[1]),
    .sp_filled(sp_filled[1]),
    .sp_state(sp_state[1]),
    .sp_bist_fail(sp_bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  lsm_quad u_quad2 (
    .clk_core(clk_core),
    .sp_rst_n(sp_rst_n[2]),
    .rx_data(rx_data[479:320]),
    .dec_data(dec_data[383:256]),
    .dec_k(dec_k[47:32]),
    .dec_valid(dec_valid[11:8]),
    .dec_err(dec_err[11:8]),
    .sp_bx(sp_bx[2]),
    .sp_pre(sp_pre[2]),
    .sp_freeze(sp_freeze[2]),
    .sp_stop(sp_stop[2]),
    .sp_rd_valid(sp_rd_valid[2]),
    .sp_rd_link(sp_rd_link[2]),
    .sp_rd_type(sp_rd_type[2]),
    .sp_rd_offset(sp_rd_offset[2]),
    .sp_bist_en(sp_bist_en[2]),
    .sp_bist_addr(sp_bist_addr[2]),
    .sp_bist_bg(sp_bist_bg[2]),
    .sp_bist_value(sp_bist_value[2]),
    .sp_bist_write(sp_bist_write[2]),
    .sp_bist_read(sp_bist_read[2]),
    .sp_rd_data(sp_rd_data[2]),
    .sp_rd_data_valid(sp_rd_data_valid[2]),
    .sp_locked(sp_locked[2]),
    .sp_error(sp_error[2]),
    .sp_filled(sp_filled[2]),
    .sp_state(sp_state[2]),
    .sp_bist_fail(sp_bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  lsm_quad u_quad3 (
    .clk_core(clk_core),
    .sp_rst_n(sp_rst_n[3]),
    .rx_data(rx_data[639:480]),
    .dec_data(dec_data[511:384]),
    .dec_k(dec_k[63:48]),
    .dec_valid(dec_valid[15:12]),
    .dec_err(dec_err[15:12]),
    .sp_bx(sp_bx[3]),
    .sp_pre(sp_pre[3]),
    .sp_freeze(sp_freeze[3]),
    .sp_stop(sp_stop[3]),
    .sp_rd_valid(sp_rd_valid[3]),
    .sp_rd_link(sp_rd_link[3]),
    .sp_rd_type(sp_rd_type[3]),
    .sp_rd_offset(sp_rd_offset[3]),
    .sp_bist_en(sp_bist_en[3]),
    .sp_bist_addr(sp_bist_addr[3]),
    .sp_bist_bg(sp_bist_bg[3]),
    .sp_bist_value(sp_bist_value[3]),
    .sp_bist_write(sp_bist_write[3]),
    .sp_bist_read(sp_bist_read[3]),
    .sp_rd_data(sp_rd_data[3]),
    .sp_rd_data_valid(sp_rd_data_valid[3]),
    .sp_locked(sp_locked[3]),
    .sp_error(sp_error[3]),
    .sp_filled(sp_filled[3]),
    .sp_state(sp_state[3]),
    .sp_bist_fail(sp_bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'h0;

endmodule
