include = "signoff/rainwater_pb.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[files]
synth = "build/synth/wq4/rainwater_pb.v"
def = "build/flow/wq4/results/asap7/rainwater_pb/base/6_final.def"
gds = "build/flow/wq4/results/asap7/rainwater_pb/base/6_final.gds"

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
