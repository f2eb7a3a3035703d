{
  "top": "lsm_top_d512",
  "files": [
    "build/d512/rtl/lsm_clock_gate.sv",
    "build/d512/rtl/lsm_sync.sv",
    "build/d512/rtl/lsm_reset_sync.sv",
    "build/d512/rtl/lsm_sram.sv",
    "build/d512/rtl/lsm_comma_detect.sv",
    "build/d512/rtl/lsm_word_align.sv",
    "build/d512/rtl/lsm_dec8b10b.sv",
    "build/d512/rtl/lsm_capture.sv",
    "build/d512/rtl/lsm_lane.sv",
    "build/d512/rtl/lsm_quad_readout.sv",
    "build/d512/rtl/lsm_quad_bist.sv",
    "build/d512/rtl/lsm_quad.sv",
    "build/d512/rtl/lsm_bx_counter.sv",
    "build/d512/rtl/lsm_trig_match.sv",
    "build/d512/rtl/lsm_freeze_coord.sv",
    "build/d512/rtl/lsm_drain_arb.sv",
    "build/d512/rtl/lsm_ahb_regs.sv",
    "build/d512/rtl/lsm_mbist_ctrl.sv",
    "build/d512/rtl/lsm_spine.sv",
    "build/d512/rtl/lsm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsm_tb",
    "files": [
      "build/d512/tb/lsm_ref_pkg.sv",
      "build/d512/tb/lsm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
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
      "+test=bist_fault +seed=1 +bist_fail_links=5a5a +sram_defect=cell1 +sram_defect_word=77 +sram_defect_bit=30 +sram_defect_word_12=511 +sram_defect_bit_12=63 +sram_defect_word_14=300 +sram_defect_bit_14=55"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/d512/tb/lsm_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "lsm_quad_d512"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/d512/settings.tcl",
    "sdc": [
      "constraints/lsm_top_d512.func.sdc"
    ]
  },
  "goal": {
    "figure": "drain_cycles",
    "claimed": 12350
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
