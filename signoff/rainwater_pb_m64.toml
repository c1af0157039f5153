include = "signoff/rainwater_pb_m64.limits.toml"
name = "rainwater_pb_m64"
design = "designs/rainwater_pb_m64.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[files]
synth = "build/synth/m64/rainwater_pb.v"
def = "build/flow/m64/results/asap7/rainwater_pb/base/6_final.def"
gds = "build/flow/m64/results/asap7/rainwater_pb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rainwater_pb_m64_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rainwater_pb_m64_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops after the floorplan and stitches the chains after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control_strobe", "u_ring.status_strobe", "u_csr_cdc.snapshot_request", "u_csr_cdc.snapshot_ack"]
reason = "the register write strobes, the snapshot request and its acknowledge each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.staged_threshold", "u_csr_cdc.staged_clear"]
reason = "staged ring writes change only while their strobe is high or at its fall, and the main domain loads them two synchronizer stages after the fall"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.snapshot_counts", "u_csr_cdc.snapshot_flags", "u_csr_cdc.snapshot_seen", "u_csr_cdc.snapshot_wait_seen", "u_csr_cdc.snapshot_threshold"]
reason = "the snapshot is held from the capture until the synchronized acknowledge loads the ring copy, and while both domains are in reset both sides load reset values in every cycle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through the two-flop synchronizer of its own domain, and ring_rst_n also enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_csr_cdc.u_strobe_sync.stage1"]
modes = ["shift"]
reason = "in shift the synchronizers are bypassed, but the ring_rst_n pin still enters the two-flop synchronizer on clk that tells the register block whether the ring domain is in reset"

# The committed abstract, timing models and chain view of the derivative equal the ones that make
# views writes from its layout.
[[rebuilt]]
committed = "views/rainwater_pb_m64.lef"
built = "build/views/rainwater_pb_m64.lef"

[[rebuilt]]
committed = "views/rainwater_pb_m64_ss.lib"
built = "build/views/rainwater_pb_m64_ss.lib"

[[rebuilt]]
committed = "views/rainwater_pb_m64_tt.lib"
built = "build/views/rainwater_pb_m64_tt.lib"

[[rebuilt]]
committed = "views/rainwater_pb_m64_ff.lib"
built = "build/views/rainwater_pb_m64_ff.lib"

[[rebuilt]]
committed = "views/rainwater_pb_m64_chains.csv"
built = "build/views/rainwater_pb_m64_chains.csv"

[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"            # the sustained window of the workload run
to_ns = "window_end_ns"

# The write and request port registers are clocked 21 to 36 ps ahead of the registers' mean at SS
# (8 to 18 ps at FF) in the routed layout, on purpose: their inputs have a minimum delay of 0 from
# that mean, and the lead gives their hold from the tree instead of from buffers on 548 pins.
[[timing.offset]]
name = ["u_write_in.in_addr*", "u_write_in.in_data*", "u_write_in.in_valid*", "u_tracker.port_request*", "u_tracker.port_valid*"]
reason = "port registers clocked ahead of the registers' mean for the hold of their inputs"
