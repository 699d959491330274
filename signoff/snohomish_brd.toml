include = "signoff/snohomish_brd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/snohomish_brd.v"
def = "build/flow/results/asap7/snohomish_brd/base/6_final.def"
gds = "build/flow/results/asap7/snohomish_brd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "a write ends with OKAY or SLVERR, so BRESP bit 0 is always zero, and every read ends with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide at 4-byte addresses, so the byte address bits are not decoded"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func", "shift"]
reason = "both resets are asynchronous inputs, each sampled by its own two-register synchronizer"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

[[extra_bench]]
top = "snohomish_brd_tb"
files = ["tb/snohomish_brd_tb.sv", "tb/gate_activity.sv"]
plusargs = ["+test=idle_gaps"]

# Release 1.1 targets on the workload at TT
[[goal]]
figure = "power_mw"
max = 52

[[goal]]
figure = "macro_liberty_power_mw"
value = "macro_power_mw - 24.0"
max = 6

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010
