// March test collar beside one SRAM, driven by the broadcast from twrx_bist
//
// The collar takes the sequencer's command one cycle after it leaves the
// sequencer, walks its own address counter and drives the macro's BIST port
// from flops. A read is checked two cycles after it reaches the pins, when its
// data sits in the wrapper's read-data register.
module twrx_bist_collar #(
    parameter int DEPTH = 512,
    parameter int ADDRESS_WIDTH = $clog2(DEPTH)
) (
    input  logic                     clk,
    input  logic                     rst_n,
    // Bits 11:10 of the broadcast are spare and always 0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]              bist_command,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [63:0]              read_data,
    output logic                     bist_mode,
    output logic                     hold,
    output logic                     bist_enable,
    output logic                     bist_write,
    output logic                     bist_read,
    output logic [ADDRESS_WIDTH-1:0] bist_address,
    output logic                     bist_data,
    output logic [1:0]               bist_result
);

    // Command bits
    localparam int MODE = 0;
    localparam int HOLD = 1;
    localparam int CLEAR = 2;
    localparam int LOAD = 3;
    localparam int DOWN = 4;
    localparam int ACCESS = 5;
    localparam int WRITE = 6;
    localparam int DATA = 7;
    localparam int STEP = 8;
    localparam int FINISH = 9;

    // The sequencer walks the depth of the largest SRAM. A smaller SRAM sits
    // out the addresses beyond its own depth.
    localparam int COUNT_WIDTH = 9;

    logic [9:0]             command;
    logic [COUNT_WIDTH-1:0] counter;
    logic [COUNT_WIDTH-1:0] counter_next;
    logic                   in_range;
    logic                   step_pending;
    logic                   step_down;
    logic                   check1;
    logic                   check2;
    logic                   expect1;
    logic                   expect2;
    logic                   mismatch;
    logic                   fail;
    logic                   done;

    // Command register at the far end of the broadcast
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command <= '0;
        end else begin
            command <= bist_command[9:0];
        end
    end

    // Address walk
    always_comb begin
        if (command[LOAD]) begin
            counter_next = command[DOWN] ? '1 : '0;
        end else if (step_pending) begin
            counter_next = step_down ? counter - 1'b1 : counter + 1'b1;
        end else begin
            counter_next = counter;
        end
    end

    if (DEPTH < 2 ** COUNT_WIDTH) begin : g_partial
        assign in_range = counter_next < COUNT_WIDTH'(DEPTH);
    end else begin : g_full
        assign in_range = 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter <= '0;
            step_pending <= 1'b0;
            step_down <= 1'b0;
        end else begin
            counter <= counter_next;
            step_pending <= command[ACCESS] & command[STEP];
            step_down <= command[DOWN];
        end
    end

    // Macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mode <= 1'b0;
            hold <= 1'b0;
            bist_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_data <= 1'b0;
        end else begin
            bist_mode <= command[MODE];
            hold <= command[HOLD];
            bist_enable <= command[ACCESS] & in_range;
            bist_write <= command[ACCESS] & command[WRITE] & in_range;
            bist_read <= command[ACCESS] & ~command[WRITE] & in_range;
            bist_data <= command[DATA];
        end
    end

    assign bist_address = counter[ADDRESS_WIDTH-1:0];

    // Expected data, delayed to meet the registered read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check1 <= 1'b0;
            check2 <= 1'b0;
            expect1 <= 1'b0;
            expect2 <= 1'b0;
        end else begin
            check1 <= bist_read;
            check2 <= check1;
            expect1 <= bist_data;
            expect2 <= expect1;
        end
    end

    assign mismatch = |(read_data ^ {64{expect2}});

    // Results
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
            done <= 1'b0;
        end else if (command[CLEAR]) begin
            fail <= 1'b0;
            done <= 1'b0;
        end else begin
            if (check2 && mismatch) begin
                fail <= 1'b1;
            end
            if (command[FINISH] && !bist_enable && !check1 && !check2) begin
                done <= 1'b1;
            end
        end
    end

    assign bist_result = {fail, done};

endmodule
