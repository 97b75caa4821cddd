// Scan shift through the four chains of the die netlist
`timescale 1ns / 1ps

module twrx_scan_tb;

  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int CHAINS = 4;

  // Bits compared when a chain's length is searched for
  localparam int WINDOW = 128;

  // Longest chain searched beyond an even share of the scan flops
  localparam int LENGTH_MARGIN = 64;

  localparam int CYCLE_LIMIT = 8192;

  // Die ports
  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] adc_data = 8'h00;
  logic pps = 1'b0;
  logic ring_frame = 1'b0;
  logic ring_sdi = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic bist_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire ring_sdo;
  wire ring_irq;
  wire [3:0] scan_out;

  twrx_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .pps(pps),
    .ring_clk(ring_clk),
    .ring_frame(ring_frame),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .ring_irq(ring_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The test mux puts the ADC and ring domains on clk, so only clk runs.
  initial forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
  endfunction

  logic sent [CHAINS][CYCLE_LIMIT];
  logic seen [CHAINS][CYCLE_LIMIT];
  logic [31:0] state [CHAINS];
  int length [CHAINS];
  int scan_flops = -1;
  int length_limit;
  int shift_cycles;
  int error_count = 0;
  int shortest;
  int longest;
  int total;
  bit match;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("ERROR: +scan_flops=N, the netlist's count of scan flops, is missing");
      $display("SCAN FAIL");
      $finish;
    end
    length_limit = (scan_flops + CHAINS - 1) / CHAINS + LENGTH_MARGIN;
    shift_cycles = length_limit + WINDOW;
    if (shift_cycles > CYCLE_LIMIT) begin
      $display("ERROR: %0d scan flops need %0d shift cycles, more than %0d", scan_flops, shift_cycles, CYCLE_LIMIT);
      $display("SCAN FAIL");
      $finish;
    end
    state = '{32'h1357_9BDF, 32'h2468_ACE0, 32'hDEAD_BEEF, 32'h0F1E_2D3C};
    $display("%0d scan flops, %0d shift cycles of %0.1f ns", scan_flops, shift_cycles, SHIFT_PERIOD_NS);

    // Shift
    // Each chain starts with its falling-edge flops, so scan_in changes just after the falling edge and
    // scan_out is read between the rising and the falling edge. A bit sent in cycle n then leaves a chain of
    // L flops in cycle n + L.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(posedge clk);
      #(SHIFT_PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #(SHIFT_PERIOD_NS * 0.2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = lfsr_step(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain][cycle] = state[chain][0];
      end
    end

    // Each chain's length, from the last window of bits, then every bit after it
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int candidate = 1; candidate <= length_limit && length[chain] < 0; candidate++) begin
        match = 1'b1;
        for (int cycle = shift_cycles - WINDOW; cycle < shift_cycles && match; cycle++) begin
          if (seen[chain][cycle] !== sent[chain][cycle - candidate]) match = 1'b0;
        end
        if (match) length[chain] = candidate;
      end
      if (length[chain] < 0) begin
        $display("ERROR: scan_out[%0d] does not return scan_in[%0d] within %0d cycles", chain, chain, length_limit);
        error_count++;
      end else begin
        $display("chain %0d: %0d flops", chain, length[chain]);
        for (int cycle = length[chain]; cycle < shift_cycles; cycle++) begin
          if (seen[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
            $display("ERROR: scan_out[%0d] in cycle %0d is %b, not scan_in[%0d] of cycle %0d", chain, cycle,
                     seen[chain][cycle], chain, cycle - length[chain]);
            error_count++;
            break;
          end
        end
      end
    end

    // Balance and count
    shortest = length[0];
    longest = length[0];
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < shortest) shortest = length[chain];
      if (length[chain] > longest) longest = length[chain];
      total += length[chain];
    end
    if (shortest >= 0) begin
      $display("chains of %0d to %0d flops, %0d in all, %0d scan flops in the netlist", shortest, longest, total,
               scan_flops);
      if (longest - shortest > 1) begin
        $display("ERROR: chain lengths differ by %0d", longest - shortest);
        error_count++;
      end
      if (total != scan_flops) begin
        $display("ERROR: the chains hold %0d flops, the netlist %0d", total, scan_flops);
        error_count++;
      end
    end

    if (error_count == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
