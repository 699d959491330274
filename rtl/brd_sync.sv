// Two-register synchronizer

module brd_sync (
    input  logic clk,
    input  logic async_in,
    output logic sync_out
);

    logic [1:0] stage_q;

    always_ff @(posedge clk) begin
        stage_q[0] <= async_in;
        stage_q[1] <= stage_q[0];
    end

    assign sync_out = stage_q[1];

endmodule
