// ===========================================================================
// eth_crc32.v
// Ethernet CRC-32, one byte per step
// ===========================================================================

module eth_crc32 (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output reg  [31:0] crc_next
);

    // Reflected polynomial, least significant bit first as on the wire
    localparam [31:0] POLYNOMIAL = 32'hEDB88320;

    integer i;

    always @(*) begin
        crc_next = crc;
        for (i = 0; i < 8; i = i + 1)
            crc_next = (crc_next >> 1) ^ ((crc_next[0] ^ data[i]) ? POLYNOMIAL : 32'h0);
    end

endmodule
