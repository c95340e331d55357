// ===========================================================================
// ecp5_dp16kd.v
// Behavioural ECP5 block RAM, every port width
// ===========================================================================

`timescale 1ps / 1ps

// The reset release mode and the global set and reset change nothing in
// simulation, so they are accepted and not looked at.
// verilator lint_off UNUSEDPARAM
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'd0, parameter [319:0] INITVAL_01 = 320'd0,
    parameter [319:0] INITVAL_02 = 320'd0, parameter [319:0] INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0, parameter [319:0] INITVAL_05 = 320'd0,
    parameter [319:0] INITVAL_06 = 320'd0, parameter [319:0] INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0, parameter [319:0] INITVAL_09 = 320'd0,
    parameter [319:0] INITVAL_0A = 320'd0, parameter [319:0] INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0, parameter [319:0] INITVAL_0D = 320'd0,
    parameter [319:0] INITVAL_0E = 320'd0, parameter [319:0] INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0, parameter [319:0] INITVAL_11 = 320'd0,
    parameter [319:0] INITVAL_12 = 320'd0, parameter [319:0] INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0, parameter [319:0] INITVAL_15 = 320'd0,
    parameter [319:0] INITVAL_16 = 320'd0, parameter [319:0] INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0, parameter [319:0] INITVAL_19 = 320'd0,
    parameter [319:0] INITVAL_1A = 320'd0, parameter [319:0] INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0, parameter [319:0] INITVAL_1D = 320'd0,
    parameter [319:0] INITVAL_1E = 320'd0, parameter [319:0] INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0, parameter [319:0] INITVAL_21 = 320'd0,
    parameter [319:0] INITVAL_22 = 320'd0, parameter [319:0] INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0, parameter [319:0] INITVAL_25 = 320'd0,
    parameter [319:0] INITVAL_26 = 320'd0, parameter [319:0] INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0, parameter [319:0] INITVAL_29 = 320'd0,
    parameter [319:0] INITVAL_2A = 320'd0, parameter [319:0] INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0, parameter [319:0] INITVAL_2D = 320'd0,
    parameter [319:0] INITVAL_2E = 320'd0, parameter [319:0] INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0, parameter [319:0] INITVAL_31 = 320'd0,
    parameter [319:0] INITVAL_32 = 320'd0, parameter [319:0] INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0, parameter [319:0] INITVAL_35 = 320'd0,
    parameter [319:0] INITVAL_36 = 320'd0, parameter [319:0] INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0, parameter [319:0] INITVAL_39 = 320'd0,
    parameter [319:0] INITVAL_3A = 320'd0, parameter [319:0] INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0, parameter [319:0] INITVAL_3D = 320'd0,
    parameter [319:0] INITVAL_3E = 320'd0, parameter [319:0] INITVAL_3F = 320'd0
) (
    input  wire CLKA, CEA, OCEA, WEA, RSTA, CSA0, CSA1, CSA2,
    input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
    input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
    output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    input  wire CLKB, CEB, OCEB, WEB, RSTB, CSB0, CSB1, CSB2,
    input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
    input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
    output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
// verilator lint_on UNUSEDPARAM

    // =======================================================================
    // Options
    // =======================================================================
    // verilator lint_off WIDTHEXPAND
    localparam OLD_A      = WRITEMODE_A == "READBEFOREWRITE";
    localparam NEW_A      = WRITEMODE_A == "WRITETHROUGH";
    localparam OLD_B      = WRITEMODE_B == "READBEFOREWRITE";
    localparam NEW_B      = WRITEMODE_B == "WRITETHROUGH";
    localparam OUTREG_A   = REGMODE_A == "OUTREG";
    localparam OUTREG_B   = REGMODE_B == "OUTREG";
    localparam INVERT_A   = CLKAMUX == "INV";
    localparam INVERT_B   = CLKBMUX == "INV";
    localparam ASYNC      = RESETMODE == "ASYNC";
    localparam [2:0] SELECT_A = decode(CSDECODE_A);
    localparam [2:0] SELECT_B = decode(CSDECODE_B);
    // verilator lint_on WIDTHEXPAND

    // Chip-select decode value from its "0bXYZ" string, whose last three
    // characters are the bits
    function [2:0] decode;
        // verilator lint_off UNUSEDSIGNAL
        input [8*5-1:0] text;
        // verilator lint_on UNUSEDSIGNAL
        begin
            decode = {text[16], text[8], text[0]};
        end
    endfunction

    // =======================================================================
    // Array
    // =======================================================================
    // The array is 1,024 rows of 18 bits. A 36-bit word takes two rows, low
    // half first, a 9-bit word one half row, and the 1, 2 and 4-bit widths
    // use the 16 bits outside the two parity columns (8 and 17).
    localparam [20479:0] INIT = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    // Both ports write the array, each on its own clock
    // verilator lint_off MULTIDRIVEN
    reg [17:0] row [0:1023];
    // verilator lint_on MULTIDRIVEN

    integer index;

    initial
        for (index = 0; index < 1024; index = index + 1)
            row[index] = INIT[index*20 +: 18];

    // Column of data bit j of the 16-bit view
    function integer column;
        input integer j;
        begin
            column = j < 8 ? j : j + 1;
        end
    endfunction

    // Rows a word occupies, the second one used by the 36-bit width only
    function [9:0] first_row;
        input integer width;
        input [13:4]  address;
        begin
            first_row = width == 36 ? {address[13:5], 1'b0} : address[13:4];
        end
    endfunction

    // Word of a port width out of its rows
    function [35:0] pick;
        input integer width;
        input [3:0]   address;
        input [35:0]  rows;
        integer       position;
        integer       k;
        begin
            pick     = 36'd0;
            position = width == 4 ? 4 * address[3:2] : width == 2 ? 2 * address[3:1] : {28'd0, address};
            case (width)
                36:      pick = rows;
                18:      pick = {18'd0, rows[17:0]};
                9:       pick = {27'd0, address[3] ? rows[17:9] : rows[8:0]};
                default: for (k = 0; k < width; k = k + 1)
                             pick[k] = rows[column(position + k)];
            endcase
        end
    endfunction

    // Rows after a write, byte enables taken from the low address bits at
    // the 18 and 36-bit widths
    function [35:0] place;
        input integer width;
        input [3:0]   address;
        input [35:0]  data;
        input [35:0]  rows;
        integer       position;
        integer       k;
        begin
            place    = rows;
            position = width == 4 ? 4 * address[3:2] : width == 2 ? 2 * address[3:1] : {28'd0, address};
            case (width)
                36, 18: begin
                    if (address[0]) place[8:0]   = data[8:0];
                    if (address[1]) place[17:9]  = data[17:9];
                    if (address[2] && width == 36) place[26:18] = data[26:18];
                    if (address[3] && width == 36) place[35:27] = data[35:27];
                end
                9: begin
                    if (address[3]) place[17:9] = data[8:0];
                    else            place[8:0]  = data[8:0];
                end
                default: for (k = 0; k < width; k = k + 1)
                             place[column(position + k)] = data[k];
            endcase
        end
    endfunction

    // =======================================================================
    // Ports
    // =======================================================================
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                             ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                             ADB3, ADB2, ADB1, ADB0};
    wire [17:0] in_a      = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] in_b      = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // A 36-bit port writes through A with its upper half on the B data
    // inputs, and reads through B with its lower half on the A outputs.
    wire [35:0] write_a   = DATA_WIDTH_A == 36 ? {in_b, in_a} : {18'd0, in_a};
    wire [35:0] write_b   = {18'd0, in_b};
    wire        select_a  = {CSA2, CSA1, CSA0} == SELECT_A;
    wire        select_b  = {CSB2, CSB1, CSB0} == SELECT_B;
    wire        clock_a   = INVERT_A ? ~CLKA : CLKA;
    wire        clock_b   = INVERT_B ? ~CLKB : CLKB;
    wire [9:0]  row_a     = first_row(DATA_WIDTH_A, address_a[13:4]);
    wire [9:0]  row_b     = first_row(DATA_WIDTH_B, address_b[13:4]);
    wire [35:0] rows_a    = {row[row_a | 10'd1], row[row_a]};
    wire [35:0] rows_b    = {row[row_b | 10'd1], row[row_b]};

    reg  [35:0] latch_a, register_a;
    reg  [35:0] latch_b, register_b;
    // Rows after a write, taken within the cycle
    // verilator lint_off BLKSEQ
    reg  [35:0] written_a, written_b;
    // verilator lint_on BLKSEQ

    initial begin
        latch_a    = 36'd0;
        register_a = 36'd0;
        latch_b    = 36'd0;
        register_b = 36'd0;
    end

    // Writes land after every read of the same edge, so a read of a word
    // the other port writes at that edge returns the old word. The device
    // gives no defined result there.
    generate
        if (ASYNC) begin : g_async
            always @(posedge clock_a or posedge RSTA)
                if (RSTA) begin
                    latch_a    <= 36'd0;
                    register_a <= 36'd0;
                end else begin
                    if (CEA && select_a) begin
                        if (WEA) begin
                            written_a = place(DATA_WIDTH_A, address_a[3:0], write_a, rows_a);
                            row[row_a] <= written_a[17:0];
                            if (DATA_WIDTH_A == 36)
                                row[row_a | 10'd1] <= written_a[35:18];
                            if (OLD_A)
                                latch_a <= pick(DATA_WIDTH_A, address_a[3:0], rows_a);
                            else if (NEW_A)
                                latch_a <= pick(DATA_WIDTH_A, address_a[3:0], written_a);
                        end else begin
                            latch_a <= pick(DATA_WIDTH_A, address_a[3:0], rows_a);
                        end
                    end
                    if (OCEA)
                        register_a <= latch_a;
                end

            always @(posedge clock_b or posedge RSTB)
                if (RSTB) begin
                    latch_b    <= 36'd0;
                    register_b <= 36'd0;
                end else begin
                    if (CEB && select_b) begin
                        if (WEB && DATA_WIDTH_B != 36) begin
                            written_b = place(DATA_WIDTH_B, address_b[3:0], write_b, rows_b);
                            row[row_b] <= written_b[17:0];
                            if (OLD_B)
                                latch_b <= pick(DATA_WIDTH_B, address_b[3:0], rows_b);
                            else if (NEW_B)
                                latch_b <= pick(DATA_WIDTH_B, address_b[3:0], written_b);
                        end else begin
                            latch_b <= pick(DATA_WIDTH_B, address_b[3:0], rows_b);
                        end
                    end
                    if (OCEB)
                        register_b <= latch_b;
                end
        end else begin : g_sync
            // A synchronous reset clears the port's output and holds off
            // its write in the same cycle.
            always @(posedge clock_a) begin
                if (RSTA) begin
                    latch_a <= 36'd0;
                end else if (CEA && select_a) begin
                    if (WEA) begin
                        written_a = place(DATA_WIDTH_A, address_a[3:0], write_a, rows_a);
                        row[row_a] <= written_a[17:0];
                        if (DATA_WIDTH_A == 36)
                            row[row_a | 10'd1] <= written_a[35:18];
                        if (OLD_A)
                            latch_a <= pick(DATA_WIDTH_A, address_a[3:0], rows_a);
                        else if (NEW_A)
                            latch_a <= pick(DATA_WIDTH_A, address_a[3:0], written_a);
                    end else begin
                        latch_a <= pick(DATA_WIDTH_A, address_a[3:0], rows_a);
                    end
                end
                if (RSTA)
                    register_a <= 36'd0;
                else if (OCEA)
                    register_a <= latch_a;
            end

            always @(posedge clock_b) begin
                if (RSTB) begin
                    latch_b <= 36'd0;
                end else if (CEB && select_b) begin
                    if (WEB && DATA_WIDTH_B != 36) begin
                        written_b = place(DATA_WIDTH_B, address_b[3:0], write_b, rows_b);
                        row[row_b] <= written_b[17:0];
                        if (OLD_B)
                            latch_b <= pick(DATA_WIDTH_B, address_b[3:0], rows_b);
                        else if (NEW_B)
                            latch_b <= pick(DATA_WIDTH_B, address_b[3:0], written_b);
                    end else begin
                        latch_b <= pick(DATA_WIDTH_B, address_b[3:0], rows_b);
                    end
                end
                if (RSTB)
                    register_b <= 36'd0;
                else if (OCEB)
                    register_b <= latch_b;
            end
        end
    endgenerate

    // =======================================================================
    // Outputs
    // =======================================================================
    // Port A never shows an upper half, since a 36-bit word is read on B
    // verilator lint_off UNUSEDSIGNAL
    wire [35:0] word_a = OUTREG_A ? register_a : latch_a;
    // verilator lint_on UNUSEDSIGNAL
    wire [35:0] word_b = OUTREG_B ? register_b : latch_b;
    wire [17:0] out_a  = DATA_WIDTH_B == 36 ? word_b[17:0] : word_a[17:0];
    wire [17:0] out_b  = DATA_WIDTH_B == 36 ? word_b[35:18] : word_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
