// Carry-select adder, or incrementer of a by the carry in
module twrx_select_adder #(
    parameter int WIDTH = 32,
    parameter int BLOCK = 8,
    parameter bit INCREMENT_ONLY = 1'b0
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

    // The carry out of the top block is not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BLOCKS:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign carry[0] = carry_in;

    // The block sums sit in a module of their own, so that synthesis, which keeps the hierarchy,
    // cannot fold each pick back into a single adder behind it.
    for (genvar k = 0; k < BLOCKS; k++) begin : g_block
        localparam int LOW = k * BLOCK;
        localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

        logic [SIZE:0] sum_zero;
        logic [SIZE:0] sum_one;

        twrx_adder_block #(
            .WIDTH          (SIZE),
            .INCREMENT_ONLY (INCREMENT_ONLY)
        ) u_block (
            .a        (a[LOW +: SIZE]),
            .b        (b[LOW +: SIZE]),
            .sum_zero (sum_zero),
            .sum_one  (sum_one)
        );

        assign sum[LOW +: SIZE] = carry[k] ? sum_one[SIZE-1:0] : sum_zero[SIZE-1:0];
        assign carry[k+1] = sum_zero[SIZE] | (sum_one[SIZE] & carry[k]);
    end

endmodule
