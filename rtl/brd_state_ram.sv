// State table wrapper

module brd_state_ram (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic [63:0] ram_rdata;
    logic         read_q;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (ram_rdata)
    );

    // Register read data straight out of the macro
    always_ff @(posedge clk) begin
        read_q <= ce & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_q) begin
            rdata <= ram_rdata;
        end
    end

endmodule
