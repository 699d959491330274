# Clock tree, routing and finishing settings

# Clock tree
# The tree is built on the slow corner, the first of CORNERS. The divider
# gate, its enable gate and the phase register move next to the clk pin on
# the north edge first, so that clk_div2 branches off at the root, and the
# memories' clock pins come off clk until the register tree stands.
export CLOCK_ROOT_PORT = clk
export DIVIDED_CLOCK = clk_div2
export DIVIDER_PHASE_PATTERN = ^u_clocks\.phase_q
export CTS_WIRE_LAYER = M5
export SIGNAL_ROUTING_LAYERS = M2-M7
export CLOCK_ROUTING_LAYERS = M5-M7
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prep.tcl

# LVT buffers only, so that the tree adds nothing to the SLVT share. A
# skew bound of 40 ps leaves half of the 80 ps budget for the memories,
# which join the tree up to one level early, and for routing. The slew aim
# of 60 ps at the slow corner keeps clock pins well under 60 ps at typical.
# Gates are not copied, so that every gated register stays one gate below clk.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -max_slew 60 -no_gate_clones

# After the tree
# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it stands, and repair runs in the hook, not in the stock
# step. Setup is repaired at the slow corner and hold at the fast one, both
# loaded. The hold margin of 10 ps covers the fast corner's loss from
# placement estimates to extracted wires (6 ps where the stock report read
# the SPEF once) and the detours that routing adds to short hold paths.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_finish.tcl
export ROUTE_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
export TIMING_MODES_TCL = $(PROJECT_DIR)/flow/timing_modes.tcl
export MEMORY_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
export MEMORY_CLOCK_SLEW = 60
export MEMORY_CLOCK_SHIFT = 8
export MEMORY_CLOCK_SHIFT_WEIGHT = 2
export MEMORY_CLOCK_GUARD = 5
export MEMORY_CLOCK_REACH_UM = 100
export CLOCK_MEND_BUFFER = BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_judge.tcl
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export GLOBAL_ROUTE_JUDGE = $(RESULTS_DIR)/5_1_grt_judge.txt

# Detailed routing and fill
# After the route, timing is repaired once more on extracted wires, with
# the constraints read again so that port budgets follow the routed tree.
# The port paths' hold moved by up to 13 ps from the global route estimate
# to the extracted wires, about as much at a hold margin of 15 ps as at 10,
# since the register that the budgets count from changed; a margin of 5 ps
# is left there for sign-off's own extraction.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/routed_repair.tcl
export ROUTED_SETUP_SLACK_MARGIN = 0
export ROUTED_HOLD_SLACK_MARGIN = 5
# Fillers of the two flavors in use go in, since a gap takes the implant of
# its neighbours, and no decap, which would be placed after the wires and
# could break spacing to them. The platform appends the other flavors'
# fillers and decaps to the list, hence the override.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# Finishing
# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl
