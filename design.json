{
  "top": "barite_psr",
  "files": [
    "rtl/psr_sync.sv",
    "rtl/psr_reset_sync.sv",
    "rtl/psr_clock_gate.sv",
    "rtl/psr_sram_64x64.sv",
    "rtl/psr_sram_256x64.sv",
    "rtl/psr_support.sv",
    "rtl/psr_rank.sv",
    "rtl/psr_result_out.sv",
    "rtl/psr_const_bit.sv",
    "rtl/psr_apb_regs.sv",
    "rtl/psr_hist_ingress.sv",
    "rtl/psr_lb_tile.sv",
    "rtl/psr_sequencer.sv",
    "rtl/psr_cand_store.sv",
    "rtl/barite_psr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psr_tb",
    "files": [
      "tb/psr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=oneline",
      "+test=framing",
      "+test=apb",
      "+test=thresholds",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
