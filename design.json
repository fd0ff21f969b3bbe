{
  "top": "orsay_hxe",
  "files": [
    "rtl/hxe_sync.sv",
    "rtl/hxe_reset_sync.sv",
    "rtl/hxe_clock_mux.sv",
    "rtl/hxe_clock_gate.sv",
    "rtl/hxe_sram_64x256.sv",
    "rtl/hxe_sram_256x128.sv",
    "rtl/hxe_sram_256x64.sv",
    "rtl/hxe_renorm_width.sv",
    "rtl/hxe_renorm_shift.sv",
    "rtl/hxe_renorm.sv",
    "rtl/hxe_cmac.sv",
    "rtl/hxe_gather.sv",
    "rtl/hxe_halo_rx.sv",
    "rtl/hxe_merge.sv",
    "rtl/hxe_clover.sv",
    "rtl/hxe_dma.sv",
    "rtl/hxe_ahb.sv",
    "rtl/hxe_cdc.sv",
    "rtl/orsay_hxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.142,
      "target_ns": 1.142
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "orsay_hxe_tb",
    "files": [
      "tb/orsay_hxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=arbitration",
      "+test=halo_errors",
      "+test=edge",
      "+test=ahb_errors",
      "+test=protocol",
      "+test=scan_mode",
      "+test=dma_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hxe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings",
    "sdc": [
      "constraints/orsay_hxe_func.sdc"
    ]
  },
  "goal": {
    "figure": "clover_mac_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
