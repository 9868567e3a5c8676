{
  "top": "mcf",
  "files": [
    "build/eco/mcf_lp/src/rtl/mcf_clock_gate.sv",
    "build/eco/mcf_lp/src/rtl/mcf_macro_clock_gate.sv",
    "build/eco/mcf_lp/src/rtl/mcf_sram_128x64.sv",
    "build/eco/mcf_lp/src/rtl/mcf_sram_256x32.sv",
    "build/eco/mcf_lp/src/rtl/mcf_tile_store.sv",
    "build/eco/mcf_lp/src/rtl/mcf_correlator.sv",
    "build/eco/mcf_lp/src/rtl/mcf_divider.sv",
    "build/eco/mcf_lp/src/rtl/mcf_peak.sv",
    "build/eco/mcf_lp/src/rtl/mcf_ingest.sv",
    "build/eco/mcf_lp/src/rtl/mcf_interp.sv",
    "build/eco/mcf_lp/src/rtl/mcf_realign.sv",
    "build/eco/mcf_lp/src/rtl/mcf_mapback.sv",
    "build/eco/mcf_lp/src/rtl/mcf_wall_filter.sv",
    "build/eco/mcf_lp/src/rtl/mcf_resampler.sv",
    "build/eco/mcf_lp/src/rtl/mcf_slice.sv",
    "build/eco/mcf_lp/src/rtl/mcf_sync.sv",
    "build/eco/mcf_lp/src/rtl/mcf_reset_sync.sv",
    "build/eco/mcf_lp/src/rtl/mcf_regs.sv",
    "build/eco/mcf_lp/src/rtl/mcf_distributor.sv",
    "build/eco/mcf_lp/src/rtl/mcf_merge.sv",
    "build/eco/mcf_lp/src/rtl/mcf_median.sv",
    "build/eco/mcf_lp/src/rtl/mcf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "mcf_tb",
    "files": [
      "build/eco/mcf_lp/src/tb/mcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=gaps +seed=1",
      "+test=drain",
      "+test=regs",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=framing",
      "+test=bypass",
      "+test=edges",
      "+test=gaps +seed=2 +stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcf_model.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "tb/models/fakeram7_256x32.sv"
    },
    {
      "name": "mcf_slice",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcf_lp/config.mk",
    "sdc": [
      "constraints/mcf_lp.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
