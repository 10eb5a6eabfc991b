{
  "top": "goldcrest_dbe4",
  "files": [
    "build/goldcrest_dbe4/src/rtl/dbe_pkg.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_async_fifo.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_capture.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_channel.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_cic.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_clock_gate.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_clock_mux.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_correlator.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_csa_update.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_delay_line.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_halfband.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_level.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_link_bb.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_link_mod.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_packer.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_phase_capture.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_prbs.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_recombine.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_registers.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_reset_sync.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_sram_1p_256x64.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_sram_2p_256x16.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_sram_2p_256x32.sv",
    "build/goldcrest_dbe4/src/rtl/dbe_sync.sv",
    "build/goldcrest_dbe4/src/rtl/goldcrest_dbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mod",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_bb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_mod_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goldcrest_dbe_tb",
    "files": [
      "build/goldcrest_dbe4/src/tb/dbe_tb_pkg.sv",
      "build/goldcrest_dbe4/src/tb/goldcrest_dbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_bb +link",
      "+test=reset_mod",
      "+test=reset_write",
      "+test=overflow",
      "+test=delay",
      "+test=capture",
      "+test=calibration",
      "+test=gating",
      "+test=correlator",
      "+test=scan",
      "+test=level +overload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/goldcrest_dbe4/src/model/dbe_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 21-GS/s Single-Bit Second-Order Delta-Sigma Modulator for FPGAs"
    ]
  }
}
