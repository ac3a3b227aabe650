{
  "top": "maia_mmb",
  "files": [
    "rtl/mmb_pkg.sv",
    "rtl/mmb_sync.sv",
    "rtl/mmb_reset_sync.sv",
    "rtl/mmb_clock_gate.sv",
    "rtl/mmb_sram_data.sv",
    "rtl/mmb_sram_tag.sv",
    "rtl/mmb_sram_rob.sv",
    "rtl/mmb_sram_wcb.sv",
    "rtl/mmb_lane_rx.sv",
    "rtl/mmb_deskew.sv",
    "rtl/mmb_crc_check.sv",
    "rtl/mmb_link_rx.sv",
    "rtl/mmb_link_tx.sv",
    "rtl/mmb_axi_if.sv",
    "rtl/mmb_lookup.sv",
    "rtl/mmb_cache.sv",
    "rtl/mmb_prefetch.sv",
    "rtl/mmb_tracker.sv",
    "rtl/mmb_rob.sv",
    "rtl/mmb_wcb.sv",
    "rtl/mmb_freeze.sv",
    "rtl/mmb_csr.sv",
    "rtl/maia_mmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk_0",
      "period_ns": 2.49925,
      "target_ns": 2.49925
    },
    {
      "port": "rx_clk_1",
      "period_ns": 2.49925,
      "target_ns": 2.49925
    },
    {
      "port": "rx_clk_2",
      "period_ns": 2.49925,
      "target_ns": 2.49925
    },
    {
      "port": "rx_clk_3",
      "period_ns": 2.49925,
      "target_ns": 2.49925
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maia_mmb_tb",
    "files": [
      "model/mmb_ref_model.sv",
      "tb/mmb_tb_pkg.sv",
      "tb/mmb_apb_master.sv",
      "tb/mmb_axi_master.sv",
      "tb/mmb_host_link.sv",
      "tb/maia_mmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ordering",
      "+test=freeze",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=link_errors",
      "+test=registers",
      "+test=rob_slots",
      "+test=arbitration"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mmb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
