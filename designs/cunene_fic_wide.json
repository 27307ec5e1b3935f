{
  "top": "cunene_fic",
  "files": [
    "build/wide/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cunene_fic_tb",
    "files": [
      "build/eco/src/tb/cunene_fic_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=integrity",
      "+test=dup_id",
      "+test=enable,reload",
      "+test=counters",
      "+test=ring",
      "+test=resets,cdc",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=strict",
      "+test=strict_workload"
    ],
    "data": [
      "tests/cases/hash_kat.hex"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/fic_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/cunene_fic_wide.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
