// Time base: second count and sample index of the sample in the current slot
module twrx_pps (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_take,
    input  logic        sample_mark,
    input  logic        sample_gap,
    input  logic        write_side_ready,
    input  logic        seconds_write,
    input  logic [19:0] seconds_value,
    output logic [19:0] slot_seconds,
    output logic [25:0] slot_index,
    output logic        slot_time_valid
);

    logic        load_pending;
    logic [19:0] load_value;

    // SECONDS write, taken at the next marked sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
            load_value <= '0;
        end else if (seconds_write) begin
            load_pending <= 1'b1;
            load_value <= seconds_value;
        end else if (sample_take && sample_mark) begin
            load_pending <= 1'b0;
        end
    end

    // Count on every sample the slot takes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_seconds <= '0;
            slot_index <= '0;
        end else if (sample_take) begin
            if (sample_mark) begin
                slot_seconds <= load_pending ? load_value : slot_seconds + 1'b1;
                slot_index <= '0;
            end else begin
                slot_index <= slot_index + 1'b1;
            end
        end
    end

    // A marked sample that carries a gap may be a mark moved past a drop, so
    // we leave the tag invalid until a clean mark.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_time_valid <= 1'b0;
        end else if (!write_side_ready) begin
            slot_time_valid <= 1'b0;
        end else if (sample_take) begin
            if (sample_gap) begin
                slot_time_valid <= 1'b0;
            end else if (sample_mark) begin
                slot_time_valid <= 1'b1;
            end
        end
    end

endmodule
