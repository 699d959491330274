// State table wrapper

module brd_state_ram (
    input  logic         clk,
    input  logic         main_reset,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic [63:0] ram_rdata;
    logic         read_q;
    logic         read_enable;
    logic         read_clk;
    logic         ram_clk;

    // Gate the macro's clock on its chip enable
    // A macro clocked with its chip enable low changes no word and drives no new read data, so
    // the gate opens exactly on an access. It is the only gate between clk and the macro.
    brd_memory_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (ce),
        .scan_en   (scan_en),
        .gated_clk (ram_clk)
    );

    fakeram_256x64 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (ram_rdata)
    );

    // Gate the read data
    // The gate opens with the read and stays open in the next cycle, when the data are taken.
    assign read_enable = (ce & ~we) | read_q | main_reset;

    brd_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_enable),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    // Register read data straight out of the macro
    always_ff @(posedge read_clk) begin
        if (main_reset) begin
            read_q <= 1'b0;
        end else begin
            read_q <= ce & ~we;
        end
    end

    always_ff @(posedge read_clk) begin
        if (read_q) begin
            rdata <= ram_rdata;
        end
    end

endmodule
