include = ["signoff/lambarene_ecp.limits.toml", "signoff/lambarene_ecp.power.toml"]
design = "design.json"

[files]
synth = "build/synth/lambarene_ecp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Behavioural models of the SRAMs; the kit ships none for the 64x256
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# Resets and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each into its own two-flop reset synchronizer"
