// Segment timer cover, bound into the status unit for the segment timer runs
//
// Prints a line for each cycle in which a lane starts a segment while its only queued segment
// writes its last codeword word, so that the timer takes the new start in the cycle that it
// drops the old one. The runs' script needs a line for each lane: without one the case has
// not reached that cycle and its SEGMENT_CYCLES_MAX check shows nothing about it. This module
// reads the status unit's queue count and checks nothing itself; the bench's register reads do.

module segment_timer_cover #(
    parameter int NUM_LANES = 2
) (
    input logic       clk,
    input logic       main_reset,
    input logic       mon_start [NUM_LANES],
    input logic       combined [NUM_LANES],
    input logic [1:0] stamp_count_q [NUM_LANES]
);

    int unsigned cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (!main_reset && mon_start[lane] === 1'b1 && combined[lane] === 1'b1 && stamp_count_q[lane] === 2'd1) begin
                $display("COVER segment timer: lane %0d starts a segment as its only queued one ends, cycle %0d",
                         lane, cycle);
            end
        end
    end

endmodule

bind brd_status segment_timer_cover #(.NUM_LANES(NUM_LANES)) u_segment_timer_cover (
    .clk           (clk),
    .main_reset    (main_reset),
    .mon_start     (mon_start),
    .combined      (combined),
    .stamp_count_q (stamp_count_q)
);
