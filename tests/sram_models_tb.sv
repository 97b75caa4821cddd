// Our SRAM models against the kit's, side by side on the same random inputs, A_DOUT compared at every clock
// edge and mid-cycle. make sram-models renames the kit's models into the build folder.
`timescale 1ns/1ps
module equal_tb;

  logic clk = 1'b0;

  // shared inputs (the design ties A_CLK and A_BIST_CLK to one clock)
  logic        men, wen, ren, dly;
  logic [8:0]  addr;
  logic [63:0] din, bm;
  logic        bist_en, bist_men, bist_wen, bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din, bist_bm;

  wire [63:0] kit512, own512, kit256, own256;

  kit_RM_IHPSG13_1P_512x64_c2_bm_bist kit_a (.A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
    .A_DIN(din), .A_DLY(dly), .A_DOUT(kit512), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm));
  RM_IHPSG13_1P_512x64_c2_bm_bist own_a (.A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
    .A_DIN(din), .A_DLY(dly), .A_DOUT(own512), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm));
  kit_RM_IHPSG13_1P_256x64_c2_bm_bist kit_b (.A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr[7:0]),
    .A_DIN(din), .A_DLY(dly), .A_DOUT(kit256), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr[7:0]), .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm));
  RM_IHPSG13_1P_256x64_c2_bm_bist own_b (.A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr[7:0]),
    .A_DIN(din), .A_DLY(dly), .A_DOUT(own256), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr[7:0]), .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm));

  int errors = 0;
  int drawn_kind;
  longint compares = 0;
  int cycles = 200000;
  bit four_state = 1'b0;

  // operation counts: [port][op], op 0 MEN low, 1 MEN high idle, 2 read, 3 write, 4 write-through
  longint ops [2][5];
  // write mask classes: 0 all ones, 1 all zeros, 2 random, 3 one bit, 4 byte lanes, 5 one bit clear
  longint masks [6];
  longint data_reads = 0;  // reads or write-throughs whose A_DOUT is known and nonzero on both
  longint x_cycles = 0;
  longint switches = 0;

  task automatic compare(input string where);
    compares++;
    if (kit512 !== own512) begin
      errors++;
      if (errors < 20) $display("MISMATCH 512 at %0t (%s): kit %h own %h", $time, where, kit512, own512);
    end
    if (kit256 !== own256) begin
      errors++;
      if (errors < 20) $display("MISMATCH 256 at %0t (%s): kit %h own %h", $time, where, kit256, own256);
    end
  endtask

  always #5 clk = ~clk;

  function automatic logic [63:0] pick_mask();
    logic [63:0] value;
    drawn_kind = $urandom_range(0, 5);
    case (drawn_kind)
      0: value = '1;
      1: value = '0;
      2: value = {$urandom, $urandom};
      3: value = 64'd1 << $urandom_range(0, 63);
      4: begin
        value = '0;
        for (int b = 0; b < 8; b++) if ($urandom_range(0, 1)) value[8*b +: 8] = 8'hFF;
      end
      default: value = ~(64'd1 << $urandom_range(0, 63));
    endcase
    return value;
  endfunction

  function automatic logic [63:0] pick_data();
    case ($urandom_range(0, 3))
      0: return '0;
      1: return '1;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  function automatic logic [8:0] pick_address();
    // a hot set of eight words so that reads meet earlier writes, the rest anywhere
    if ($urandom_range(0, 3) != 0) return 9'(($urandom_range(0, 7) * 37) % 512);
    return 9'($urandom_range(0, 511));
  endfunction

  int mask_kind;
  int bist_mask_kind;
  int port, op;
  logic e, w, r;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    four_state = $test$plusargs("four_state");
    // unknown inputs first, as before reset in a netlist
    {men, wen, ren, dly, addr, din, bm, bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm} = 'x;
    repeat (4) begin
      @(negedge clk);
      compare("x start");
    end
    bist_en = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare("negedge");
      // BIST_EN changes now and then, with any access around it
      if ($urandom_range(0, 63) == 0) begin
        bist_en = ~bist_en;
        switches++;
      end
      men = $urandom_range(0, 4) != 0;
      wen = $urandom_range(0, 1);
      ren = $urandom_range(0, 1);
      dly = $urandom_range(0, 1);
      addr = pick_address();
      din = pick_data();
      bm = pick_mask();
      mask_kind = drawn_kind;
      bist_men = $urandom_range(0, 4) != 0;
      bist_wen = $urandom_range(0, 1);
      bist_ren = $urandom_range(0, 1);
      bist_addr = pick_address();
      bist_din = pick_data();
      bist_bm = pick_mask();
      bist_mask_kind = drawn_kind;
      // one control or address input unknown in a few cycles
      if (four_state && $urandom_range(0, 99) == 0) begin
        x_cycles++;
        case ($urandom_range(0, 7))
          0: men = 1'bx;
          1: wen = 1'bx;
          2: ren = 1'bx;
          3: addr[$urandom_range(0, 8)] = 1'bx;
          4: bist_en = 1'bx;
          5: bist_men = 1'bx;
          6: din[$urandom_range(0, 63)] = 1'bx;
          default: bm[$urandom_range(0, 63)] = 1'bx;
        endcase
      end
      if (bist_en !== 1'b0 && bist_en !== 1'b1 && $urandom_range(0, 1)) bist_en = 1'b0;
      // counts
      if (bist_en === 1'b0 || bist_en === 1'b1) begin
        port = bist_en;
        e = port ? bist_men : men;
        w = port ? bist_wen : wen;
        r = port ? bist_ren : ren;
        op = !e ? 0 : w ? (r ? 4 : 3) : r ? 2 : 1;
        if (^{e, w, r} !== 1'bx) begin
          ops[port][op]++;
          if (op >= 3) masks[port ? bist_mask_kind : mask_kind]++;
        end
      end
      @(posedge clk);
      #1;
      compare("posedge");
      if (kit512 !== 'x && kit512 != 0) data_reads++;
    end
    $display("compares %0d (A_DOUT of both sizes), cycles %0d, BIST_EN switches %0d, cycles with an unknown input %0d",
             compares, cycles, switches, x_cycles);
    for (int port = 0; port < 2; port++) begin
      $display("%s port: MEN low %0d, idle %0d, read %0d, write %0d, write-through %0d", port ? "BIST" : "functional",
               ops[port][0], ops[port][1], ops[port][2], ops[port][3], ops[port][4]);
      for (int op = 0; op < 5; op++) if (ops[port][op] < 100) begin
        errors++;
        $display("ERROR: too few operations of kind %0d on port %0d", op, port);
      end
    end
    $display("write masks: all ones %0d, all zeros %0d, random %0d, one bit %0d, byte lanes %0d, one bit clear %0d",
             masks[0], masks[1], masks[2], masks[3], masks[4], masks[5]);
    for (int kind = 0; kind < 6; kind++) if (masks[kind] < 100) begin
      errors++;
      $display("ERROR: too few writes with mask class %0d", kind);
    end
    $display("cycles with known nonzero A_DOUT (512): %0d", data_reads);
    if (errors == 0) $display("EQUAL PASS");
    else $display("EQUAL FAIL: %0d mismatches or gaps", errors);
    $finish;
  end

endmodule
