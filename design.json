{
  "top": "prx_top",
  "files": [
    "rtl/common/prx_clock_gate.sv",
    "rtl/common/prx_sync2.sv",
    "rtl/common/prx_reset_sync.sv",
    "rtl/rx/prx_rx_config.sv",
    "rtl/rx/prx_rx_delay_line.sv",
    "rtl/rx/prx_rx_nco.sv",
    "rtl/rx/prx_rx_cordic.sv",
    "rtl/rx/prx_rx_mixer.sv",
    "rtl/rx/prx_rx_cic.sv",
    "rtl/rx/prx_rx_gate.sv",
    "rtl/rx/prx_rx_align.sv",
    "rtl/rx/prx_rx.sv",
    "rtl/top/prx_bank_ram.sv",
    "rtl/top/prx_bank.sv",
    "rtl/top/prx_write_xbar.sv",
    "rtl/top/prx_read_xbar.sv",
    "rtl/top/prx_strobe_stage.sv",
    "rtl/top/prx_sequencer.sv",
    "rtl/top/prx_engine_terms.sv",
    "rtl/top/prx_engine_program.sv",
    "rtl/top/prx_engine_multiplier.sv",
    "rtl/top/prx_engine_adder.sv",
    "rtl/top/prx_engine_normalizer.sv",
    "rtl/top/prx_engine.sv",
    "rtl/top/prx_regs.sv",
    "rtl/top/prx_reg_frontend.sv",
    "rtl/top/prx_result_stage.sv",
    "rtl/top/prx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prx_tb",
    "files": [
      "tb/prx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nco_phase",
      "+test=rate16",
      "+test=spacing",
      "+test=settings",
      "+test=terms",
      "+test=leakage",
      "+test=regs",
      "+test=resets",
      "+test=reset_traffic",
      "+test=workload +ready=random",
      "+test=conflicts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prx_model.py",
  "macros": [
    "prx_rx",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prx_top/config.mk",
    "sdc": [
      "constraints/prx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
