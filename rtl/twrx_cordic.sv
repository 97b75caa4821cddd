// Twelve CORDIC vectoring iterations on a vector in the right half plane, two per pipeline stage;
// z is the angle in 2^-16 cycles. Two carried adds in a row do not fit a cycle, so a stage never
// carries out its first iteration. It adds only the sign of y_mid, and meanwhile both outcomes of
// the second iteration are added from the carry-save terms, and that sign picks one.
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

        logic signed [25:0]             x_q;
        logic signed [OUTPUT_WIDTH-1:0] y_q;
        logic signed [15:0]             z_q;

        // First iteration as two sums that are never carried out: x_mid = x + x_term + x_carry and
        // y_mid = y + y_term + y_carry, a subtraction being the inverse plus one
        logic                           first_down;
        logic [25:0]                    y_shifted;
        logic [26:0]                    x_shifted;
        logic [25:0]                    x_term;
        logic [26:0]                    y_term;
        logic                           x_carry;
        logic                           y_carry;

        assign first_down = y[s][26];
        assign y_shifted = 26'(y[s] >>> FIRST);
        assign x_shifted = 27'(x[s] >>> FIRST);
        assign x_term = y_shifted ^ {26{first_down}};
        assign y_term = x_shifted ^ {27{!first_down}};
        assign x_carry = first_down;
        assign y_carry = !first_down;

        // Second direction, the sign of y_mid
        logic [MIDDLE_WIDTH-1:0] y_mid;
        logic                    second_down;

        twrx_select_adder #(
            .WIDTH (MIDDLE_WIDTH)
        ) u_y_mid (
            .a        (MIDDLE_WIDTH'(y[s])),
            .b        (MIDDLE_WIDTH'(y_term)),
            .carry_in (y_carry),
            .sum      (y_mid)
        );

        assign second_down = y_mid[MIDDLE_WIDTH-1];

        // The second iteration shifts x_mid and y_mid right. A shifted sum is the sum of the
        // shifted terms plus the carry out of the bits shifted away, so we only add those low bits.
        logic [SECOND:0] x_low_sum;
        logic [SECOND:0] y_low_sum;
        logic            x_low_carry;
        logic            y_low_carry;

        assign x_low_sum = {1'b0, x[s][SECOND-1:0]} + {1'b0, x_term[SECOND-1:0]} + (SECOND + 1)'(x_carry);
        assign y_low_sum = {1'b0, y[s][SECOND-1:0]} + {1'b0, y_term[SECOND-1:0]} + (SECOND + 1)'(y_carry);
        assign x_low_carry = x_low_sum[SECOND];
        assign y_low_carry = y_low_sum[SECOND];

        logic [25:0]             y_second;
        logic [25:0]             y_term_second;
        logic [OUTPUT_WIDTH-1:0] x_second;
        logic [OUTPUT_WIDTH-1:0] x_term_second;

        assign y_second = 26'(y[s] >>> SECOND);
        assign y_term_second = 26'($signed(y_term) >>> SECOND);
        assign x_second = OUTPUT_WIDTH'(x[s] >>> SECOND);
        assign x_term_second = OUTPUT_WIDTH'($signed(x_term) >>> SECOND);

        // Both outcomes of the second iteration, each four terms in two carry-save levels and one
        // adder. The single-bit terms fill bit 0 of the shifted carry words and the carry in.
        logic [25:0]             x_up_sum;
        logic [25:0]             x_up_carry;
        logic [25:0]             x_up_sum_final;
        logic [25:0]             x_up_carry_final;
        logic [25:0]             x_down_sum;
        logic [25:0]             x_down_carry;
        logic [25:0]             x_down_sum_final;
        logic [25:0]             x_down_carry_final;
        logic [OUTPUT_WIDTH-1:0] y_up_sum;
        logic [OUTPUT_WIDTH-1:0] y_up_carry;
        logic [OUTPUT_WIDTH-1:0] y_up_sum_final;
        logic [OUTPUT_WIDTH-1:0] y_up_carry_final;
        logic [OUTPUT_WIDTH-1:0] y_down_sum;
        logic [OUTPUT_WIDTH-1:0] y_down_carry;
        logic [OUTPUT_WIDTH-1:0] y_down_sum_final;
        logic [OUTPUT_WIDTH-1:0] y_down_carry_final;

        // x_mid + (y_mid >>> SECOND)
        assign x_up_sum = x[s] ^ x_term ^ y_second;
        assign x_up_carry = 26'({((x[s] & x_term) | (x[s] & y_second) | (x_term & y_second)), x_carry});
        assign x_up_sum_final = x_up_sum ^ x_up_carry ^ y_term_second;
        assign x_up_carry_final = 26'({((x_up_sum & x_up_carry) | (x_up_sum & y_term_second) | (x_up_carry & y_term_second)), y_low_carry});

        // x_mid - (y_mid >>> SECOND)
        assign x_down_sum = x[s] ^ x_term ^ ~y_second;
        assign x_down_carry = 26'({((x[s] & x_term) | (x[s] & ~y_second) | (x_term & ~y_second)), x_carry});
        assign x_down_sum_final = x_down_sum ^ x_down_carry ^ ~y_term_second;
        assign x_down_carry_final = 26'({((x_down_sum & x_down_carry) | (x_down_sum & ~y_term_second) | (x_down_carry & ~y_term_second)), !y_low_carry});

        // y_mid - (x_mid >>> SECOND)
        assign y_up_sum = OUTPUT_WIDTH'(y[s]) ^ OUTPUT_WIDTH'(y_term) ^ ~x_second;
        assign y_up_carry = OUTPUT_WIDTH'({((OUTPUT_WIDTH'(y[s]) & OUTPUT_WIDTH'(y_term)) | (OUTPUT_WIDTH'(y[s]) & ~x_second) | (OUTPUT_WIDTH'(y_term) & ~x_second)), y_carry});
        assign y_up_sum_final = y_up_sum ^ y_up_carry ^ ~x_term_second;
        assign y_up_carry_final = OUTPUT_WIDTH'({((y_up_sum & y_up_carry) | (y_up_sum & ~x_term_second) | (y_up_carry & ~x_term_second)), !x_low_carry});

        // y_mid + (x_mid >>> SECOND)
        assign y_down_sum = OUTPUT_WIDTH'(y[s]) ^ OUTPUT_WIDTH'(y_term) ^ x_second;
        assign y_down_carry = OUTPUT_WIDTH'({((OUTPUT_WIDTH'(y[s]) & OUTPUT_WIDTH'(y_term)) | (OUTPUT_WIDTH'(y[s]) & x_second) | (OUTPUT_WIDTH'(y_term) & x_second)), y_carry});
        assign y_down_sum_final = y_down_sum ^ y_down_carry ^ x_term_second;
        assign y_down_carry_final = OUTPUT_WIDTH'({((y_down_sum & y_down_carry) | (y_down_sum & x_term_second) | (y_down_carry & x_term_second)), x_low_carry});

        logic [25:0]             x_up;
        logic [25:0]             x_down;
        logic [OUTPUT_WIDTH-1:0] y_up;
        logic [OUTPUT_WIDTH-1:0] y_down;

        twrx_select_adder #(
            .WIDTH (26)
        ) u_x_up (
            .a        (x_up_sum_final),
            .b        (x_up_carry_final),
            .carry_in (1'b0),
            .sum      (x_up)
        );

        twrx_select_adder #(
            .WIDTH (26)
        ) u_x_down (
            .a        (x_down_sum_final),
            .b        (x_down_carry_final),
            .carry_in (1'b1),
            .sum      (x_down)
        );

        twrx_select_adder #(
            .WIDTH (OUTPUT_WIDTH)
        ) u_y_up (
            .a        (y_up_sum_final),
            .b        (y_up_carry_final),
            .carry_in (1'b1),
            .sum      (y_up)
        );

        twrx_select_adder #(
            .WIDTH (OUTPUT_WIDTH)
        ) u_y_down (
            .a        (y_down_sum_final),
            .b        (y_down_carry_final),
            .carry_in (1'b0),
            .sum      (y_down)
        );

        // All four angle sums are ready long before the two directions, which only pick one. The
        // sums sit in a module of their own, or synthesis folds the picks into a single adder.
        logic [15:0] z_up_up;
        logic [15:0] z_up_down;
        logic [15:0] z_down_up;
        logic [15:0] z_down_down;
        logic [15:0] z_up;
        logic [15:0] z_down;

        twrx_angle_sums #(
            .FIRST_ANGLE  (ANGLE[FIRST]),
            .SECOND_ANGLE (ANGLE[SECOND])
        ) u_angle_sums (
            .z         (z[s]),
            .up_up     (z_up_up),
            .up_down   (z_up_down),
            .down_up   (z_down_up),
            .down_down (z_down_down)
        );

        assign z_up = first_down ? z_down_up : z_up_up;
        assign z_down = first_down ? z_down_down : z_up_down;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                x_q <= '0;
                y_q <= '0;
                z_q <= '0;
            end else begin
                x_q <= second_down ? x_down : x_up;
                y_q <= second_down ? y_down : y_up;
                z_q <= second_down ? z_down : z_up;
            end
        end

        assign x[s+1] = x_q;
        assign y[s+1] = 27'(y_q);
        assign z[s+1] = z_q;
    end

    assign z_out = z[STAGES];

endmodule
