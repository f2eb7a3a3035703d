{
  "top": "lsm_top",
  "files": [
    "rtl/lsm_clock_gate.sv",
    "rtl/lsm_sync.sv",
    "rtl/lsm_reset_sync.sv",
    "rtl/lsm_sram.sv",
    "rtl/lsm_comma_detect.sv",
    "rtl/lsm_word_align.sv",
    "rtl/lsm_dec8b10b.sv",
    "build/eco2/rtl/lsm_capture.sv",
    "rtl/lsm_lane.sv",
    "rtl/lsm_quad_readout.sv",
    "rtl/lsm_quad_bist.sv",
    "rtl/lsm_quad.sv",
    "rtl/lsm_bx_counter.sv",
    "rtl/lsm_trig_match.sv",
    "rtl/lsm_freeze_coord.sv",
    "build/eco2/rtl/lsm_drain_arb.sv",
    "build/eco2/rtl/lsm_ahb_regs.sv",
    "rtl/lsm_mbist_ctrl.sv",
    "rtl/lsm_spine.sv",
    "build/eco2/rtl/lsm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.6667, "target_ns": 6.6667},
    {"port": "clk_ahb", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ahb_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lsm_tb",
    "files": ["build/eco2/tb/lsm_ref_pkg.sv", "build/eco2/tb/lsm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=comma +seed=1",
      "+test=code +seed=1",
      "+test=windows +seed=1",
      "+test=trigger +seed=1",
      "+test=refused +seed=1",
      "+test=backpressure +seed=1",
      "+test=ahb +seed=1",
      "+test=bist +seed=1",
      "+test=reset +seed=1",
      "+test=bist_fault +seed=1 +bist_fail_links=a5a5 +sram_defect=read0",
      "+test=bist_fault +seed=1 +bist_fail_links=5a5a +sram_defect=cell1 +sram_defect_word=77 +sram_defect_bit=30"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/tb/lsm_ref_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "lsm_quad"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/s150_r03/settings.tcl", "sdc": ["constraints/lsm_top_s150_r03.func.sdc"]},
  "goal": {"figure": "drain_cycles", "claimed": 6200},
  "lineage": {"kind": "own", "documents": []}
}
