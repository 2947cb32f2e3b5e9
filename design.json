{
  "top": "alee_sge",
  "files": [
    "rtl/common/sge_pkg.sv",
    "rtl/common/sge_clock_mux.sv",
    "rtl/common/sge_reset_sync.sv",
    "rtl/common/sge_sync_bit.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "eng_clk",  "period_ns": 0.9434, "target_ns": 0.9434},
    {"port": "mesh_clk", "period_ns": 1.0,    "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0,    "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": null,   "target_ns": 10.0}
  ],
  "reset": {"port": "eng_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mesh_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "alee_sge_tb",
    "files": ["tb/alee_sge_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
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
  "macros": [
    {"name": "fakeram7_64x256",    "model": ["rtl/macros/fakeram7_64x256.sv"]},
    {"name": "fakeram_256x128",    "model": ["rtl/macros/fakeram_256x128.sv"]},
    {"name": "fakeregfile_128x64", "model": ["rtl/macros/fakeregfile_128x64.sv"]},
    {"name": "fakeregfile_64x64",  "model": ["rtl/macros/fakeregfile_64x64.sv"]},
    {"name": "sge_engine"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/alee_sge/config.mk", "sdc": ["sdc/alee_sge.func.sdc"]},
  "goal": {"figure": "bench_read_beats_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
