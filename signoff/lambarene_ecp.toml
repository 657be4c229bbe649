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

# Event FIFO bursts, beside the twelve runs of the top bench
[[extra_bench]]
top = "lambarene_ecp_tb"
files = ["tb/lambarene_ecp_tb.sv"]
plusargs = ["+test=event_burst"]

# The statistics hold of revision C (HOLD at 0x024)
[[extra_bench]]
top = "lambarene_ecp_tb"
files = ["tb/lambarene_ecp_tb.sv"]
plusargs = ["+test=hold"]

# Beats before the first commit after rst_n
[[extra_bench]]
top = "lambarene_ecp_tb"
files = ["tb/lambarene_ecp_tb.sv"]
plusargs = ["+test=beats_before_commit"]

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

# APB bits that no register uses
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pstrb[2]", "pstrb[3]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the interface guide ignores paddr[1:0]; no register has bits above 11, so pwdata[31:12] and the byte lanes pstrb[3:2] write nothing"

# The commit request, its acknowledge and the core's status levels and toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regfile.commit_req", "u_core_config.commit_ack", "u_core_config.configured", "u_core_config.core_ready", "u_event_packer.status_toggle"]
reason = "single-bit levels and toggles, each into a two-flop synchronizer"

# The shadow set into the working registers
[[crossing]]
scheme = "qualified"
from = ["u_apb_regfile.shadow_tau", "u_apb_regfile.shadow_learn", "u_apb_regfile.shadow_k", "u_apb_regfile.g_gain[*].gain", "u_apb_regfile.shadow_frames", "u_apb_regfile.shadow_hold"]
reason = "the shadow registers, HOLD among them, are held while the commit request is high, and presetn resets them two pclk cycles after it clears the request, after the last load that the synchronized request allows; the core loads them only under the synchronized request"
