// Sine and cosine table

module brd_sincos (
    input  logic               clk,
    input  logic               main_reset,
    input  logic               enable,
    input  logic [9:0]         address,
    output logic signed [13:0] cosine,
    output logic signed [13:0] sine
);

    typedef logic [12:0] quarter_t [256];

    // Quarter wave, 8191 sin(2 pi i / 1024) rounded half up
    // The values are at least 0.0027 away from a rounding tie, so any double-precision sine gives
    // the same table.
    function automatic logic [12:0] quarter_sine(input int index);
        real value;
        value = 8191.0 * $sin(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5;
        return 13'($rtoi($floor(value)));
    endfunction

    // Build the rising and falling halves
    // The rising half holds entries 0 to 255 and the falling half entries 256 down to 1, so one
    // 8-bit index reads both without a subtraction.
    function automatic quarter_t build_rising();
        quarter_t table_values;
        for (int index = 0; index < 256; index++) begin
            table_values[index] = quarter_sine(index);
        end
        return table_values;
    endfunction

    function automatic quarter_t build_falling();
        quarter_t table_values;
        for (int index = 0; index < 256; index++) begin
            table_values[index] = quarter_sine(256 - index);
        end
        return table_values;
    endfunction

    localparam quarter_t RISING = build_rising();
    localparam quarter_t FALLING = build_falling();

    logic [1:0]  quadrant;
    logic [7:0]  index;
    logic [12:0] near_value;
    logic [12:0] far_value;
    logic [12:0] cosine_magnitude;
    logic [12:0] sine_magnitude;
    logic        cosine_negative;
    logic        sine_negative;

    logic signed [13:0] cosine_value;
    logic signed [13:0] sine_value;

    logic signed [13:0] cosine_q;
    logic signed [13:0] sine_q;

    // Fold the address into the first quadrant
    assign quadrant = address[9:8];
    assign index = address[7:0];
    assign near_value = RISING[index];
    assign far_value = FALLING[index];

    // Swap and sign by quadrant
    assign sine_magnitude = quadrant[0] ? far_value : near_value;
    assign cosine_magnitude = quadrant[0] ? near_value : far_value;
    assign sine_negative = quadrant[1];
    assign cosine_negative = quadrant[1] ^ quadrant[0];
    assign cosine_value = $signed({1'b0, cosine_magnitude});
    assign sine_value = $signed({1'b0, sine_magnitude});

    always_ff @(posedge clk) begin
        if (main_reset) begin
            cosine_q <= '0;
            sine_q <= '0;
        end else if (enable) begin
            cosine_q <= cosine_negative ? -cosine_value : cosine_value;
            sine_q <= sine_negative ? -sine_value : sine_value;
        end
    end

    assign cosine = cosine_q;
    assign sine = sine_q;

endmodule
