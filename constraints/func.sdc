# Snohomish-BRD functional mode

set_cmd_units -time ps -capacitance fF

# Main clock
create_clock -name clk -period 889 [get_ports clk]

# Divided clock
# The query finds the divider gate's output in the flat netlist, whatever the hierarchy separator.
set divider_gate_out [get_pins -hierarchical {*u_div_gate?u_icg/GCLK}]

# clk_div2 starts at an inner pin, the divider's clock gate, which opens on every second cycle of
# clk. The clock rises with edges 1 and 5 of clk and falls with edge 2, so paths to clk stay timed.
create_generated_clock -name clk_div2 -source [get_ports clk] -master_clock clk -edges {1 2 5} $divider_gate_out

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty on both clocks
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable low
# In functional mode every clock gate follows its own enable and every scan flop loads its data input.
set_case_analysis 0 [get_ports scan_en]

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
set clk_div2_outside [at_mean_arrival clk_div2]

# Main reset
# rst_n counts from the clock's source, not from a reference pin, because its bound below ignores
# clock latency and a reference pin would add the tree's insertion delay to the port.
set_input_delay 0 -clock clk [get_ports rst_n]

# rst_n is asynchronous and meets only the first stage of its synchronizer. Bound that wire to half
# a cycle, so that the synchronizer stays next to the north pins.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 445

# A synchronizer needs no hold check on its raw input.
set_false_path -hold -from [get_ports rst_n]

# Sample stream
set sample_inputs [get_ports {s_axis_smp_tdata[*] s_axis_smp_tuser[*] s_axis_smp_tlast s_axis_smp_tvalid}]
set sample_outputs [get_ports s_axis_smp_tready]
set_input_delay {*}$clk_outside -min 0 $sample_inputs
set_input_delay {*}$clk_outside -max 355 $sample_inputs
set_output_delay {*}$clk_outside -min 0 $sample_outputs
set_output_delay {*}$clk_outside -max 355 $sample_outputs

# Descriptors
set descriptor_inputs [get_ports {s_axis_dsc_tdata[*] s_axis_dsc_tvalid}]
set descriptor_outputs [get_ports s_axis_dsc_tready]
set_input_delay {*}$clk_outside -min 0 $descriptor_inputs
set_input_delay {*}$clk_outside -max 445 $descriptor_inputs
set_output_delay {*}$clk_outside -min 0 $descriptor_outputs
set_output_delay {*}$clk_outside -max 445 $descriptor_outputs

# Codewords
set codeword_inputs [get_ports m_axis_cw_tready]
set codeword_outputs [get_ports {m_axis_cw_tdata[*] m_axis_cw_tuser[*] m_axis_cw_tlast m_axis_cw_tvalid}]
set_input_delay {*}$clk_outside -min 0 $codeword_inputs
set_input_delay {*}$clk_outside -max 400 $codeword_inputs
set_output_delay {*}$clk_outside -min 0 $codeword_outputs
set_output_delay {*}$clk_outside -max 400 $codeword_outputs

# Divided clock phase
set_output_delay {*}$clk_outside -min 0 [get_ports axil_phase]
set_output_delay {*}$clk_outside -max 445 [get_ports axil_phase]

# Scan ports in functional mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_input_delay {*}$clk_outside -max 445 $scan_inputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
set_output_delay {*}$clk_outside -max 445 $scan_outputs

# AXI4-Lite on clk_div2
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$clk_div2_outside -min 0 $axil_inputs
set_input_delay {*}$clk_div2_outside -max 900 $axil_inputs
set_output_delay {*}$clk_div2_outside -min 0 $axil_outputs
set_output_delay {*}$clk_div2_outside -max 900 $axil_outputs

# AXI4-Lite reset
# s_axil_aresetn counts from the clock's source for the same reason as rst_n.
set_input_delay 0 -clock clk [get_ports s_axil_aresetn]

# s_axil_aresetn is asynchronous and meets only the first stage of its own synchronizer, which runs
# on clk. Bound that wire to half a cycle of clk, so that the synchronizer stays next to the north pins.
set_max_delay -ignore_clock_latency -from [get_ports s_axil_aresetn] 445

# A synchronizer needs no hold check on its raw input.
set_false_path -hold -from [get_ports s_axil_aresetn]
