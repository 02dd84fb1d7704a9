{
  "top": "blu",
  "files": [
    "rtl/blu_clock_gate.sv",
    "rtl/blu_reset_sync.sv",
    "rtl/blu_reset_copy.sv",
    "rtl/blu_rob_ram.sv",
    "rtl/blu_stage_ram.sv",
    "rtl/blu_desc.sv",
    "rtl/blu_agen.sv",
    "rtl/blu_track.sv",
    "rtl/blu_rob_pick.sv",
    "rtl/blu_rob.sv",
    "rtl/blu_xbar.sv",
    "rtl/blu_seq.sv",
    "rtl/blu_shuf.sv",
    "rtl/blu_slice_unit.sv",
    "rtl/blu_slice_block.sv",
    "rtl/blu_slice_capture.sv",
    "rtl/blu_slice_reader.sv",
    "rtl/blu_slice_format.sv",
    "rtl/blu_slice_output.sv",
    "rtl/blu_slice.sv",
    "rtl/blu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "blu_tb",
    "files": [
      "tb/blu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=edges",
      "+test=errors",
      "+test=config",
      "+test=stalls",
      "+test=reset",
      "+test=random +seed=7",
      "+test=fill",
      "+test=turns",
      "+test=stream",
      "+test=opening"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/blu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "blu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/blu/config.mk",
    "sdc": [
      "constraints/blu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
