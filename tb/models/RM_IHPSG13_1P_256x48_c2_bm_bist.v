// Bench model of the kit's 256x48 SRAM, with faults for the memory test
`timescale 1ns / 1ps

`celldefine
module RM_IHPSG13_1P_256x48_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [7:0] A_ADDR;
    input [47:0] A_DIN;
    input A_DLY;
    output [47:0] A_DOUT;
    input [47:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [7:0] A_BIST_ADDR;
    input [47:0] A_BIST_DIN;
    input [47:0] A_BIST_BM;

    localparam integer ADDRESS_BITS = 8;
    localparam integer WIDTH = 48;
    localparam integer WORDS = 256;
    localparam MACRO_KEY = "bank[";
    localparam integer MACRO_BASE = 0;
    localparam integer MACRO_COUNT = 4;
    localparam integer CELL_FAULTS = 4;

    localparam integer KIND_STUCK = 1;
    localparam integer KIND_TRANSITION = 2;
    localparam integer KIND_COUPLING = 3;
    localparam integer KIND_DECODER = 4;

    reg [WIDTH-1:0] memory [0:WORDS-1];
    reg [WIDTH-1:0] dr_r;

    // Fault state, all off unless a plusarg names this macro
    reg armed = 1'b0;
    reg [ADDRESS_BITS-1:0] address_held = '0;
    reg [ADDRESS_BITS-1:0] address_value = '0;
    reg [WIDTH-1:0] data_held = '0;
    reg [WIDTH-1:0] data_value = '0;
    reg [WIDTH-1:0] mask_held = '0;
    reg [WIDTH-1:0] mask_value = '0;
    reg [WIDTH-1:0] output_held = '0;
    reg [WIDTH-1:0] output_value = '0;
    reg [2:0] enable_held = '0;
    reg [2:0] enable_value = '0;
    integer cell_count = 0;
    integer cell_kind [0:CELL_FAULTS-1];
    integer cell_word [0:CELL_FAULTS-1];
    integer cell_bit [0:CELL_FAULTS-1];
    integer cell_value [0:CELL_FAULTS-1];
    integer cell_victim_word [0:CELL_FAULTS-1];
    integer cell_victim_bit [0:CELL_FAULTS-1];
    integer cell_effect [0:CELL_FAULTS-1];

    // Pins as the array sees them
    wire [ADDRESS_BITS-1:0] address_pin = armed ? ((A_ADDR & ~address_held) | (address_value & address_held)) : A_ADDR;
    wire [WIDTH-1:0] data_pin = armed ? ((A_DIN & ~data_held) | (data_value & data_held)) : A_DIN;
    wire [WIDTH-1:0] mask_pin = armed ? ((A_BM & ~mask_held) | (mask_value & mask_held)) : A_BM;
    wire men_pin = (armed && enable_held[0]) ? enable_value[0] : A_MEN;
    wire wen_pin = (armed && enable_held[1]) ? enable_value[1] : A_WEN;
    wire ren_pin = (armed && enable_held[2]) ? enable_value[2] : A_REN;

    // BIST multiplexer as in the kit
    wire [ADDRESS_BITS-1:0] ADDR_MUX = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : address_pin;
    wire [WIDTH-1:0] DIN_MUX = (A_BIST_EN == 1'b1) ? A_BIST_DIN : data_pin;
    wire [WIDTH-1:0] BM_MUX = (A_BIST_EN == 1'b1) ? A_BIST_BM : mask_pin;
    wire MEN_MUX = (A_BIST_EN == 1'b1) ? A_BIST_MEN : men_pin;
    wire WEN_MUX = (A_BIST_EN == 1'b1) ? A_BIST_WEN : wen_pin;
    wire REN_MUX = (A_BIST_EN == 1'b1) ? A_BIST_REN : ren_pin;
    wire CLK_MUX = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;

    assign A_DOUT = armed ? ((dr_r & ~output_held) | (output_value & output_held)) : dr_r;

    // Array access with the cell faults
    reg [ADDRESS_BITS-1:0] word;
    reg [WIDTH-1:0] stored;
    reg [WIDTH-1:0] victim;

    function automatic [ADDRESS_BITS-1:0] decode(input [ADDRESS_BITS-1:0] address);
        decode = address;
        if (armed) begin
            for (integer index = 0; index < cell_count; index++) begin
                if (cell_kind[index] == KIND_DECODER && address == ADDRESS_BITS'(cell_value[index])) decode = ADDRESS_BITS'(cell_word[index]);
            end
        end
    endfunction

    function automatic [WIDTH-1:0] cell_write(input [ADDRESS_BITS-1:0] address, input [WIDTH-1:0] old_word, input [WIDTH-1:0] new_word);
        cell_write = new_word;
        if (armed) begin
            for (integer index = 0; index < cell_count; index++) begin
                if (address == ADDRESS_BITS'(cell_word[index])) begin
                    if (cell_kind[index] == KIND_STUCK) begin
                        cell_write[cell_bit[index]] = cell_value[index][0];
                    end else if (cell_kind[index] == KIND_TRANSITION && old_word[cell_bit[index]] === !cell_value[index][0] && new_word[cell_bit[index]] === cell_value[index][0]) begin
                        cell_write[cell_bit[index]] = old_word[cell_bit[index]];
                    end
                end
            end
        end
    endfunction

    function automatic [WIDTH-1:0] cell_read(input [ADDRESS_BITS-1:0] address, input [WIDTH-1:0] data);
        cell_read = data;
        if (armed) begin
            for (integer index = 0; index < cell_count; index++) begin
                if (cell_kind[index] == KIND_STUCK && address == ADDRESS_BITS'(cell_word[index])) cell_read[cell_bit[index]] = cell_value[index][0];
            end
        end
    endfunction

    always @(posedge CLK_MUX) begin
        if (MEN_MUX == 1'b1 && WEN_MUX == 1'b1) begin
            word = decode(ADDR_MUX);
            stored = cell_write(word, memory[word], (memory[word] & ~BM_MUX) | (DIN_MUX & BM_MUX));
            memory[word] <= stored;
            if (armed) begin
                for (integer index = 0; index < cell_count; index++) begin
                    if (cell_kind[index] == KIND_COUPLING && word == ADDRESS_BITS'(cell_word[index]) && memory[word][cell_bit[index]] === !cell_value[index][0] && stored[cell_bit[index]] === cell_value[index][0]) begin
                        victim = memory[cell_victim_word[index]];
                        victim[cell_victim_bit[index]] = (cell_effect[index] > 1) ? !victim[cell_victim_bit[index]] : cell_effect[index][0];
                        memory[cell_victim_word[index]] <= victim;
                    end
                end
            end
            if (REN_MUX == 1'b1) begin
                dr_r <= cell_read(word, stored);
            end
        end
        else if (MEN_MUX == 1'b1 && REN_MUX == 1'b1) begin
            word = decode(ADDR_MUX);
            dr_r <= cell_read(word, memory[word]);
        end
    end

    // Fault plusargs
    // Without a +fault plusarg the model behaves as the kit's behavioural
    // model. A fault entry names its macro by number (history bank b is b,
    // delay buffer m is 4 + m, combiner sums m is 6 + m), and each model finds
    // its own number in its instance path, which reads the same in the RTL
    // and in the netlist.
    // Entries are separated by ',', their fields by ':':
    //   M:stuck:WORD:BIT:VALUE          cell held at VALUE
    //   M:transition:WORD:BIT:rise|fall cell that cannot make that transition
    //   M:coupling:WORD:BIT:VICTIM_WORD:VICTIM_BIT:rise|fall:0|1|invert
    //                                   that transition of the aggressor cell
    //                                   sets or inverts the victim cell
    //   M:decoder:ADDRESS:WORD          ADDRESS reaches WORD instead of its own
    //   M:address:BIT:VALUE             A_ADDR pin held at VALUE
    //   M:data:BIT:VALUE                A_DIN pin held
    //   M:mask:BIT:VALUE                A_BM pin held
    //   M:output:BIT:VALUE              A_DOUT pin held
    //   M:enable:men|wen|ren:VALUE      enable pin held
    // +fault_from_ns=T holds every fault off until T.

    function automatic integer macro_number(input string path);
        string key;
        integer found;
        key = MACRO_KEY;
        found = -1;
        for (integer index = 0; index + key.len() < path.len(); index++) begin
            if (path.substr(index, index + key.len() - 1) == key && path[index + key.len()] >= "0" && path[index + key.len()] <= "9") begin
                found = MACRO_BASE + path[index + key.len()] - "0";
            end
        end
        if (found >= MACRO_BASE + MACRO_COUNT) found = -1;
        return found;
    endfunction

    function automatic bit number_field(input string text);
        if (text.len() == 0) return 1'b0;
        for (integer index = 0; index < text.len(); index++) begin
            if (text[index] < "0" || text[index] > "9") return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic integer direction(input string text);
        if (text == "rise") return 1;
        if (text == "fall") return 0;
        return -1;
    endfunction

    task automatic arm_entry(input string entry, input integer own_number, input string path);
        string fields [0:7];
        integer count;
        integer start;
        integer value;
        integer bit_index;
        bit bad;

        count = 0;
        start = 0;
        for (integer index = 0; index <= entry.len(); index++) begin
            if (index == entry.len() || entry[index] == ":") begin
                if (count < 8) fields[count] = entry.substr(start, index - 1);
                count++;
                start = index + 1;
            end
        end
        if (count < 2 || !number_field(fields[0])) begin
            $error("fault entry '%s' has no macro number", entry);
            return;
        end
        if (fields[0].atoi() != own_number) return;

        bad = 1'b0;
        for (integer index = 2; index < count && index < 8; index++) begin
            if (!number_field(fields[index]) && direction(fields[index]) < 0 && fields[index] != "invert" && fields[index] != "men" && fields[index] != "wen" && fields[index] != "ren") bad = 1'b1;
        end
        if (count > 8) bad = 1'b1;

        case (fields[1])
            "stuck", "transition": begin
                if (count != 5 || fields[2].atoi() >= WORDS || fields[3].atoi() >= WIDTH) bad = 1'b1;
                value = (fields[1] == "stuck") ? fields[4].atoi() : direction(fields[4]);
                if (value < 0 || value > 1) bad = 1'b1;
                if (!bad && cell_count < CELL_FAULTS) begin
                    cell_kind[cell_count] = (fields[1] == "stuck") ? KIND_STUCK : KIND_TRANSITION;
                    cell_word[cell_count] = fields[2].atoi();
                    cell_bit[cell_count] = fields[3].atoi();
                    cell_value[cell_count] = value;
                    cell_count++;
                end else bad = 1'b1;
            end
            "coupling": begin
                if (count != 8 || fields[2].atoi() >= WORDS || fields[3].atoi() >= WIDTH || fields[4].atoi() >= WORDS || fields[5].atoi() >= WIDTH) bad = 1'b1;
                if (fields[2].atoi() == fields[4].atoi() || direction(fields[6]) < 0) bad = 1'b1;
                if (fields[7] != "0" && fields[7] != "1" && fields[7] != "invert") bad = 1'b1;
                if (!bad && cell_count < CELL_FAULTS) begin
                    cell_kind[cell_count] = KIND_COUPLING;
                    cell_word[cell_count] = fields[2].atoi();
                    cell_bit[cell_count] = fields[3].atoi();
                    cell_victim_word[cell_count] = fields[4].atoi();
                    cell_victim_bit[cell_count] = fields[5].atoi();
                    cell_value[cell_count] = direction(fields[6]);
                    cell_effect[cell_count] = (fields[7] == "invert") ? 2 : fields[7].atoi();
                    cell_count++;
                end else bad = 1'b1;
            end
            "decoder": begin
                if (count != 4 || fields[2].atoi() >= WORDS || fields[3].atoi() >= WORDS || fields[2].atoi() == fields[3].atoi()) bad = 1'b1;
                if (!bad && cell_count < CELL_FAULTS) begin
                    cell_kind[cell_count] = KIND_DECODER;
                    cell_value[cell_count] = fields[2].atoi();
                    cell_word[cell_count] = fields[3].atoi();
                    cell_count++;
                end else bad = 1'b1;
            end
            "address", "data", "mask", "output": begin
                bit_index = fields[2].atoi();
                value = fields[3].atoi();
                if (count != 4 || value > 1 || bit_index >= ((fields[1] == "address") ? ADDRESS_BITS : WIDTH)) bad = 1'b1;
                if (!bad) begin
                    case (fields[1])
                        "address": begin
                            address_held[bit_index] = 1'b1;
                            address_value[bit_index] = value[0];
                        end
                        "data": begin
                            data_held[bit_index] = 1'b1;
                            data_value[bit_index] = value[0];
                        end
                        "mask": begin
                            mask_held[bit_index] = 1'b1;
                            mask_value[bit_index] = value[0];
                        end
                        default: begin
                            output_held[bit_index] = 1'b1;
                            output_value[bit_index] = value[0];
                        end
                    endcase
                end
            end
            "enable": begin
                bit_index = (fields[2] == "men") ? 0 : (fields[2] == "wen") ? 1 : (fields[2] == "ren") ? 2 : -1;
                value = fields[3].atoi();
                if (count != 4 || bit_index < 0 || value > 1) bad = 1'b1;
                if (!bad) begin
                    enable_held[bit_index] = 1'b1;
                    enable_value[bit_index] = value[0];
                end
            end
            default: bad = 1'b1;
        endcase
        if (bad) $error("fault entry '%s' is malformed or does not fit %0dx%0d", entry, WORDS, WIDTH);
        else $display("fault on macro %0d (%s): %s", own_number, path, entry);
    endtask

    // The instance path is taken outside a block, which would add its own name
    string faults;
    string path = $sformatf("%m");
    integer own_number;
    integer start;
    integer armed_count;
    real from_ns;

    initial begin
        if ($value$plusargs("fault=%s", faults)) begin
            own_number = macro_number(path);
            if (own_number < 0) $error("fault plusarg given, but %s has no macro number in its path", path);
            start = 0;
            for (integer index = 0; index <= faults.len(); index++) begin
                if (index == faults.len() || faults[index] == ",") begin
                    if (own_number >= 0) arm_entry(faults.substr(start, index - 1), own_number, path);
                    start = index + 1;
                end
            end
            armed_count = cell_count + $countones({address_held, data_held, mask_held, output_held, enable_held});
            if (armed_count > 0) begin
                if (!$value$plusargs("fault_from_ns=%f", from_ns)) from_ns = 0.0;
                if (from_ns > 0.0) #(from_ns);
                armed = 1'b1;
            end
        end
    end

endmodule
`endcelldefine
