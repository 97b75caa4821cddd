// One correlator tap of a lane: accumulators and dump registers of its three contexts
module twrx_correlator (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [2:0]        accumulate_clk,
    input  logic [2:0]        dump_clk,
    input  logic [1:0]        slot_phase,
    input  logic              restart,
    input  logic              negate,
    input  logic signed [6:0] mixed_i,
    input  logic signed [6:0] mixed_q,
    output logic [143:0]      dump_values
);

    logic [2:0]  select;
    logic [23:0] masked_i [3];
    logic [23:0] masked_q [3];
    logic [23:0] current_i;
    logic [23:0] current_q;
    logic [23:0] term_i;
    logic [23:0] term_q;
    logic [23:0] sum_i;
    logic [23:0] sum_q;

    // Context in the correlate stage, from the tap's own copy of the select
    twrx_context_select #(.OFFSET(2)) u_select (
        .clk        (clk),
        .rst_n      (rst_n),
        .slot_phase (slot_phase),
        .select     (select)
    );

    assign current_i = masked_i[0] | masked_i[1] | masked_i[2];
    assign current_q = masked_q[0] | masked_q[1] | masked_q[2];

    // Chip negation as ones' complement plus carry in
    assign term_i = {{17{mixed_i[6]}}, mixed_i} ^ {24{negate}};
    assign term_q = {{17{mixed_q[6]}}, mixed_q} ^ {24{negate}};
    assign sum_i = current_i + term_i + {23'b0, negate};
    assign sum_q = current_q + term_q + {23'b0, negate};

    for (genvar c = 0; c < 3; c++) begin : g_context
        logic [23:0] accumulator_i;
        logic [23:0] accumulator_q;
        logic [47:0] dump_value;

        assign masked_i[c] = accumulator_i & {24{select[c]}};
        assign masked_q[c] = accumulator_q & {24{select[c]}};
        assign dump_values[48*c +: 48] = dump_value;

        always_ff @(posedge accumulate_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                accumulator_i <= '0;
                accumulator_q <= '0;
            end else begin
                accumulator_i <= restart ? '0 : sum_i;
                accumulator_q <= restart ? '0 : sum_q;
            end
        end

        // The dump takes the sum that includes the period's last sample
        always_ff @(posedge dump_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                dump_value <= '0;
            end else begin
                dump_value <= {sum_i, sum_q};
            end
        end
    end

endmodule
