// ===========================================================================
// crc8.vh
// Word CRC-8 step, included inside a module
// ===========================================================================

// ---------------------------------------------------------------------------
// CRC-8, polynomial 0x07, one byte most significant bit first
// ---------------------------------------------------------------------------
function [7:0] crc8_byte;
    input [7:0] crc_in;
    input [7:0] data;
    integer i;
    reg [7:0] value;
    begin
        value = crc_in ^ data;
        for (i = 0; i < 8; i = i + 1)
            value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
        crc8_byte = value;
    end
endfunction
