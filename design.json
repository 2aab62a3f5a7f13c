{
  "top": "gau",
  "files": [
    "rtl/gau_pkg.sv",
    "rtl/gau.sv",
    "rtl/gau_config.sv",
    "rtl/gau_gap_arbiter.sv",
    "rtl/gau_icg.sv",
    "rtl/gau_member_ram.sv",
    "rtl/gau_membership.sv",
    "rtl/gau_merge.sv",
    "rtl/gau_port_fifo.sv",
    "rtl/gau_reorder.sv",
    "rtl/gau_reorder_ram.sv",
    "rtl/gau_reset_sync.sv",
    "rtl/gau_seqwin.sv",
    "rtl/gau_stale_bitmap.sv",
    "rtl/gau_stale_ram.sv",
    "rtl/gau_sync.sv",
    "rtl/gau_tagger.sv",
    "rtl/gau_timebase.sv",
    "rtl/gau_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ref",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gau_tb",
    "files": [
      "tb/gau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=fill",
      "+test=timeouts",
      "+test=window",
      "+test=stale",
      "+test=replay",
      "+test=config",
      "+test=walk",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_bypass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gau_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gau_func.sdc"
    ]
  },
  "goal": {
    "figure": "descriptors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
