// Held-value check of the sum gate's registers

// The combiner's sum gate is the load enable of its registers: it opens in exactly the cycles in
// which a lane's write is in the add stage, and its registers (sum_q and, from release 1.2, the
// clip flags clip_q) are read only in the cycle after such an edge (the write and the bypass of the
// next add, and the OR of the flags that write_lane_q marks). The closed-gate check cannot check
// them, since a closed gate is what keeps their load from happening. This check shows instead that
// nothing reads the value that they hold across a closed edge: after every edge of clk at which the
// gate stays closed, it overwrites them with random values (force and release, so that the value
// stays until the next load), and the bench must still pass against the model.
// Define HELD_VALUES_CLIP to include the clip flags (the patched RTL of release 1.2).
// Define HELD_VALUES_CONTROL to scramble also lane 0's codeword slot, a register of the lane's
// segment gate that holds its value across closed edges for the whole segment and is read there:
// the bench must then fail, which shows that the check sees a read of a held value.

module held_values_check;

    localparam int WIDTH = 252;
    localparam int FIELDS = 42;

    bit     opened;
    bit     scrambled;      // the registers hold this check's values since the last edge
    longint open_edges;
    longint closed_edges;
    longint changed;
    longint not_kept;
    logic [WIDTH-1:0] sum_value;
`ifdef HELD_VALUES_CLIP
    logic [FIELDS-1:0] clip_value;
    longint clip_loads;     // open edges that loaded a clip flag
`endif

    // The values come from the simulator's seed; their running sum names the draw in the report
    int unsigned draw_sum;

    initial begin
        $display("held_values: scrambling u_combiner.sum_q%s after each closed edge of the sum gate",
`ifdef HELD_VALUES_CLIP
                 " and u_combiner.clip_q"
`else
                 ""
`endif
        );
    end

    always @(posedge snohomish_brd_tb.dut.u_combiner.sum_clk) begin
        opened = 1'b1;
    end

    // Decide 50 ps after each edge of clk, when the gated clock's edge, if any, has come
    always @(posedge snohomish_brd_tb.dut.u_combiner.clk) begin
        #0.05;
        if (opened) begin
            open_edges++;
`ifdef HELD_VALUES_CLIP
            if (|snohomish_brd_tb.dut.u_combiner.clip_q) begin
                clip_loads++;
            end
`endif
        end else begin
            closed_edges++;
            // A value scrambled at the edge before, with the gate closed since, must still be there
            if (scrambled) begin
                if (snohomish_brd_tb.dut.u_combiner.sum_q !== sum_value) begin
                    not_kept++;
                end
`ifdef HELD_VALUES_CLIP
                if (snohomish_brd_tb.dut.u_combiner.clip_q !== clip_value) begin
                    not_kept++;
                end
`endif
            end
            for (int index = 0; index < WIDTH; index += 32) begin
                sum_value[index +: 32] = $urandom;
            end
            draw_sum += sum_value[31:0];
            if (sum_value != snohomish_brd_tb.dut.u_combiner.sum_q) begin
                changed++;
            end
            force snohomish_brd_tb.dut.u_combiner.sum_q = sum_value;
            release snohomish_brd_tb.dut.u_combiner.sum_q;
`ifdef HELD_VALUES_CLIP
            clip_value = FIELDS'({$urandom, $urandom});
            force snohomish_brd_tb.dut.u_combiner.clip_q = clip_value;
            release snohomish_brd_tb.dut.u_combiner.clip_q;
`endif
            // The register must keep the value after the release, or nothing was shown
            #0;
            scrambled = 1'b1;
            if (snohomish_brd_tb.dut.u_combiner.sum_q !== sum_value) begin
                not_kept++;
            end
`ifdef HELD_VALUES_CLIP
            if (snohomish_brd_tb.dut.u_combiner.clip_q !== clip_value) begin
                not_kept++;
            end
`endif
        end
        if (opened) begin
            scrambled = 1'b0;
        end
        opened = 1'b0;
    end

`ifdef HELD_VALUES_CONTROL
    bit control_opened;
    longint control_scrambles;

    always @(posedge snohomish_brd_tb.dut.g_lane[0].u_lane.segment_clk) begin
        control_opened = 1'b1;
    end

    always @(posedge snohomish_brd_tb.dut.u_combiner.clk) begin
        #0.05;
        if (!control_opened) begin
            control_scrambles++;
            force snohomish_brd_tb.dut.g_lane[0].u_lane.seg_cw_slot_q =
                ~snohomish_brd_tb.dut.g_lane[0].u_lane.seg_cw_slot_q;
            release snohomish_brd_tb.dut.g_lane[0].u_lane.seg_cw_slot_q;
        end
        control_opened = 1'b0;
    end

    final begin
        $display("held_values: control, %0d scrambles of lane 0's seg_cw_slot_q", control_scrambles);
    end
`endif

    // A check that scrambled nothing, never saw the gate open, or whose values did not stay, has
    // shown nothing
    final begin
`ifdef HELD_VALUES_CLIP
        $display("held_values: clip flags loaded set at %0d open edges", clip_loads);
`endif
        $display("held_values: %0d open edges, %0d closed edges, %0d scrambles that changed sum_q, %0d not kept, draw %08x",
                 open_edges, closed_edges, changed, not_kept, draw_sum);
        if (open_edges == 0 || closed_edges == 0 || changed == 0 || not_kept != 0) begin
            $display("held_values: FAIL, the run gave the check nothing to show or a value did not stay");
        end else begin
            $display("held_values: scrambled");
        end
    end

endmodule

bind snohomish_brd_tb held_values_check u_held_values ();
