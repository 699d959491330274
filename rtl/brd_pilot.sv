// Pilot correlator and CORDIC

module brd_pilot (
    input  logic               clk,
    input  logic               main_reset,

    input  logic               symbol_valid,
    input  logic               symbol_pilot,
    input  logic signed [15:0] symbol_i,
    input  logic signed [15:0] symbol_q,

    output logic               pilot_last,
    output logic [15:0]        theta,
    output logic [9:0]         table_address,
    output logic               theta_valid,
    output logic               busy
);

    localparam logic [63:0] PILOT_PATTERN = 64'h9A3C_E15B_7204_D68F;

    // Correlator
    // Every segment has exactly 32 pilots, so the pilot index wraps to 0 at each segment's first.
    // Both terms of a pilot are sums of +-zi and +-zq, so ci and cq always have the same bit 0,
    // and cq keeps only bits 21 to 1.
    logic [4:0]         pilot_index_q;
    logic               correlation_done_q;
    logic signed [21:0] corr_i_q;
    logic [21:1]        corr_q_q;
    logic signed [21:0] corr_q;

    logic               pilot;
    logic               flip_i;
    logic               flip_q;
    logic signed [17:0] term_i;
    logic signed [17:0] term_q;
    logic signed [21:0] base_i;
    logic signed [21:0] base_q;

    // CORDIC, one iteration a cycle
    // x never goes negative and stays below 2^23, and |y| never passes 2^21 - 32 for correlations
    // of 32 pilots, so the 24-bit values of the arithmetic fit these widths.
    logic               cordic_active_q;
    logic [3:0]         cordic_step_q;
    logic [22:0]        cordic_x_q;
    logic signed [21:0] cordic_y_q;
    logic [15:0]        cordic_theta_q;
    logic               theta_valid_q;

    // Rotator table address, ((theta + 32) >> 6) mod 1024
    // It is formed with each iteration's angle step, so that the rotator's table reads it from a
    // register in the cycle that theta is ready.
    logic [9:0]         table_address_q;
    logic [15:0]        address_offset;

    logic signed [23:0] x_value;
    logic signed [23:0] y_value;
    logic signed [23:0] x_step;
    logic signed [23:0] y_step;
    logic [15:0]        angle;
    logic [22:0]        x_next;
    logic signed [21:0] y_next;

    function automatic logic signed [23:0] round_shift(input logic signed [23:0] value,
                                                       input logic [3:0] amount);
        logic signed [23:0] half;
        if (amount == 4'd0) begin
            return value;
        end
        half = value >>> (amount - 4'd1);
        return (half + 24'sd1) >>> 1;
    endfunction

    // Correlate with the pilot pattern
    assign pilot = symbol_valid & symbol_pilot;
    assign pilot_last = pilot & (pilot_index_q == 5'd31);
    assign flip_i = PILOT_PATTERN[{pilot_index_q, 1'b0}];
    assign flip_q = PILOT_PATTERN[{pilot_index_q, 1'b1}];
    assign term_i = (flip_i ? -18'(symbol_i) : 18'(symbol_i))
                  + (flip_q ? -18'(symbol_q) : 18'(symbol_q));
    assign term_q = (flip_i ? -18'(symbol_q) : 18'(symbol_q))
                  + (flip_q ? 18'(symbol_i) : -18'(symbol_i));
    assign base_i = (pilot_index_q == 5'd0) ? 22'sd0 : corr_i_q;
    assign corr_q = $signed({corr_q_q, corr_i_q[0]});
    assign base_q = (pilot_index_q == 5'd0) ? 22'sd0 : corr_q;

    always_ff @(posedge clk) begin
        if (main_reset) begin
            pilot_index_q <= '0;
            correlation_done_q <= 1'b0;
            corr_i_q <= '0;
            corr_q_q <= '0;
        end else begin
            correlation_done_q <= pilot_last;
            if (pilot) begin
                pilot_index_q <= pilot_index_q + 5'd1;
                corr_i_q <= base_i + 22'(term_i);
                corr_q_q <= 21'((base_q + 22'(term_q)) >>> 1);
            end
        end
    end

    // Iterate
    assign x_value = 24'($signed({1'b0, cordic_x_q}));
    assign y_value = 24'(cordic_y_q);
    assign x_step = round_shift(x_value, cordic_step_q);
    assign y_step = round_shift(y_value, cordic_step_q);
    assign x_next = 23'(cordic_y_q[21] ? x_value - y_step : x_value + y_step);
    assign y_next = 22'(cordic_y_q[21] ? y_value + x_step : y_value - x_step);

    always_comb begin
        case (cordic_step_q)
            4'd0:    angle = 16'd8192;
            4'd1:    angle = 16'd4836;
            4'd2:    angle = 16'd2555;
            4'd3:    angle = 16'd1297;
            4'd4:    angle = 16'd651;
            4'd5:    angle = 16'd326;
            4'd6:    angle = 16'd163;
            4'd7:    angle = 16'd81;
            4'd8:    angle = 16'd41;
            4'd9:    angle = 16'd20;
            4'd10:   angle = 16'd10;
            4'd11:   angle = 16'd5;
            4'd12:   angle = 16'd3;
            default: angle = 16'd1;
        endcase
    end

    assign address_offset = cordic_y_q[21] ? 16'd32 - angle : 16'd32 + angle;

    always_ff @(posedge clk) begin
        if (main_reset) begin
            cordic_active_q <= 1'b0;
            cordic_step_q <= '0;
            cordic_x_q <= '0;
            cordic_y_q <= '0;
            cordic_theta_q <= '0;
            table_address_q <= '0;
            theta_valid_q <= 1'b0;
        end else begin
            theta_valid_q <= cordic_active_q & (cordic_step_q == 4'd13);
            if (correlation_done_q) begin
                cordic_active_q <= 1'b1;
                cordic_step_q <= '0;
                cordic_x_q <= 23'(corr_i_q[21] ? -24'(corr_i_q) : 24'(corr_i_q));
                cordic_y_q <= corr_i_q[21] ? -corr_q : corr_q;
                cordic_theta_q <= corr_i_q[21] ? 16'd32768 : 16'd0;
            end else if (cordic_active_q) begin
                cordic_active_q <= cordic_step_q != 4'd13;
                cordic_step_q <= cordic_step_q + 4'd1;
                cordic_x_q <= x_next;
                cordic_y_q <= y_next;
                cordic_theta_q <= cordic_y_q[21] ? cordic_theta_q - angle : cordic_theta_q + angle;
                table_address_q <= 10'((cordic_theta_q + address_offset) >> 6);
            end
        end
    end

    assign theta = cordic_theta_q;
    assign table_address = table_address_q;
    assign theta_valid = theta_valid_q;
    assign busy = correlation_done_q | cordic_active_q | theta_valid_q;

endmodule
