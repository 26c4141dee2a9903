{
  "top": "lse_top",
  "files": [
    "rtl/lse_alternate.v",
    "rtl/lse_bank.v",
    "rtl/lse_bank_queue.v",
    "rtl/lse_bist_seq.v",
    "rtl/lse_bucket_map.v",
    "rtl/lse_clock_gate.v",
    "rtl/lse_credit.v",
    "rtl/lse_drain.v",
    "rtl/lse_epoch.v",
    "rtl/lse_export.v",
    "rtl/lse_hash.v",
    "rtl/lse_ingress.v",
    "rtl/lse_match.v",
    "rtl/lse_mbist.v",
    "rtl/lse_pair.v",
    "rtl/lse_pipe.v",
    "rtl/lse_replay.v",
    "rtl/lse_reset_sync.v",
    "rtl/lse_resolve.v",
    "rtl/lse_ring_node.v",
    "rtl/lse_sample_fifo.v",
    "rtl/lse_scrub.v",
    "rtl/lse_slice.v",
    "rtl/lse_slice_control.v",
    "rtl/lse_slice_regs.v",
    "rtl/lse_sram_1p.v",
    "rtl/lse_sram_2p.v",
    "rtl/lse_stash.v",
    "rtl/lse_stats.v",
    "rtl/lse_sync.v",
    "rtl/lse_top.v",
    "rtl/lse_top_regs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lse_tb",
    "files": [
      "tb/lse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=table",
      "+test=expiry",
      "+test=banks",
      "+test=export",
      "+test=ring",
      "+test=resets +seed=3",
      "+test=crossing +ring_ps=4011",
      "+test=bist",
      "+test=carry"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lse_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macros/fakeregfile_128x64.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "rtl/macros/fakeram_256x64.v"
    },
    {
      "name": "lse_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
