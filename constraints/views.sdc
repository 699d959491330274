# Snohomish-BRD timing views

set_cmd_units -time ps -capacitance fF

# Main clock
create_clock -name clk -period 889 [get_ports clk]

# Divided clock
# The views cannot carry it to the top level. Its ports are constrained there from clk, as the
# integration notes describe.
set divider_gate_out [get_pins -hierarchical {*u_div_gate?u_icg/GCLK}]
create_generated_clock -name clk_div2 -source [get_ports clk] -master_clock clk -edges {1 2 5} $divider_gate_out
set_propagated_clock [all_clocks]

# Hold scan enable low
set_case_analysis 0 [get_ports scan_en]

# Derate the memories
# Their typical-only views take 10% either way at every corner. Global derates, uncertainty,
# drivers and loads are the top level's, so none is set here: a driving cell on clk would be
# counted into every arc of the model.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256}]
