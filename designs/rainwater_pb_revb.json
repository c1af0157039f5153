{
  "top": "rainwater_pb",
  "files": [
    "build/a1/src/rtl/rwpb_sync.sv",
    "build/a1/src/rtl/rwpb_reset_sync.sv",
    "build/a1/src/rtl/rwpb_sram.sv",
    "build/a1/src/rtl/rwpb_clock_gate.sv",
    "build/a1/src/rtl/rwpb_gf_mul.sv",
    "build/a1/src/rtl/rwpb_q_parity.sv",
    "build/a1/src/rtl/rwpb_write_in.sv",
    "build/a1/src/rtl/rwpb_encoder.sv",
    "build/a1/src/rtl/rwpb_bank.sv",
    "build/a1/src/rtl/rwpb_tracker.sv",
    "build/a1/src/rtl/rwpb_commit.sv",
    "build/a1/src/rtl/rwpb_decoder.sv",
    "build/a1/src/rtl/rwpb_csr_cdc.sv",
    "build/a1/src/rtl/rwpb_ring.sv",
    "build/a1/src/rtl/rainwater_pb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rainwater_pb_tb",
    "files": ["build/a1/src/model/rwpb_model_pkg.sv", "build/a1/src/tb/rainwater_pb_tb.sv"],
    "inc": ["build/a1/src/model"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=patterns +seed=2",
      "+test=expiry +seed=3",
      "+test=backpressure +seed=4",
      "+test=ring +seed=5",
      "+test=resets +seed=6",
      "+test=same_address +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=resets +seed=11",
      "+test=expiry +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/a1/src/model/rwpb_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rainwater_pb_func.sdc"]},
  "goal": {"figure": "bench_write_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
