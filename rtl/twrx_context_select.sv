// Registered one-hot context select of a pipeline stage, one copy per group of consumers
module twrx_context_select #(
    parameter int OFFSET = 0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] slot_phase,
    output logic [2:0] select
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= '0;
        end else begin
            for (int c = 0; c < 3; c++) begin
                select[c] <= slot_phase == 2'((c + OFFSET) % 3);
            end
        end
    end

endmodule
