// One block of a carry-select adder: its sums with a carry in of 0 and of 1, carry out on top
module twrx_adder_block #(
    parameter int WIDTH = 8,
    parameter bit INCREMENT_ONLY = 1'b0
) (
    input  logic [WIDTH-1:0] a,
    // An incrementer adds no b
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [WIDTH-1:0] b,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [WIDTH:0]   sum_zero,
    output logic [WIDTH:0]   sum_one
);

    if (INCREMENT_ONLY) begin : g_increment
        assign sum_zero = {1'b0, a};
        assign sum_one = {1'b0, a} + (WIDTH + 1)'(1);
    end else begin : g_add
        assign sum_zero = {1'b0, a} + {1'b0, b};
        assign sum_one = {1'b0, a} + {1'b0, b} + (WIDTH + 1)'(1);
    end

endmodule
