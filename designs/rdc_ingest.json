{
  "top": "rdc_ingest",
  "files": [
    "rtl/common/rdc_pkg.sv",
    "rtl/common/rdc_sync.sv",
    "rtl/common/rdc_reset_sync.sv",
    "rtl/common/rdc_clock_gate.sv",
    "rtl/ingest/rdc_ing_frame.sv",
    "rtl/ingest/rdc_ing_magnitude.sv",
    "rtl/ingest/rdc_ing_cfar.sv",
    "rtl/ingest/rdc_ing_fifo.sv",
    "rtl/ingest/rdc_ing_out.sv",
    "rtl/ingest/rdc_ingest.sv"
  ],
  "inc": [
    "rtl/common"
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
      "rtl/common/rdc_clock_mux.sv",
      "rtl/common/rdc_sram_256x128.sv",
      "rtl/top/rdc_clock_div.sv",
      "rtl/top/rdc_config.sv",
      "rtl/top/rdc_window.sv",
      "rtl/top/rdc_wr_xbar.sv",
      "rtl/top/rdc_bitmap_rf.sv",
      "rtl/top/rdc_index.sv",
      "rtl/top/rdc_bank_pair.sv",
      "rtl/top/rdc_gather.sv",
      "rtl/top/njombe_rdc.sv",
      "tb/rdc_tb_pkg.sv",
      "tb/njombe_rdc_tb.sv"
    ],
    "inc": [
      "rtl/common"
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