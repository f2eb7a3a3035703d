{
  "top": "lsm_quad",
  "files": [
    "rtl/lsm_clock_gate.sv",
    "rtl/lsm_sram.sv",
    "rtl/lsm_comma_detect.sv",
    "rtl/lsm_word_align.sv",
    "rtl/lsm_dec8b10b.sv",
    "build/eco2/rtl/lsm_capture.sv",
    "rtl/lsm_lane.sv",
    "rtl/lsm_quad_readout.sv",
    "rtl/lsm_quad_bist.sv",
    "rtl/lsm_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "sp_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lsm_tb",
    "files": [
      "rtl/lsm_sync.sv",
      "rtl/lsm_reset_sync.sv",
      "rtl/lsm_bx_counter.sv",
      "rtl/lsm_trig_match.sv",
      "rtl/lsm_freeze_coord.sv",
      "build/eco2/rtl/lsm_drain_arb.sv",
      "build/eco2/rtl/lsm_ahb_regs.sv",
      "rtl/lsm_mbist_ctrl.sv",
      "rtl/lsm_spine.sv",
      "build/eco2/rtl/lsm_top.sv",
      "build/eco2/tb/lsm_ref_pkg.sv",
      "build/eco2/tb/lsm_tb.sv"
    ],
    "instance": "dut.u_quad0",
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
    ],
    "seconds": 5
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/tb/lsm_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/s150_r03/settings.tcl",
    "sdc": [
      "constraints/lsm_quad_s150_r03.func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": 52
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
