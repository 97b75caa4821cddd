// Register ring interface in the ring clock domain
//
// A 64-bit shift register sits between ring_sdi and ring_sdo. At the end of a
// frame we decode the request it holds: ring registers, errors and refusals are
// answered into the shift register at once, and a core access is handed to
// twrx_regs over a four-phase request and acknowledge. The core's answer is
// loaded when the synchronized acknowledge rises, unless the next frame has
// already started, in which case that frame carries the all-zero not-ready word.
module twrx_ring_if (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_frame,
    input  logic        ring_sdi,
    output logic        ring_sdo,
    output logic        ring_irq,

    // Soft resets and the domains' reset state
    output logic        core_soft_reset,
    output logic        sample_soft_reset,
    input  logic        core_rst_n,
    input  logic        sample_rst_n,

    // Handshake to the core
    output logic        request,
    output logic        request_write,
    output logic [11:0] request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic        answer_refused,
    input  logic [31:0] answer_data,
    input  logic        results_waiting
);

    localparam logic [31:0] RING_ID = 32'h5457_5258;

    localparam logic [1:0] DONE = 2'b01;
    localparam logic [1:0] REFUSED = 2'b10;
    localparam logic [1:0] BUSY = 2'b11;

    logic [63:0] shift;
    logic        frame_seen;
    logic        frame_end;
    logic        frame_since_request;
    logic        acknowledge_sync;
    logic        core_ready;
    logic        sample_ready;
    logic        core_in_reset;
    logic        in_flight;

    logic        decode_write;
    logic [11:0] decode_address;
    logic [31:0] decode_data;
    logic        decode_malformed;
    logic        decode_ring;
    logic [1:0]  decode_status;
    logic [31:0] decode_read_data;
    logic        decode_start;
    logic        answer_load;
    logic [1:0]  answer_status;
    logic [31:0] answer_read_data;

    // Synchronizers from the core and sample domains
    twrx_sync u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    twrx_sync u_core_ready_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_rst_n),
        .q     (core_ready)
    );

    twrx_sync u_sample_ready_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (sample_rst_n),
        .q     (sample_ready)
    );

    twrx_sync u_irq_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (results_waiting),
        .q     (ring_irq)
    );

    assign core_in_reset = core_soft_reset | ~core_ready;
    assign in_flight = request | acknowledge_sync;

    // Frame end
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_seen <= 1'b0;
        end else begin
            frame_seen <= ring_frame;
        end
    end

    assign frame_end = frame_seen & ~ring_frame;

    // Request decode
    assign decode_write = shift[63];
    assign decode_address = shift[59:48];
    assign decode_data = shift[31:0];
    assign decode_malformed = (shift[62:60] != 3'b000) || (shift[47:32] != 16'h0000);
    assign decode_ring = decode_address[11:8] == 4'h0;

    // A write to a read-only register is done and has no effect
    always_comb begin
        decode_status = DONE;
        decode_read_data = '0;
        decode_start = 1'b0;
        if (decode_malformed) begin
            decode_status = REFUSED;
        end else if (decode_ring) begin
            case (decode_address[7:0])
                8'h00: decode_read_data = RING_ID;
                8'h01: decode_read_data = {30'b0, sample_soft_reset, core_soft_reset};
                8'h02: decode_read_data = {29'b0, ring_irq, ~sample_ready, core_in_reset};
                default: decode_status = REFUSED;
            endcase
            if (decode_write) begin
                decode_read_data = '0;
            end
        end else if (in_flight) begin
            decode_status = BUSY;
        end else if (core_in_reset) begin
            decode_status = REFUSED;
        end else begin
            decode_start = 1'b1;
        end
    end

    // Ring registers
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            core_soft_reset <= 1'b0;
            sample_soft_reset <= 1'b0;
        end else if (frame_end && !decode_malformed && decode_write && decode_address == 12'h001) begin
            core_soft_reset <= decode_data[0];
            sample_soft_reset <= decode_data[1];
        end
    end

    // A core reset ends the handshake with a refused answer.
    assign answer_load = request & (acknowledge_sync | core_in_reset);
    assign answer_status = acknowledge_sync ? (answer_refused ? REFUSED : DONE) : REFUSED;
    assign answer_read_data = (acknowledge_sync && !answer_refused && !request_write) ? answer_data : '0;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_data <= '0;
        end else if (frame_end && decode_start) begin
            request <= 1'b1;
            request_write <= decode_write;
            request_address <= decode_address;
            request_data <= decode_data;
        end else if (answer_load) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_since_request <= 1'b0;
        end else if (frame_end && decode_start) begin
            frame_since_request <= 1'b0;
        end else if (ring_frame) begin
            frame_since_request <= 1'b1;
        end
    end

    // Shift register
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shift <= '0;
        end else if (ring_frame) begin
            shift <= {shift[62:0], ring_sdi};
        end else if (frame_end && decode_start) begin
            shift <= '0;
        end else if (frame_end) begin
            shift <= {decode_status, 2'b00, decode_address, 16'h0000, decode_read_data};
        end else if (answer_load && !frame_since_request) begin
            shift <= {answer_status, 2'b00, request_address, 16'h0000, answer_read_data};
        end
    end

    assign ring_sdo = shift[63];

endmodule
