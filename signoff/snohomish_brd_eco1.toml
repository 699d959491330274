# Release 1.2: the clipped-segment counter as a functional ECO on release 1.1's layout
include = "signoff/snohomish_brd.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/tree/build/synth/snohomish_brd.v"
def = "build/flow/results/asap7/snohomish_brd/eco1/6_final.def"
gds = "build/flow/results/asap7/snohomish_brd/eco1/6_final.gds"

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
reason = "scan chains are stitched after the first global placement, and the ECO stitches its registers into them"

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
files = ["build/eco/tree/tb/snohomish_brd_tb.sv", "build/eco/tree/tb/gate_activity.sv"]
defines = ["CASE_ROOT=\"build/eco/tree/tests/cases\""]
plusargs = ["+test=idle_gaps"]

# The layout keeps release 1.1's as make builds it, but for what the change must alter
[frozen]
start = "build/flow/results/asap7/snohomish_brd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_combiner.clip_q*",
  "u_combiner.write_lane_q*",
  "u_combiner.seg_clip_q*",
  "u_status.clipped_q*",
  "u_status.clear_clipped_q*",
  "u_status.count_clipped_q*",
]
reason = """The clock trees gain exactly the change's 65 new registers as sinks, and nothing else of them \
changes. The 42 clip flags hang on the leaves of the combiner's sum gate, which opens in the cycle \
that they load; the lane tags and clip states on the combiner's pipeline gate; the clipped-segment \
results, the delayed clear and the counter on the status counter gate. The registers already on \
those three gated clocks are timed again by the clock report and the slack check. The change \
removes no cell. Fill that the new cells replace is not counted as a moved cell, so it needs no \
exception."""

# Release 1.2 targets on the ECO database
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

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
