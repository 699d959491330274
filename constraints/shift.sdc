# Snohomish-BRD scan shift mode

set_cmd_units -time ps -capacitance fF

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable high
# Every clock gate is open and every scan flop loads its scan input, so the whole block, the
# divider's branch included, shifts as one domain on clk.
set_case_analysis 1 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories
# The macros have a typical view only, so their own delays take 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# All ports
set_input_delay {*}$clk_outside -min 0 [all_inputs -no_clocks]
set_input_delay {*}$clk_outside -max 3000 [all_inputs -no_clocks]
set_output_delay {*}$clk_outside -min 0 [all_outputs]
set_output_delay {*}$clk_outside -max 3000 [all_outputs]

# Resets
# rst_n and s_axil_aresetn meet only the first stages of their synchronizers, which stay out of the
# scan chains and shift nothing. Those stages need no hold check on their raw inputs, and the
# wires keep the functional bound of half a clk cycle, ignoring latency as there. Their delays
# count from the clock's source, since a reference pin would add the tree's insertion delay.
set_input_delay 0 -clock clk [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}] 445
