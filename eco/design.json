{
  "top": "sce",
  "files": [
    "build/eco/src/rtl/sce_gfmul.v",
    "build/eco/src/rtl/sce_tree.v",
    "build/eco/src/rtl/sce_extrap.v",
    "build/eco/src/rtl/sce_acc.v",
    "build/eco/src/rtl/sce_fold.v",
    "build/eco/src/rtl/sce_loader.v",
    "build/eco/src/rtl/sce_bank.v",
    "build/eco/src/rtl/sce_seq.v",
    "build/eco/src/rtl/sce_regs.v",
    "build/eco/src/rtl/sce_clkgate.v",
    "build/eco/src/rtl/sce_sync.v",
    "build/eco/src/rtl/sce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_tb",
    "files": [
      "build/eco/src/tb/sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=axi +then=start_all",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=vectors +vectors=tests/cases/shard_random2.hex",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_align",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=rounds_all +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/sce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco/src/constraints/sce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compute_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
