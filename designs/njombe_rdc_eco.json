{
  "top": "njombe_rdc",
  "files": [
    "build/eco/src/rtl/common/rdc_pkg.sv",
    "build/eco/src/rtl/common/rdc_sync.sv",
    "build/eco/src/rtl/common/rdc_reset_sync.sv",
    "build/eco/src/rtl/common/rdc_clock_gate.sv",
    "build/eco/src/rtl/common/rdc_clock_mux.sv",
    "build/eco/src/rtl/common/rdc_sram_256x128.sv",
    "build/eco/src/rtl/ingest/rdc_ing_frame.sv",
    "build/eco/src/rtl/ingest/rdc_ing_magnitude.sv",
    "build/eco/src/rtl/ingest/rdc_ing_cfar.sv",
    "build/eco/src/rtl/ingest/rdc_ing_fifo.sv",
    "build/eco/src/rtl/ingest/rdc_ing_out.sv",
    "build/eco/src/rtl/ingest/rdc_ingest.sv",
    "build/eco/src/rtl/top/rdc_clock_div.sv",
    "build/eco/src/rtl/top/rdc_config.sv",
    "build/eco/src/rtl/top/rdc_window.sv",
    "build/eco/src/rtl/top/rdc_wr_xbar.sv",
    "build/eco/src/rtl/top/rdc_bitmap_rf.sv",
    "build/eco/src/rtl/top/rdc_index.sv",
    "build/eco/src/rtl/top/rdc_bank_pair.sv",
    "build/eco/src/rtl/top/rdc_gather.sv",
    "build/eco/src/rtl/top/njombe_rdc.sv"
  ],
  "inc": [
    "build/eco/src/rtl/common"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ing0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ing1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ing2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ing3",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ing0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ing1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ing2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ing3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "njombe_rdc_tb",
    "files": [
      "build/eco/src/tb/rdc_tb_pkg.sv",
      "build/eco/src/tb/njombe_rdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=spread",
      "+test=reset_ing",
      "+test=reset_core",
      "+test=config",
      "+test=dense",
      "+test=late_reader",
      "+test=vectors",
      "+test=ratio",
      "+test=handoff",
      "+test=reclaim"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdc_model.py",
  "macros": [
    "fakeram_256x128",
    "rdc_ingest"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/njombe_rdc.func.sdc"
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