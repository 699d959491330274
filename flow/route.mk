# Clock tree, routing and finishing settings

# Clock tree
# The tree is built on the slow corner, the first of CORNERS, with clock
# wires priced on M5 and trunks routed on M5 to M7. Before it, the divider
# gate, its enable gate and the phase register move next to the clk pin on
# the north edge, so that clk_div2 branches off at the root.
export CLOCK_ROOT_PORT = clk
export DIVIDED_CLOCK = clk_div2
export DIVIDER_PHASE_PATTERN = ^u_clocks\.phase_q
export CTS_WIRE_LAYER = M5
export SIGNAL_ROUTING_LAYERS = M2-M7
export CLOCK_ROUTING_LAYERS = M5-M7
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prep.tcl

# LVT buffers only, so that the tree adds nothing to the SLVT share. The
# skew bound of 40 ps leaves half of the 80 ps budget to the memories,
# which join ahead of their writers, and to routing. The slew aim of 60 ps
# at the slow corner keeps the clock pins under 60 ps at typical. No gate is
# copied, so every gated register stays one gate below clk.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 40 -max_slew 60 -no_gate_clones
export CLOCK_MEND_BUFFER = BUFx4_ASAP7_75t_L

# Memory clock gates
# Each memory's gate comes off clk before the tree and joins it after. A gate
# may hang on a tree net up to 100 um away, straight or through one of these
# buffers beside it. Its memory lands at least 20 ps ahead of the first
# register that writes it at both corners, with a slew of 60 ps at most at
# the gate and the memory, and the join may delay the registers below its
# net by 8 ps at most. Of the ways that pass, the least lead plus twice the
# delay so caused wins. With a lead of 5 ps, sign-off read 6.2 ps of hold at
# FF into bank 3, and a larger hold margin then put 490 hold buffers on the
# memory inputs. The memory inputs keep 199 ps of setup slack at SS and the
# gate enables 152 ps, so the memories are clocked earlier instead.
export MEMORY_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
export MEMORY_CLOCK_REACH_UM = 100
export MEMORY_CLOCK_GUARD = 20
export MEMORY_CLOCK_SLEW = 60
export MEMORY_CLOCK_SHIFT = 8
export MEMORY_CLOCK_SHIFT_WEIGHT = 2

# Repair after the tree
# Port budgets count from the tree's mean arrival, so the hook reads the
# constraints again once the tree stands and repairs there, in place of the
# stock step. Both modes and both corners are loaded: setup binds at the
# slow corner and hold at the fast one. The hold margin of 10 ps covers the
# fast corner's loss from placement estimates to extracted wires on short
# paths; the setup margin of 10 ps is kept for sign-off's own extraction.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_finish.tcl
export TIMING_MODES_TCL = $(PROJECT_DIR)/flow/timing_modes.tcl
export ROUTE_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Global routing
# Demand crowds M2 and M3 at the mouths of the channels between the
# memories, and in the combiner channel beside the pins of codeword memory 1,
# while M5 to M7 carry a tenth to a sixth of their tracks. M2 and M3 keep
# more of their tracks back for pin access and the upper layers less. The
# hook writes the figures that the route gate reads.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_judge.tcl
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2
export GLOBAL_ROUTE_JUDGE = $(RESULTS_DIR)/5_1_grt_judge.txt

# Detailed routing
# Timing is repaired once more on the extracted wires, with the constraints
# read again. The register that port budgets count from moves with the
# routed wires, which took up to 13 ps of hold from port paths after global
# routing whatever the margin there; 5 ps is kept for sign-off's extraction.
# A margin of 15 ps put about 2,200 more hold buffers on scan inputs, whose
# hold sign-off reads above 10 ps with 5.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/routed_repair.tcl
export ROUTED_SETUP_SLACK_MARGIN = 10
export ROUTED_HOLD_SLACK_MARGIN = 5

# Fill
# Fillers of both flavors in use go in, since a gap takes its neighbours'
# implant, and no decap, which would come after the wires and could break
# spacing to them. The platform appends the other flavors' fillers and
# decaps to the list, hence the override.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl

# Supply drop estimate
# The stock analysis in the final report takes the timer's default activity,
# a tenth of a transition per cycle on every input, which gave 2.5 times the
# workload's power, so its net lists are emptied. The estimate runs on the
# final database instead (flow/ir_estimate.tcl), at the slow corner, fed at
# every M9 strap, which are the block's supply pins, with the workload's
# activity from an RTL run (flow/workload_activity.py).
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export IR_CORNER = slow
export IR_NETS_VOLTAGES = VDD $(WC_VOLTAGE) VSS 0.0
