# Sign-off configuration of the dce block. The limits come from the specification's locked file;
# everything below follows the implementation.
include = "signoff/dce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dce/base/1_2_yosys.v"
def = "build/flow/results/asap7/dce/base/6_final.def"
gds = "build/flow/results/asap7/dce/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
