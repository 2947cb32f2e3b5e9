{
  "top": "sge_engine",
  "files": [
    "rtl/common/sge_pkg.sv",
    "rtl/common/sge_clock_mux.sv",
    "rtl/common/sge_reset_sync.sv",
    "rtl/common/sge_sync_bit.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "eng_clk",  "period_ns": 0.9434, "target_ns": 0.9434},
    {"port": "ring_clk", "period_ns": 4.0,    "target_ns": 4.0}
  ],
  "reset": {"port": "eng_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "alee_sge_tb",
    "files": ["rtl/top/*.sv", "tb/alee_sge_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload",
      "+test=engine +then=read_rate_subsets",
      "+test=fault_single",
      "+test=fault_double",
      "+test=fence +then=fence_mesh_reset",
      "+test=long_job_first +then=long_job_open",
      "+test=write_backpressure",
      "+test=eng_reset +then=ring_eng_reset",
      "+test=mesh_reset +then=mesh_reset_pulse",
      "+test=ring_reset",
      "+test=ring_registers +then=hold_engine",
      "+test=fault_spread"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sge_engine/config.mk", "sdc": ["sdc/sge_engine.func.sdc"]},
  "goal": {"figure": "bench_engine_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
