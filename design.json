{
  "top": "mctf",
  "files": [
    "rtl/mctf_pkg.sv",
    "rtl/mctf_clock_gate.sv",
    "rtl/mctf_sync.sv",
    "rtl/mctf_reset_sync.sv",
    "rtl/mctf_sram_window.sv",
    "rtl/mctf_sram_blend.sv",
    "rtl/mctf_sram_stats.sv",
    "rtl/mctf_desc.sv",
    "rtl/mctf_window.sv",
    "rtl/mctf_mc_aligner.sv",
    "rtl/mctf_row_fifo.sv",
    "rtl/mctf_mc.sv",
    "rtl/mctf_energy.sv",
    "rtl/mctf_strength.sv",
    "rtl/mctf_blend_buffer.sv",
    "rtl/mctf_blend_lane.sv",
    "rtl/mctf_output_fifo.sv",
    "rtl/mctf_blend.sv",
    "rtl/mctf_stats.sv",
    "rtl/mctf_regs.sv",
    "rtl/mctf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "mctf_tb",
    "files": [
      "tb/mctf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_in_eight",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=late_cur",
      "+test=filt_hold",
      "+test=edges",
      "+test=fetch",
      "+test=resets",
      "+test=regs",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mctf.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mctf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
