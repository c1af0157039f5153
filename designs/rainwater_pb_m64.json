{
  "top": "rainwater_pb",
  "files": [
    "rtl/rwpb_sync.sv",
    "rtl/rwpb_reset_sync.sv",
    "rtl/m64/rwpb_sram.sv",
    "rtl/rwpb_clock_gate.sv",
    "rtl/rwpb_gf_mul.sv",
    "rtl/rwpb_q_parity.sv",
    "rtl/rwpb_write_in.sv",
    "rtl/rwpb_encoder.sv",
    "rtl/rwpb_bank.sv",
    "rtl/rwpb_tracker.sv",
    "rtl/rwpb_commit.sv",
    "rtl/rwpb_decoder.sv",
    "rtl/rwpb_csr_cdc.sv",
    "rtl/rwpb_ring.sv",
    "rtl/rainwater_pb.sv"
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
    "files": ["model/rwpb_model_pkg.sv", "tb/rainwater_pb_tb.sv"],
    "inc": ["model"],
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
  "model": "model/rwpb_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/m64.mk", "sdc": ["constraints/rainwater_pb_m64_func.sdc"]},
  "goal": {"figure": "bench_write_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
