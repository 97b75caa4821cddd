// Test clock mux, the kit's own cell so that the clock path stays one known gate
module twrx_clock_mux (
    input  logic functional_clk,
    input  logic clk,
    input  logic test_mode,
    output logic selected_clk
);

    sg13g2_mux2_2 u_mux (
        .A0 (functional_clk),
        .A1 (clk),
        .S  (test_mode),
        .X  (selected_clk)
    );

endmodule
