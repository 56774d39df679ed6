{
  "top": "wola_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/clk_rst.sv",
    "rtl/spi_slave.sv",
    "rtl/host_bridge.sv",
    "rtl/tdm_port.sv",
    "rtl/afe_if.sv",
    "rtl/bank_port.sv",
    "rtl/agu.sv",
    "rtl/booth_sum.sv",
    "rtl/cmul.sv",
    "rtl/butterfly.sv",
    "rtl/mac.sv",
    "rtl/mem_port.sv",
    "rtl/sequencer.sv",
    "rtl/wola_core.sv",
    "rtl/afe.sv",
    "rtl/wola_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "tdm_bclk",
      "period_ns": 651.04,
      "target_ns": 651.04
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wola_tb",
    "files": [
      "tb/wola_tb_pkg.sv",
      "tb/wola_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=tdm",
      "+test=progmute",
      "+test=drops",
      "+test=tones",
      "+test=resets",
      "+test=minreset",
      "+test=sweep",
      "+test=rerun",
      "+test=midreset",
      "+test=keep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wola_model.py",
  "macros": [
    "afe",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}