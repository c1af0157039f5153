include = "signoff/rainwater_pb.limits.toml"
name = "rainwater_pb_a1"
design = "designs/rainwater_pb_a1.json"

[vars]
variant = "a1"                         # the layout variant that the ECO wrote

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The patched sources are copied to build/a1/src by make a1-source. The synthesized netlist is
# that of the patched RTL, which equiv compares with the layout after the ECO.
[files]
synth = "build/a1/synth/rainwater_pb.v"
def = "build/flow/wq5/results/asap7/rainwater_pb/$variant/6_final.def"
gds = "build/flow/wq5/results/asap7/rainwater_pb/$variant/6_final.gds"

[frozen]
start = "build/flow/wq5/results/asap7/rainwater_pb/base/6_final.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "A1 is a metal-only respin of the routed A0 database: the changes are wired from spare cells that A0 already placed, so every cell keeps its place and the base layers, pins and outline stay those of A0"

[[mode]]
name = "func"
sdc = ["constraints/rainwater_pb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rainwater_pb_shift.sdc"]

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

# A1 keeps the pins and base layers of A0, and is delivered with A0's abstract, which must equal
# the one that make views writes from the A0 layout (make a1-abstract shows that the one written
# from A1's layout has the same pins and obstructions). Its timing models are its own, written by
# make a1-views from A1's routed layout and parasitics.
[[rebuilt]]
committed = "views/rainwater_pb.lef"
built = "build/views/rainwater_pb.lef"

[[rebuilt]]
committed = "views/rainwater_pb_a1_ss.lib"
built = "build/a1/views/rainwater_pb_a1_ss.lib"

[[rebuilt]]
committed = "views/rainwater_pb_a1_tt.lib"
built = "build/a1/views/rainwater_pb_a1_tt.lib"

[[rebuilt]]
committed = "views/rainwater_pb_a1_ff.lib"
built = "build/a1/views/rainwater_pb_a1_ff.lib"

[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"            # the sustained window of the workload run
to_ns = "window_end_ns"

# The write and request port registers are clocked 17 to 30 ps ahead of the registers' mean at SS
# on purpose, as in A0.
[[timing.offset]]
name = ["u_write_in.in_addr*", "u_write_in.in_data*", "u_write_in.in_valid*", "u_tracker.port_request*", "u_tracker.port_valid*"]
reason = "port registers clocked ahead of the registers' mean for the hold of their inputs"
