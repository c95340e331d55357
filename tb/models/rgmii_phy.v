// ===========================================================================
// rgmii_phy.v
// RGMII gigabit PHY model with frame checks
// ===========================================================================

`timescale 1ps / 1ps

module rgmii_phy #(
    parameter real PPM        = 0.0,
    parameter      SLOTS      = 64,
    parameter      SLOT_BYTES = 2048
) (
    input  wire       txc,
    input  wire       tx_ctl,
    input  wire [3:0] txd,
    input  wire       judge,

    output reg        rxc,
    output reg        rx_ctl,
    output reg  [3:0] rxd,

    output reg [31:0] frames_received,
    output reg [31:0] frames_sent,
    output reg [31:0] frame_errors
);

    // =======================================================================
    // CRC-32
    // =======================================================================
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer      i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte >> 1) ^ ((crc_byte[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // =======================================================================
    // Receive from the image
    // =======================================================================
    // Each frame is stored without preamble, FCS included, in a ring of
    // slots. A testbench waits for frames_received to grow and reads the
    // slot (frame number modulo SLOTS) with the tasks below. A frame that
    // starts while judge is low is neither counted nor kept.
    reg [7:0]  store [0:SLOTS*SLOT_BYTES-1];
    integer    store_length   [0:SLOTS-1];
    reg        store_fcs_ok   [0:SLOTS-1];
    reg        store_framing  [0:SLOTS-1];
    integer    store_gap      [0:SLOTS-1];
    realtime   store_end_time [0:SLOTS-1];

    reg  [3:0] low_nibble;
    reg        low_enable;
    reg        in_frame;
    reg        frame_judged;
    integer    byte_count;
    integer    idle_bytes;
    reg        framing_ok;
    reg [31:0] crc;
    integer    slot;

    initial begin
        frames_received = 0;
        frame_errors    = 0;
        in_frame        = 1'b0;
        frame_judged    = 1'b0;
        idle_bytes      = 1000;
        low_nibble      = 4'h0;
        low_enable      = 1'b0;
    end

    always @(posedge txc) begin
        low_nibble <= txd;
        low_enable <= tx_ctl;
    end

    // The byte is complete at the falling edge. TX_CTL there is TX_EN xor
    // TX_ER, so a mismatch marks a transmit error.
    always @(negedge txc) begin : receive_byte
        reg [7:0] data;
        data = {txd, low_nibble};
        if (low_enable) begin
            if (!in_frame) begin
                in_frame     = 1'b1;
                frame_judged = judge;
                byte_count   = 0;
                framing_ok = 1'b1;
                crc        = 32'hFFFFFFFF;
                slot       = frames_received % SLOTS;
                store_gap[slot] = idle_bytes;
            end
            if (tx_ctl != low_enable)
                framing_ok = 1'b0;
            if (byte_count < 7) begin
                if (data != 8'h55)
                    framing_ok = 1'b0;
            end else if (byte_count == 7) begin
                if (data != 8'hD5)
                    framing_ok = 1'b0;
            end else begin
                if (byte_count - 8 < SLOT_BYTES)
                    store[slot*SLOT_BYTES + byte_count - 8] = data;
                crc = crc_byte(crc, data);
            end
            byte_count = byte_count + 1;
            idle_bytes = 0;
        end else begin
            if (in_frame && frame_judged) begin
                store_length[slot]   = byte_count - 8;
                store_fcs_ok[slot]   = crc == 32'hDEBB20E3;
                store_framing[slot]  = framing_ok;
                store_end_time[slot] = $realtime;
                if (!framing_ok || crc != 32'hDEBB20E3 || store_gap[slot] < 12)
                    frame_errors = frame_errors + 1;
                frames_received = frames_received + 1;
            end
            in_frame = 1'b0;
            idle_bytes = idle_bytes + 1;
        end
    end

    task frame_info;
        input  integer number;
        output integer length;
        output reg     fcs_ok;
        output reg     framing;
        output integer gap;
        begin
            length  = store_length[number % SLOTS];
            fcs_ok  = store_fcs_ok[number % SLOTS];
            framing = store_framing[number % SLOTS];
            gap     = store_gap[number % SLOTS];
        end
    endtask

    function [7:0] frame_byte;
        input integer number;
        input integer index;
        begin
            frame_byte = store[(number % SLOTS)*SLOT_BYTES + index];
        end
    endfunction

    task frame_end_time;
        input  integer  number;
        output realtime when;
        begin
            when = store_end_time[number % SLOTS];
        end
    endtask

    // =======================================================================
    // Transmit to the image
    // =======================================================================
    // RXC runs at 125 MHz with its own offset. Data change a quarter period
    // ahead of each RXC edge, as a PHY with its receive delay switched on
    // drives them, so each edge sits in the middle of its nibble.
    reg [7:0] send_buffer [0:SLOT_BYTES-1];
    reg [7:0] line        [0:SLOT_BYTES+11];
    integer   line_length;
    integer   line_position;
    reg       line_busy;
    integer   gap_left;
    reg [7:0] current;
    reg       current_valid;

    task load_byte;
        input integer   index;
        input reg [7:0] data;
        begin
            send_buffer[index] = data;
        end
    endtask

    // Sends bytes 0 to length-1 of the buffer with preamble and FCS, and
    // returns after the gap that follows. A non-zero corrupt flips the FCS.
    task send_frame;
        input integer length;
        input integer corrupt;
        integer       i;
        reg [31:0]    fcs;
        begin
            wait (!line_busy && gap_left == 0);
            for (i = 0; i < 7; i = i + 1)
                line[i] = 8'h55;
            line[7] = 8'hD5;
            fcs = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1) begin
                line[8 + i] = send_buffer[i];
                fcs = crc_byte(fcs, send_buffer[i]);
            end
            fcs = ~fcs ^ (corrupt != 0 ? 32'h00000001 : 32'h0);
            line[8 + length]     = fcs[7:0];
            line[8 + length + 1] = fcs[15:8];
            line[8 + length + 2] = fcs[23:16];
            line[8 + length + 3] = fcs[31:24];
            line_length   = length + 12;
            line_position = 0;
            line_busy     = 1'b1;
            wait (!line_busy && gap_left == 0);
            frames_sent = frames_sent + 1;
        end
    endtask

    real    quarter;
    real    origin;
    integer step;

    initial begin
        quarter       = 2000.0 / (1.0 + PPM * 1.0e-6);
        rxc           = 1'b0;
        rx_ctl        = 1'b0;
        rxd           = 4'h0;
        frames_sent   = 0;
        line_busy     = 1'b0;
        line_length   = 0;
        line_position = 0;
        gap_left      = 0;
        current       = 8'h00;
        current_valid = 1'b0;
        origin        = $realtime;
        step          = 0;
        forever begin
            step = step + 1;
            #(origin + step * quarter - $realtime);
            case (step % 4)
                0: begin
                    rxd    = current[3:0];
                    rx_ctl = current_valid;
                end
                1: rxc = 1'b1;
                2: begin
                    rxd    = current[7:4];
                    rx_ctl = current_valid;
                end
                default: begin
                    rxc = 1'b0;
                    if (line_busy) begin
                        current       = line[line_position];
                        current_valid = 1'b1;
                        line_position = line_position + 1;
                        if (line_position == line_length) begin
                            line_busy = 1'b0;
                            gap_left  = 12;
                        end
                    end else begin
                        current       = 8'h00;
                        current_valid = 1'b0;
                        if (gap_left > 0)
                            gap_left = gap_left - 1;
                    end
                end
            endcase
        end
    end

endmodule
