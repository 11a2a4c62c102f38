{
  "top": "rdc_ingest",
  "files": [
    "build/eco/src/rtl/common/rdc_pkg.sv",
    "build/eco/src/rtl/common/rdc_sync.sv",
    "build/eco/src/rtl/common/rdc_reset_sync.sv",
    "build/eco/src/rtl/common/rdc_clock_gate.sv",
    "build/eco/src/rtl/ingest/rdc_ing_frame.sv",
    "build/eco/src/rtl/ingest/rdc_ing_magnitude.sv",
    "build/eco/src/rtl/ingest/rdc_ing_cfar.sv",
    "build/eco/src/rtl/ingest/rdc_ing_fifo.sv",
    "build/eco/src/rtl/ingest/rdc_ing_out.sv",
    "build/eco/src/rtl/ingest/rdc_ingest.sv"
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
      "port": "clk_ing",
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
      "port": "rst_ing_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "njombe_rdc_tb",
    "files": [
      "build/eco/src/rtl/common/rdc_clock_mux.sv",
      "build/eco/src/rtl/common/rdc_sram_256x128.sv",
      "build/eco/src/rtl/top/rdc_clock_div.sv",
      "build/eco/src/rtl/top/rdc_config.sv",
      "build/eco/src/rtl/top/rdc_window.sv",
      "build/eco/src/rtl/top/rdc_wr_xbar.sv",
      "build/eco/src/rtl/top/rdc_bitmap_rf.sv",
      "build/eco/src/rtl/top/rdc_index.sv",
      "build/eco/src/rtl/top/rdc_bank_pair.sv",
      "build/eco/src/rtl/top/rdc_gather.sv",
      "build/eco/src/rtl/top/njombe_rdc.sv",
      "build/eco/src/tb/rdc_tb_pkg.sv",
      "build/eco/src/tb/njombe_rdc_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl/common"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_ing0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdc_ingest.func.sdc"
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