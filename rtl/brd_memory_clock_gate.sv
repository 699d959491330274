// Memory clock gate wrapper
// Each memory wrapper drives its macro's clock pin through one of these, and nothing else hangs on
// its output. The cell is the kit's strongest integrated clock gate, ICGx8DC_ASAP7_75t_L: into the
// macro's 25 fF clock pin and a short net it gives an edge within the 60 ps clock slew aim at every
// corner, where the smallest gate gives about 300 ps at SS, over the macros' 227 ps limit. The
// gated clock is marked public for the two-state simulator, as in the register gate wrapper, so
// that the macro model is clocked in the same evaluation as the registers that write it.

module brd_memory_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk /*verilator public*/
);

    ICGx8DC_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
