// ===========================================================================
// spi_flash_model.v
// 32 Mbit SPI NOR flash model for the unit testbench
// ===========================================================================

`timescale 1ps / 1ps

module spi_flash_model #(
    parameter [23:0] JEDEC_ID   = 24'hEF4016,
    parameter        BUSY_TIME  = 20000000
) (
    input  wire sck,
    input  wire cs_n,
    input  wire mosi,
    output reg  miso
);

    // -----------------------------------------------------------------------
    // Array and status
    // -----------------------------------------------------------------------
    // The part decodes 22 address bits, so 0x400000 aliases to 0x000000.
    localparam SIZE = 1 << 22;

    reg [7:0] memory [0:SIZE-1];
    reg       write_enabled;
    reg       write_in_progress;
    integer   erases;
    integer   programs;
    integer   fallback_writes;
    integer   commands;
    reg [7:0] last_opcode;
    reg [23:0] last_address;
    integer   busy_duration;
    integer   i;

    initial begin
        for (i = 0; i < SIZE; i = i + 1)
            memory[i] = i[7:0] ^ i[15:8] ^ i[21:14];
        write_enabled     = 1'b0;
        write_in_progress = 1'b0;
        erases            = 0;
        programs          = 0;
        fallback_writes   = 0;
        commands          = 0;
        last_opcode       = 8'h00;
        last_address      = 24'd0;
        miso              = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Serial interface, mode 0
    // -----------------------------------------------------------------------
    reg [7:0]  shift;
    integer    bit_count;
    integer    byte_count;
    reg [7:0]  opcode;
    reg [23:0] address;
    reg [7:0]  out_byte;
    reg [7:0]  page [0:255];
    integer    page_count;
    reg [7:0]  page_offset;

    always @(negedge cs_n) begin
        bit_count  = 0;
        byte_count = 0;
        page_count = 0;
        out_byte   = 8'h00;
    end

    always @(posedge sck) begin
        if (!cs_n) begin
            shift     = {shift[6:0], mosi};
            bit_count = bit_count + 1;
            if (bit_count == 8) begin
                bit_count = 0;
                take_byte(shift);
                byte_count = byte_count + 1;
            end
        end
    end

    always @(negedge sck) begin
        if (!cs_n) begin
            miso     = out_byte[7];
            out_byte = {out_byte[6:0], 1'b0};
        end
    end

    task take_byte;
        input [7:0] data;
        begin
            if (byte_count == 0) begin
                opcode = data;
                commands = commands + 1;
                last_opcode = data;
                case (data)
                    8'h9F: out_byte = JEDEC_ID[23:16];
                    8'h05: out_byte = {6'd0, write_enabled, write_in_progress};
                    default: out_byte = 8'h00;
                endcase
            end else if (byte_count <= 3) begin
                address = {address[15:0], data};
                if (opcode == 8'h9F)
                    out_byte = byte_count == 1 ? JEDEC_ID[15:8] : JEDEC_ID[7:0];
                if (opcode == 8'h03 && byte_count == 3)
                    out_byte = memory[address % SIZE];
                if (byte_count == 3)
                    last_address = address;
            end else begin
                if (opcode == 8'h05)
                    out_byte = {6'd0, write_enabled, write_in_progress};
                if (opcode == 8'h03) begin
                    address  = address + 1;
                    out_byte = memory[address % SIZE];
                end
                if (opcode == 8'h02 && page_count < 256) begin
                    page[page_count] = data;
                    page_count = page_count + 1;
                end
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Command completion at CS# rising
    // -----------------------------------------------------------------------
    always @(posedge cs_n) begin
        if (byte_count == 1 && opcode == 8'h06 && !write_in_progress)
            write_enabled = 1'b1;

        if (byte_count == 4 && opcode == 8'hD8 && write_enabled && !write_in_progress) begin
            erases = erases + 1;
            if ((address % SIZE) < 24'h200000)
                fallback_writes = fallback_writes + 1;
            for (i = 0; i < 65536; i = i + 1)
                memory[((address % SIZE) & 24'hFF0000) + i] = 8'hFF;
            busy_for(BUSY_TIME);
        end

        if (byte_count > 4 && opcode == 8'h02 && write_enabled && !write_in_progress) begin
            programs = programs + 1;
            if ((address % SIZE) < 24'h200000)
                fallback_writes = fallback_writes + 1;
            for (i = 0; i < page_count; i = i + 1) begin
                page_offset = address[7:0] + i[7:0];
                memory[{address[21:8], page_offset}] = memory[{address[21:8], page_offset}] & page[i];
            end
            busy_for(BUSY_TIME / 8);
        end
    end

    task busy_for;
        input integer duration;
        begin
            busy_duration     = duration;
            write_in_progress = 1'b1;
            write_enabled     = 1'b0;
        end
    endtask

    always @(posedge write_in_progress) begin
        #(busy_duration);
        write_in_progress = 1'b0;
    end

endmodule
