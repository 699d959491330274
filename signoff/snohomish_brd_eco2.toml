# Release 1.3: the symbol 255 mend as a functional ECO on release 1.2's layout
include = "signoff/snohomish_brd.limits.toml"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/tree/build/synth/snohomish_brd.v"
def = "build/flow/results/asap7/snohomish_brd/eco2/6_final.def"
gds = "build/flow/results/asap7/snohomish_brd/eco2/6_final.gds"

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
reason = "scan chains are stitched after the first global placement, and release 1.2's ECO stitches its registers into them"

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
files = ["build/eco2/tree/tb/snohomish_brd_tb.sv", "build/eco2/tree/tb/gate_activity.sv"]
defines = ["CASE_ROOT=\"build/eco2/tree/tests/cases\""]
plusargs = ["+test=idle_gaps"]

[[extra_bench]]
top = "snohomish_brd_tb"
files = ["build/eco2/tree/tb/snohomish_brd_tb.sv"]
defines = ["CASE_ROOT=\"build/eco2/tree/tests/symbol_255/alone\""]
plusargs = ["+test=edges"]

[[extra_bench]]
top = "snohomish_brd_tb"
files = ["build/eco2/tree/tb/snohomish_brd_tb.sv"]
defines = ["CASE_ROOT=\"build/eco2/tree/tests/symbol_255/behind\""]
plusargs = ["+test=edges"]

# The layout keeps release 1.2's as make builds it, but for what the change must alter
[frozen]
start = "build/flow/results/asap7/snohomish_brd/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The change adds gates in the two lanes' interpolators and moves the inputs of four tap \
select drivers and of two registers a lane to them. It adds and removes no register, so the clock \
trees keep every sink, and it removes no cell. Fill that the new cells replace is not counted as a \
moved cell, so it needs no exception."""

# Release 1.3 targets on the second ECO's database
[[goal]]
figure = "cells_added"
max = 100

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
