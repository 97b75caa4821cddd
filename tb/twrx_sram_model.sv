// Kit SRAM behaviour for the macro models, with one optional cell fault per instance
module twrx_sram_model #(
    parameter int ADDRESS_WIDTH = 9,
    parameter int DATA_WIDTH = 64
) (
    input  wire                     A_CLK,
    input  wire                     A_MEN,
    input  wire                     A_WEN,
    input  wire                     A_REN,
    input  wire [ADDRESS_WIDTH-1:0] A_ADDR,
    input  wire [DATA_WIDTH-1:0]    A_DIN,
    input  wire                     A_DLY,
    output wire [DATA_WIDTH-1:0]    A_DOUT,
    input  wire [DATA_WIDTH-1:0]    A_BM,
    input  wire                     A_BIST_CLK,
    input  wire                     A_BIST_EN,
    input  wire                     A_BIST_MEN,
    input  wire                     A_BIST_WEN,
    input  wire                     A_BIST_REN,
    input  wire [ADDRESS_WIDTH-1:0] A_BIST_ADDR,
    input  wire [DATA_WIDTH-1:0]    A_BIST_DIN,
    input  wire [DATA_WIDTH-1:0]    A_BIST_BM
);

    localparam int WORDS = 2 ** ADDRESS_WIDTH;

    localparam int NO_FAULT = 0;
    localparam int STUCK_AT_0 = 1;
    localparam int STUCK_AT_1 = 2;
    localparam int COUPLING = 3;

    reg [DATA_WIDTH-1:0] cells [0:WORDS-1];
    reg [DATA_WIDTH-1:0] read_word;
    reg [DATA_WIDTH-1:0] held;
    reg [DATA_WIDTH-1:0] merged;

    int fault_kind = NO_FAULT;
    int fault_address = 0;
    int fault_victim = 0;
    int fault_bit = 0;

    // Port select, as the kit's multiplexers, which merge both ports bit by bit under an unknown A_BIST_EN
    wire                     clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
    wire                     enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
    wire                     write = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
    wire                     read = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
    wire [ADDRESS_WIDTH-1:0] address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
    wire [DATA_WIDTH-1:0]    data = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
    wire [DATA_WIDTH-1:0]    mask = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;

    // A word as the cells give it
    function automatic [DATA_WIDTH-1:0] as_stored(input [ADDRESS_WIDTH-1:0] word_address, input [DATA_WIDTH-1:0] word);
        as_stored = word;
        if (fault_kind == STUCK_AT_0 && word_address == fault_address) as_stored[fault_bit] = 1'b0;
        if (fault_kind == STUCK_AT_1 && word_address == fault_address) as_stored[fault_bit] = 1'b1;
    endfunction

    // Access
    // Write-through returns the written bits from A_DIN, not from the cells, so a stuck cell does not show there.
    always @(posedge clock) begin
        if (enable == 1'b1 && write == 1'b1) begin
            held = as_stored(address, cells[address]);
            merged = (held & ~mask) | (data & mask);
            cells[address] <= as_stored(address, merged);
            if (read == 1'b1) begin
                read_word <= merged;
            end
            if (fault_kind == COUPLING && address == fault_address && held[fault_bit] == 1'b0 && merged[fault_bit] == 1'b1) begin
                cells[fault_victim][fault_bit] <= 1'b0;
            end
        end else if (enable == 1'b1 && read == 1'b1) begin
            read_word <= as_stored(address, cells[address]);
        end
    end

    assign A_DOUT = read_word;

    // Fault selection
    // +sram_fault=PATH:sa0:WORD:BIT, PATH:sa1:WORD:BIT or PATH:cf:AGGRESSOR:VICTIM:BIT, several with commas between.
    // PATH is matched to whole names in %m, in which a flat netlist's escaped names have / where the RTL has dots.
    function automatic string dotted(input string name);
        dotted = "";
        for (int i = 0; i < name.len(); i++) begin
            if (name[i] == "/") dotted = {dotted, "."};
            else if (name[i] != "\\" && name[i] != " ") dotted = {dotted, name.substr(i, i)};
        end
    endfunction

    function automatic bit contains(input string text, input string part);
        contains = 1'b0;
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) contains = 1'b1;
        end
    endfunction

    // A field of up to six digits, else -1
    function automatic int number(input string text);
        number = text.len() > 0 && text.len() <= 6 ? text.atoi() : -1;
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] < "0" || text[i] > "9") number = -1;
        end
    endfunction

    // Fields of one entry: the path, the kind and up to three numbers
    string field [0:4];
    int fields;
    string instance_name;
    string text;

    task automatic take_entry();
        bit stuck;
        bit good;
        int first;
        int second;
        int bit_index;
        stuck = field[1] == "sa0" || field[1] == "sa1";
        first = number(field[2]);
        second = stuck ? 0 : number(field[3]);
        bit_index = number(field[fields - 1]);
        good = (stuck && fields == 4 || field[1] == "cf" && fields == 5) && field[0].len() > 0;
        good = good && first >= 0 && second >= 0 && bit_index >= 0;
        if (!good) begin
            $error("%s: cannot read the +sram_fault entry %s:%s:%s:%s:%s", instance_name, field[0], field[1], field[2], field[3],
                   field[4]);
        end else if (contains({".", instance_name, "."}, {".", field[0], "."})) begin
            if (fault_kind != NO_FAULT) $error("%s: more than one +sram_fault entry names this SRAM", instance_name);
            if (first >= WORDS || second >= WORDS || bit_index >= DATA_WIDTH) begin
                $error("%s: the +sram_fault entry %s:%s lies outside the SRAM", instance_name, field[0], field[1]);
            end
            fault_kind = field[1] == "sa0" ? STUCK_AT_0 : field[1] == "sa1" ? STUCK_AT_1 : COUPLING;
            fault_address = first;
            fault_victim = second;
            fault_bit = bit_index;
            if (stuck) $display("%s: %s at word %0d bit %0d", instance_name, field[1], first, bit_index);
            else $display("%s: coupling from word %0d to word %0d bit %0d", instance_name, first, second, bit_index);
        end
    endtask

    initial begin
        instance_name = dotted($sformatf("%m"));
        if ($value$plusargs("sram_fault=%s", text)) begin
            fields = 1;
            for (int i = 0; i < 5; i++) field[i] = "";
            for (int i = 0; i <= text.len(); i++) begin
                if (i == text.len() || text[i] == ",") begin
                    take_entry();
                    fields = 1;
                    for (int j = 0; j < 5; j++) field[j] = "";
                end else if (text[i] == ":") begin
                    fields++;
                end else if (fields <= 5) begin
                    field[fields-1] = {field[fields-1], text.substr(i, i)};
                end
            end
        end
    end

endmodule
