{
  "top": "mcf_slice",
  "files": [
    "rtl/mcf_clock_gate.sv",
    "rtl/mcf_sram_128x64.sv",
    "rtl/mcf_sram_256x32.sv",
    "rtl/mcf_tile_store.sv",
    "rtl/mcf_correlator.sv",
    "rtl/mcf_divider.sv",
    "rtl/mcf_peak.sv",
    "rtl/mcf_ingest.sv",
    "rtl/mcf_interp.sv",
    "rtl/mcf_realign.sv",
    "rtl/mcf_mapback.sv",
    "rtl/mcf_wall_filter.sv",
    "rtl/mcf_resampler.sv",
    "rtl/mcf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcf_tb",
    "files": [
      "rtl/mcf_sync.sv",
      "rtl/mcf_reset_sync.sv",
      "rtl/mcf_regs.sv",
      "rtl/mcf_distributor.sv",
      "rtl/mcf_merge.sv",
      "rtl/mcf_median.sv",
      "rtl/mcf.sv",
      "tb/mcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcf_slice_compact/config.mk",
    "sdc": [
      "constraints/mcf_slice_compact.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
