// Clocks and resets

module brd_clocks (
    input  logic clk,
    input  logic rst_n,
    input  logic s_axil_aresetn,
    input  logic scan_en,
    output logic clk_div2,
    output logic axil_phase,
    output logic main_reset,
    output logic axil_reset
);

    logic phase_q;
    logic divider_enable;

    // Synchronize the resets
    brd_sync u_main_reset_sync (
        .clk      (clk),
        .async_in (~rst_n),
        .sync_out (main_reset)
    );

    brd_sync u_axil_reset_sync (
        .clk      (clk),
        .async_in (~s_axil_aresetn),
        .sync_out (axil_reset)
    );

    // Toggle the phase register
    // It stops only while both domains are in reset, so that a master acting on axil_phase
    // keeps seeing the clk_div2 edges while only one of them is.
    always_ff @(posedge clk) begin
        if (main_reset & axil_reset) begin
            phase_q <= 1'b0;
        end else begin
            phase_q <= ~phase_q;
        end
    end

    assign axil_phase = phase_q;

    // Divide the clock
    // The gate passes every edge while the AXI4-Lite domain is in reset, so that its
    // registers take their reset values at once.
    assign divider_enable = phase_q | axil_reset;

    brd_clock_gate u_div_gate (
        .clk       (clk),
        .enable    (divider_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_div2)
    );

endmodule
