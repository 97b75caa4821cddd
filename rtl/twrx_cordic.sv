// Twelve CORDIC vectoring iterations on a vector in the right half plane, two per pipeline stage;
// z is the angle in 2^-16 cycles
module twrx_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [25:0] x_in,
    input  logic signed [24:0] y_in,
    output logic signed [15:0] z_out
);

    localparam int STAGES = 6;

    // round(2^16 atan(2^-i) / 2 pi)
    localparam logic [15:0] ANGLE [12] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
        16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
    };

    // x never goes negative and stays below 2^25. After k iterations |y| stays below
    // x 2^(1-k) plus the rounding of k shifts, so y narrows by a bit an iteration (27 - k bits
    // keeps a factor of two in hand) and the adders shrink with it.
    logic signed [25:0] x [STAGES+1];
    logic signed [26:0] y [STAGES+1];
    logic signed [15:0] z [STAGES+1];

    assign x[0] = x_in;
    assign y[0] = 27'(y_in);
    assign z[0] = '0;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        localparam int FIRST = 2 * s;
        localparam int SECOND = 2 * s + 1;
        localparam int MIDDLE_WIDTH = 26 - FIRST;
        localparam int OUTPUT_WIDTH = 25 - FIRST;

        logic signed [25:0]             x_mid;
        logic signed [MIDDLE_WIDTH-1:0] y_mid;
        logic signed [15:0]             z_mid;
        logic signed [25:0]             x_q;
        logic signed [OUTPUT_WIDTH-1:0] y_q;
        logic signed [15:0]             z_q;

        // First iteration of the pair
        always_comb begin
            if (!y[s][26]) begin
                x_mid = x[s] + 26'(y[s] >>> FIRST);
                y_mid = MIDDLE_WIDTH'(y[s] - 27'(x[s] >>> FIRST));
                z_mid = z[s] + ANGLE[FIRST];
            end else begin
                x_mid = x[s] - 26'(y[s] >>> FIRST);
                y_mid = MIDDLE_WIDTH'(y[s] + 27'(x[s] >>> FIRST));
                z_mid = z[s] - ANGLE[FIRST];
            end
        end

        // Second iteration, registered
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                x_q <= '0;
                y_q <= '0;
                z_q <= '0;
            end else if (!y_mid[MIDDLE_WIDTH-1]) begin
                x_q <= x_mid + 26'(y_mid >>> SECOND);
                y_q <= OUTPUT_WIDTH'(27'(y_mid) - 27'(x_mid >>> SECOND));
                z_q <= z_mid + ANGLE[SECOND];
            end else begin
                x_q <= x_mid - 26'(y_mid >>> SECOND);
                y_q <= OUTPUT_WIDTH'(27'(y_mid) + 27'(x_mid >>> SECOND));
                z_q <= z_mid - ANGLE[SECOND];
            end
        end

        assign x[s+1] = x_q;
        assign y[s+1] = 27'(y_q);
        assign z[s+1] = z_q;
    end

    assign z_out = z[STAGES];

endmodule
