{
  "top": "maggiore",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/ring.sv",
    "rtl/job_sync.sv",
    "rtl/tile_port.sv",
    "rtl/tile_buffer.sv",
    "rtl/row_prefetch.sv",
    "rtl/position.sv",
    "rtl/window_extract.sv",
    "rtl/lane.sv",
    "rtl/output_port.sv",
    "rtl/maggiore.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "maggiore_tb",
    "files": ["tb/maggiore_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=latency +seed=3",
      "+test=kernels +seed=4",
      "+test=edges +seed=5",
      "+test=coefficients +seed=6",
      "+test=ring +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=random_1 +seed=11",
      "+test=random_2 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/maggiore_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
