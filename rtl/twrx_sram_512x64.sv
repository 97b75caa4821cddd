// 512x64 single-port SRAM with its read-data register and BIST collar
module twrx_sram_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,
    input  logic [11:0] bist_command,
    output logic [1:0]  bist_result
);

    logic       memory_enable;
    logic       memory_read;
    logic       bist_mode;
    logic       hold;
    logic       bist_enable;
    logic       bist_write;
    logic       bist_read;
    logic [8:0] bist_address;
    logic       bist_data;
    logic       read_issued;
    logic       read_clk;
    logic [63:0] macro_data;

    // Functional port, held off while BIST owns the macro
    assign memory_enable = enable & ~hold;
    assign memory_read = enable & ~write;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write),
        .A_REN       (memory_read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_mode),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({64{bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Read-data register beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= (memory_enable & memory_read) | (bist_enable & bist_read);
        end
    end

    // A gated clock rather than a load enable, because A_DOUT arrives late in the cycle and has
    // no time left for a multiplexer
    twrx_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= macro_data;
        end
    end

    twrx_bist_collar #(
        .DEPTH (512)
    ) u_collar (
        .clk          (clk),
        .rst_n        (rst_n),
        .bist_command (bist_command),
        .read_data    (read_data),
        .bist_mode    (bist_mode),
        .hold         (hold),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_result  (bist_result)
    );

    // The datasheet forbids any access in the cycle before or after a change
    // of A_BIST_EN, and the Liberty has no arc that would show it.
    logic access_before;
    logic bist_mode_before;
    logic access_at_switch;

    assign access_at_switch = (bist_mode != bist_mode_before) && (access_before || memory_enable || bist_enable);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_before <= 1'b0;
            bist_mode_before <= 1'b0;
        end else begin
            access_before <= memory_enable | bist_enable;
            bist_mode_before <= bist_mode;
            assert (access_at_switch !== 1'b1);
        end
    end

endmodule
