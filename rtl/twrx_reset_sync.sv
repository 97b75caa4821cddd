// Reset synchronizer: asserts at once, releases after two clock edges
module twrx_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic reset_request,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic request_n;
    logic stage1;
    logic stage2;

    // In scan test the soft request is masked, because its flop shifts
    assign request_n = rst_n & (test_mode | ~reset_request);

    always_ff @(posedge clk or negedge request_n) begin
        if (!request_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In scan test the tester drives every reset straight from the pin
    assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
