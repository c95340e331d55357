// ===========================================================================
// tb_eth.v
// Ethernet port, register protocol and flash testbench
// ===========================================================================

`timescale 1ps / 1ps

module tb_eth;

    localparam [47:0] HOST_MAC   = 48'h021122334455;
    localparam [31:0] HOST_IP    = 32'hC0A80101;
    localparam [15:0] HOST_PORT  = 16'hC000;
    localparam [47:0] BOARD_MAC  = 48'h02004D460001;
    localparam [31:0] BOARD_IP   = 32'hC0A80110;
    localparam [47:0] DEST_MAC   = 48'hFFFFFFFFFFFF;
    localparam [31:0] DEST_IP    = 32'hC0A801FF;
    localparam [15:0] DATA_PORT  = 16'h4D47;
    localparam [15:0] REG_PORT   = 16'h4D46;
    localparam [31:0] FLASH_ID   = 32'h00EF4016;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    // clk_txc lags clk_tx by 2 ns. clk_proc runs at 90 MHz and the PHY's
    // RXC 150 ppm fast of 125 MHz.
    reg clk_tx   = 1'b0;
    reg clk_txc  = 1'b0;
    reg clk_proc = 1'b0;

    always #4000 clk_tx = ~clk_tx;
    always @(clk_tx) clk_txc <= #2000 clk_tx;
    always #5556 clk_proc = ~clk_proc;

    // RXC reaches the capture registers through the clock tree, which the
    // primitive models do not delay, so the interface budget's mid-range
    // insertion of 3 ns is put on the PHY's clock here.
    wire phy_rxc;
    wire clk_rx;
    assign #3000 clk_rx = phy_rxc;

    reg soft_hold      = 1'b0;
    reg rst_rx_async   = 1'b1;
    reg rst_tx_async   = 1'b1;
    reg rst_proc_async = 1'b1;
    wire rst_rx;
    wire rst_tx;
    wire rst_proc;

    mfx_reset_sync u_rst_rx   (.clk(clk_rx),   .rst_in(rst_rx_async),   .rst_out(rst_rx));
    mfx_reset_sync u_rst_tx   (.clk(clk_tx),   .rst_in(rst_tx_async),   .rst_out(rst_tx));
    mfx_reset_sync u_rst_proc (.clk(clk_proc), .rst_in(rst_proc_async | soft_hold), .rst_out(rst_proc));

    // =======================================================================
    // Device under test
    // =======================================================================
    wire [3:0]  rgmii_rxd;
    wire        rgmii_rx_ctl;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        rgmii_txc;

    wire [47:0] board_mac;
    wire [31:0] board_ip;
    wire [47:0] dest_mac;
    wire [31:0] dest_ip;
    wire [15:0] dest_port;
    wire [15:0] data_port;

    reg         dgram_valid  = 1'b0;
    reg  [10:0] dgram_length = 11'd0;
    wire [7:0]  dgram_data;
    wire        dgram_last;
    wire        dgram_ready;

    wire [15:0] reg_addr;
    wire        reg_wr;
    wire        reg_rd;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        reg_err;
    wire        reg_ack;

    wire        soft_reset_request;
    wire [11:0] events;

    eth_port u_eth (
        .clk_rx                   (clk_rx),
        .rst_rx                   (rst_rx),
        .rst_frame                (rst_rx),
        .clk_tx                   (clk_tx),
        .clk_txc                  (clk_txc),
        .rst_tx                   (rst_tx),
        .clk_proc                 (clk_proc),
        .rst_proc                 (rst_proc),
        .rgmii_rxd                (rgmii_rxd),
        .rgmii_rx_ctl             (rgmii_rx_ctl),
        .rgmii_txd                (rgmii_txd),
        .rgmii_tx_ctl             (rgmii_tx_ctl),
        .rgmii_txc                (rgmii_txc),
        .board_mac                (board_mac),
        .board_ip                 (board_ip),
        .dest_mac                 (dest_mac),
        .dest_ip                  (dest_ip),
        .dest_port                (dest_port),
        .data_port                (data_port),
        .datagram_status          (16'h0005),
        .time_high                (32'h12345678),
        .dgram_valid              (dgram_valid),
        .dgram_length             (dgram_length),
        .dgram_data               (dgram_data),
        .dgram_last               (dgram_last),
        .dgram_ready              (dgram_ready),
        .reg_addr                 (reg_addr),
        .reg_wr                   (reg_wr),
        .reg_rd                   (reg_rd),
        .reg_wdata                (reg_wdata),
        .reg_rdata                (reg_rdata),
        .reg_err                  (reg_err),
        .reg_ack                  (reg_ack),
        .soft_reset_request       (soft_reset_request),
        .count_rx_frames          (events[0]),
        .count_rx_fcs_errors      (events[1]),
        .count_rx_dropped         (events[2]),
        .count_rx_header_errors   (events[3]),
        .count_arp_requests       (events[4]),
        .count_requests_dropped   (events[5]),
        .count_requests_rejected  (events[6]),
        .count_requests_executed  (events[7]),
        .count_requests_replayed  (events[8]),
        .count_requests_stale     (events[11]),
        .count_tx_frames          (events[9]),
        .count_tx_datagram_errors (events[10])
    );

    wire [31:0] frames_received;
    wire [31:0] frames_sent;
    wire [31:0] frame_errors;

    rgmii_phy #(.PPM(150.0)) u_phy (
        .txc             (rgmii_txc),
        .tx_ctl          (rgmii_tx_ctl),
        .txd             (rgmii_txd),
        .judge           (1'b1),
        .rxc             (phy_rxc),
        .rx_ctl          (rgmii_rx_ctl),
        .rxd             (rgmii_rxd),
        .frames_received (frames_received),
        .frames_sent     (frames_sent),
        .frame_errors    (frame_errors)
    );

    wire [9:0]  flash_addr;
    wire        flash_wr;
    wire        flash_rd;
    wire [31:0] flash_wdata;
    wire [31:0] flash_rdata;
    wire        flash_ack;
    wire [31:0] writes;
    wire [31:0] control_writes;
    wire [31:0] overlaps;

    tb_reg_model u_regs (
        .clk            (clk_proc),
        .rst            (rst_proc),
        .reg_addr       (reg_addr),
        .reg_wr         (reg_wr),
        .reg_rd         (reg_rd),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_err        (reg_err),
        .reg_ack        (reg_ack),
        .board_mac      (board_mac),
        .board_ip       (board_ip),
        .dest_mac       (dest_mac),
        .dest_ip        (dest_ip),
        .dest_port      (dest_port),
        .data_port      (data_port),
        .flash_addr     (flash_addr),
        .flash_wr       (flash_wr),
        .flash_rd       (flash_rd),
        .flash_wdata    (flash_wdata),
        .flash_rdata    (flash_rdata),
        .flash_ack      (flash_ack),
        .writes         (writes),
        .control_writes (control_writes),
        .overlaps       (overlaps)
    );

    wire flash_cs_n;
    wire flash_mosi;
    wire flash_miso;

    flash_ctrl u_flash (
        .clk_proc   (clk_proc),
        .rst_proc   (rst_proc),
        .reg_addr   (flash_addr),
        .reg_wr     (flash_wr),
        .reg_rd     (flash_rd),
        .reg_wdata  (flash_wdata),
        .reg_rdata  (flash_rdata),
        .reg_ack    (flash_ack),
        .flash_cs_n (flash_cs_n),
        .flash_mosi (flash_mosi),
        .flash_miso (flash_miso)
    );

    spi_flash_model u_flash_part (
        .sck  (u_flash.u_usrmclk.CCLK),
        .cs_n (flash_cs_n),
        .mosi (flash_mosi),
        .miso (flash_miso)
    );

    // =======================================================================
    // Reset block stand-in
    // =======================================================================
    // A soft-reset request holds clk_proc in reset for 64 cycles, as the
    // clock and reset block does.
    integer  soft_resets = 0;
    realtime soft_reset_time = 0.0;

    always @(posedge clk_tx) begin
        if (soft_reset_request) begin
            soft_resets     = soft_resets + 1;
            soft_reset_time = $realtime;
            soft_hold      <= 1'b1;
            repeat (64) @(posedge clk_proc);
            soft_hold <= 1'b0;
        end
    end

    // =======================================================================
    // Event counters
    // =======================================================================
    integer event_count [0:11];
    integer e;

    initial begin
        for (e = 0; e <= 11; e = e + 1)
            event_count[e] = 0;
    end

    always @(posedge clk_proc) begin
        for (e = 0; e <= 11; e = e + 1)
            if (events[e])
                event_count[e] = event_count[e] + 1;
    end

    // =======================================================================
    // Checks
    // =======================================================================
    reg [31:0] expected_board_ip = BOARD_IP;
    integer failures = 0;
    integer checks   = 0;

    task check;
        input       condition;
        input [8*72-1:0] message;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("%0t ps  FAIL  %0s", $time, message);
            end
        end
    endtask

    // =======================================================================
    // Unknown values on control outputs
    // =======================================================================
    // Only Icarus carries unknown values, so this check acts in its run.
    integer unknowns = 0;

    always @(posedge clk_tx) begin
        if (!rst_tx && ^{dgram_ready, soft_reset_request, rgmii_tx_ctl, rgmii_txd} === 1'bx)
            unknowns = unknowns + 1;
    end

    always @(posedge clk_proc) begin
        if (!rst_proc && ^{reg_wr, reg_rd, events, flash_cs_n, flash_mosi, flash_ack} === 1'bx)
            unknowns = unknowns + 1;
    end

    // =======================================================================
    // Data datagram source, clk_tx
    // =======================================================================
    // Byte i of a datagram is (7 i + seed) mod 256. A non-negative
    // last_at puts dgram_last on that byte instead of the final one.
    integer   data_index   = 0;
    integer   data_last_at = -1;
    reg [7:0] data_seed    = 8'h00;
    integer   offers_made  = 0;
    integer   offers_taken = 0;
    integer   offer_length;
    integer   offer_last_at;
    reg [7:0] offer_seed;

    assign dgram_data = data_index[7:0] * 8'd7 + data_seed;
    assign dgram_last = data_last_at >= 0 ? data_index == data_last_at
                                          : data_index == dgram_length - 1;

    always @(posedge clk_tx) begin
        if (!dgram_valid && offers_taken != offers_made) begin
            offers_taken <= offers_made;
            data_index   <= 0;
            data_last_at <= offer_last_at;
            data_seed    <= offer_seed;
            dgram_length <= offer_length[10:0];
            dgram_valid  <= 1'b1;
        end else if (dgram_valid && dgram_ready) begin
            data_index <= data_index + 1;
            if (dgram_last)
                dgram_valid <= 1'b0;
        end
    end

    task offer_datagram;
        input integer length;
        input integer last_at;
        input [7:0]   seed;
        begin
            wait (!dgram_valid && offers_taken == offers_made);
            offer_length  = length;
            offer_last_at = last_at;
            offer_seed    = seed;
            offers_made   = offers_made + 1;
            wait (dgram_valid);
        end
    endtask

    // =======================================================================
    // Frame building for the PHY
    // =======================================================================
    reg [7:0] build [0:2047];

    task put16;
        input integer   index;
        input [15:0]    value;
        begin
            build[index]     = value[15:8];
            build[index + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer   index;
        input [31:0]    value;
        begin
            put16(index, value[31:16]);
            put16(index + 2, value[15:0]);
        end
    endtask

    task put_mac;
        input integer   index;
        input [47:0]    value;
        begin
            put16(index, value[47:32]);
            put32(index + 2, value[31:0]);
        end
    endtask

    // Ethernet, IPv4 and UDP headers for a payload already in build[42...]
    task build_udp;
        input [47:0]  to_mac;
        input [31:0]  to_ip;
        input [15:0]  to_port;
        input integer payload;
        integer       i;
        reg [19:0]    sum;
        begin
            put_mac(0, to_mac);
            put_mac(6, HOST_MAC);
            put16(12, 16'h0800);
            build[14] = 8'h45;
            build[15] = 8'h00;
            put16(16, 28 + payload);
            put16(18, 16'h1234);
            put16(20, 16'h4000);
            build[22] = 8'd64;
            build[23] = 8'd17;
            put16(24, 16'h0000);
            put32(26, HOST_IP);
            put32(30, to_ip);
            sum = 0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {build[i], build[i + 1]};
            sum = sum[15:0] + sum[19:16];
            sum = sum[15:0] + sum[19:16];
            put16(24, ~sum[15:0]);
            put16(34, HOST_PORT);
            put16(36, to_port);
            put16(38, 8 + payload);
            put16(40, 16'h0000);
        end
    endtask

    // The frame is sent by one process, so the PHY's tasks are not copied
    // into every caller when Verilator inlines the sequence.
    reg     send_request = 1'b0;
    integer send_length;
    integer send_corrupt;

    always begin : sender
        integer i;
        integer padded;
        wait (send_request);
        padded = send_length < 60 ? 60 : send_length;
        for (i = 0; i < padded; i = i + 1)
            u_phy.load_byte(i, i < send_length ? build[i] : 8'h00);
        u_phy.send_frame(padded, send_corrupt);
        send_request = 1'b0;
    end

    task send_build;
        input integer length;
        input integer corrupt;
        begin
            send_length  = length;
            send_corrupt = corrupt;
            send_request = 1'b1;
            wait (!send_request);
        end
    endtask

    // =======================================================================
    // Register requests
    // =======================================================================
    reg [7:0]  op_code [0:199];
    reg [23:0] op_addr [0:199];
    reg [31:0] op_data [0:199];
    integer    request_length;

    task set_op;
        input integer index;
        input [7:0]   code;
        input [23:0]  address;
        input [31:0]  data;
        begin
            op_code[index] = code;
            op_addr[index] = address;
            op_data[index] = data;
        end
    endtask

    task build_request;
        input [31:0]  sequence_number;
        input integer operations;
        integer       i;
        begin
            put16(42, 16'h4D46);
            build[44] = 8'h01;
            build[45] = 8'd16;
            put32(46, sequence_number);
            put16(50, operations);
            put16(52, 16'h0000);
            put32(54, 32'h00000000);
            for (i = 0; i < operations; i = i + 1) begin
                build[58 + 8*i] = op_code[i];
                build[59 + 8*i] = op_addr[i][23:16];
                put16(60 + 8*i, op_addr[i][15:0]);
                put32(62 + 8*i, op_data[i]);
            end
            build_udp(BOARD_MAC, BOARD_IP, REG_PORT, 16 + 8*operations);
            request_length = 42 + 16 + 8*operations;
        end
    endtask

    // =======================================================================
    // Received frames
    // =======================================================================
    integer frames_taken = 0;

    task wait_frame;
        input  integer timeout_ns;
        output integer number;
        integer        waited;
        begin
            waited = 0;
            while (frames_received <= frames_taken && waited < timeout_ns) begin
                #1000;
                waited = waited + 1;
            end
            if (frames_received > frames_taken) begin
                number       = frames_taken;
                frames_taken = frames_taken + 1;
            end else begin
                number = -1;
            end
        end
    endtask

    function [7:0] rx_byte;
        input integer number;
        input integer index;
        begin
            rx_byte = u_phy.frame_byte(number, index);
        end
    endfunction

    function [15:0] rx16;
        input integer number;
        input integer index;
        begin
            rx16 = {rx_byte(number, index), rx_byte(number, index + 1)};
        end
    endfunction

    function [31:0] rx32;
        input integer number;
        input integer index;
        begin
            rx32 = {rx16(number, index), rx16(number, index + 2)};
        end
    endfunction

    function [47:0] rx_mac;
        input integer number;
        input integer index;
        begin
            rx_mac = {rx16(number, index), rx32(number, index + 2)};
        end
    endfunction

    // Checks the frame's FCS, framing, gap and IPv4 and UDP headers
    task check_udp_frame;
        input integer number;
        input [47:0]  to_mac;
        input [31:0]  to_ip;
        input [15:0]  from_port;
        input [15:0]  to_port;
        input integer payload;
        integer       length;
        reg           fcs_ok;
        reg           framing;
        integer       gap;
        integer       i;
        reg [19:0]    sum;
        integer       expected;
        begin
            u_phy.frame_info(number, length, fcs_ok, framing, gap);
            expected = 42 + payload + 4 < 64 ? 64 : 42 + payload + 4;
            check(fcs_ok, "frame FCS");
            check(framing, "frame preamble and SFD");
            check(gap >= 12, "inter-frame gap of 12 bytes");
            check(length == expected, "frame length");
            check(rx_mac(number, 0) == to_mac, "destination MAC");
            check(rx_mac(number, 6) == BOARD_MAC, "source MAC");
            check(rx16(number, 12) == 16'h0800, "EtherType IPv4");
            check(rx_byte(number, 14) == 8'h45, "IPv4 version and IHL");
            check(rx16(number, 16) == 28 + payload, "IPv4 total length");
            check(rx16(number, 20) == 16'h4000, "IPv4 flags DF, no fragment");
            check(rx_byte(number, 23) == 8'd17, "IPv4 protocol UDP");
            check(rx32(number, 26) == expected_board_ip, "IPv4 source");
            check(rx32(number, 30) == to_ip, "IPv4 destination");
            sum = 0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + rx16(number, i);
            sum = sum[15:0] + sum[19:16];
            sum = sum[15:0] + sum[19:16];
            check(sum[15:0] == 16'hFFFF, "IPv4 header checksum");
            check(rx16(number, 34) == from_port, "UDP source port");
            check(rx16(number, 36) == to_port, "UDP destination port");
            check(rx16(number, 38) == 8 + payload, "UDP length");
            check(rx16(number, 40) == 16'h0000, "UDP checksum zero");
            for (i = 42 + payload; i < length - 4; i = i + 1)
                check(rx_byte(number, i) == 8'h00, "padding zero");
        end
    endtask

    reg [7:0]  reply_code [0:199];
    reg [23:0] reply_addr [0:199];
    reg [31:0] reply_data [0:199];

    // Sends the request in op_*, waits for its reply and parses it. One
    // process does the work for every caller, as for the sender above.
    reg        transact_request = 1'b0;
    reg [31:0] transact_sequence;
    integer    transact_operations;
    integer    transact_frame;

    always begin : transactor
        integer i;
        integer number;
        wait (transact_request);
        build_request(transact_sequence, transact_operations);
        send_build(request_length, 0);
        wait_frame(60000, number);
        check(number >= 0, "register reply arrives");
        if (number >= 0) begin
            check_udp_frame(number, HOST_MAC, HOST_IP, REG_PORT, HOST_PORT,
                            16 + 8*transact_operations);
            check(rx16(number, 42) == 16'h4D46, "reply magic");
            check(rx_byte(number, 44) == 8'h01, "reply version");
            check(rx_byte(number, 45) == 8'h02, "reply type 2");
            check(rx32(number, 46) == transact_sequence, "reply sequence number");
            check(rx16(number, 50) == transact_operations, "reply count");
            check(rx16(number, 52) == 16'h0005, "reply status");
            check(rx32(number, 54) == 32'h12345678, "reply time_hi");
            for (i = 0; i < transact_operations; i = i + 1) begin
                reply_code[i] = rx_byte(number, 58 + 8*i);
                reply_addr[i] = {rx_byte(number, 59 + 8*i), rx16(number, 60 + 8*i)};
                reply_data[i] = rx32(number, 62 + 8*i);
                check(reply_addr[i] == op_addr[i], "reply address echo");
                check(reply_code[i][6:0] == op_code[i][6:0], "reply opcode echo");
            end
        end
        transact_frame   = number;
        transact_request = 1'b0;
    end

    task transact;
        input  [31:0] sequence_number;
        input  integer operations;
        output integer number;
        begin
            transact_sequence   = sequence_number;
            transact_operations = operations;
            transact_request    = 1'b1;
            wait (!transact_request);
            number = transact_frame;
        end
    endtask

    // Byte-for-byte comparison of two replies' UDP payloads
    task same_payload;
        input integer first;
        input integer second;
        input integer payload;
        integer       i;
        reg           same;
        begin
            same = 1'b1;
            for (i = 42; i < 42 + payload; i = i + 1)
                if (rx_byte(first, i) != rx_byte(second, i))
                    same = 1'b0;
            check(same, "replayed reply equals the stored one");
        end
    endtask

    // =======================================================================
    // Frame size limits on every frame
    // =======================================================================
    integer watched = 0;
    integer largest_frame = 0;
    integer largest_datagram = 0;

    always @(frames_received) begin : size_watch
        integer length;
        reg     fcs_ok;
        reg     framing;
        integer gap;
        integer datagram;
        while (watched < frames_received) begin
            u_phy.frame_info(watched, length, fcs_ok, framing, gap);
            check(length <= 1518, "every frame at most 1,518 bytes");
            if (length > largest_frame)
                largest_frame = length;
            if (rx16(watched, 12) == 16'h0800) begin
                datagram = rx16(watched, 16);
                check(datagram <= 1500, "every IP datagram at most 1,500 bytes");
                check(datagram <= length - 18, "IP datagram inside its frame");
                if (datagram > largest_datagram)
                    largest_datagram = datagram;
            end
            watched = watched + 1;
        end
    end

    // =======================================================================
    // Flash tasks over the register protocol
    // =======================================================================
    reg [31:0] next_sequence = 32'd8;
    integer    reply_frame;

    task register_write;
        input [23:0] address;
        input [31:0] data;
        begin
            set_op(0, 8'd2, address, data);
            transact(next_sequence, 1, reply_frame);
            next_sequence = next_sequence + 1;
            check(reply_code[0] == 8'h02, "write without error");
        end
    endtask

    task register_read;
        input  [23:0] address;
        output [31:0] data;
        begin
            set_op(0, 8'd1, address, 32'd0);
            transact(next_sequence, 1, reply_frame);
            next_sequence = next_sequence + 1;
            check(reply_code[0] == 8'h01, "read without error");
            data = reply_data[0];
        end
    endtask

    // Runs a flash command and waits for the controller to go idle
    task flash_command;
        input [2:0] command;
        reg  [31:0] status;
        integer     tries;
        begin
            register_write(24'h003000, {29'd0, command});
            tries = 0;
            status = 32'd1;
            while (status[0] && tries < 50) begin
                register_read(24'h003008, status);
                tries = tries + 1;
            end
            check(!status[0], "flash command finishes");
        end
    endtask

    // Polls the part's write-in-progress bit through read status
    task flash_wait_ready;
        reg [31:0] status;
        integer    tries;
        begin
            tries = 0;
            status = 32'h100;
            while (status[8] && tries < 100) begin
                flash_command(3'd2);
                register_read(24'h003008, status);
                tries = tries + 1;
            end
            check(!status[8], "flash part becomes ready");
        end
    endtask

    // =======================================================================
    // Test sequence
    // =======================================================================
    integer    number;
    integer    first_reply;
    integer    second_reply;
    integer    writes_before;
    integer    i;
    integer    length;
    reg        fcs_ok;
    reg        framing;
    integer    gap;
    realtime   reply_end;
    reg [31:0] value;
    integer    executed_before;
    integer    replayed_before;
    integer    errors_before;
    integer    frames_before;
    integer    fcs_before;
    integer    dropped_before;
    integer    resets_before;
    integer    round;
    integer    cut_frames;

    initial begin
        #100000;
        rst_tx_async   = 1'b0;
        rst_rx_async   = 1'b0;
        rst_proc_async = 1'b0;
        #2000000;

        // -------------------------------------------------------------------
        // ARP
        // -------------------------------------------------------------------
        $display("%0t ps  ARP request and reply", $time);
        put_mac(0, 48'hFFFFFFFFFFFF);
        put_mac(6, HOST_MAC);
        put16(12, 16'h0806);
        put16(14, 16'h0001);
        put16(16, 16'h0800);
        build[18] = 8'd6;
        build[19] = 8'd4;
        put16(20, 16'h0001);
        put_mac(22, HOST_MAC);
        put32(28, HOST_IP);
        put_mac(32, 48'h0);
        put32(38, BOARD_IP);
        send_build(42, 0);
        wait_frame(20000, number);
        check(number >= 0, "ARP reply arrives");
        if (number >= 0) begin
            u_phy.frame_info(number, length, fcs_ok, framing, gap);
            check(fcs_ok && framing, "ARP reply FCS and framing");
            check(length == 64, "ARP reply padded to 64 bytes");
            check(rx_mac(number, 0) == HOST_MAC, "ARP reply to the requester");
            check(rx_mac(number, 6) == BOARD_MAC, "ARP reply from the board");
            check(rx16(number, 12) == 16'h0806, "ARP EtherType");
            check(rx32(number, 14) == 32'h00010800, "ARP hardware and protocol");
            check(rx32(number, 18) == 32'h06040002, "ARP sizes and reply opcode");
            check(rx_mac(number, 22) == BOARD_MAC, "ARP sender MAC");
            check(rx32(number, 28) == BOARD_IP, "ARP sender IP");
            check(rx_mac(number, 32) == HOST_MAC, "ARP target MAC");
            check(rx32(number, 38) == HOST_IP, "ARP target IP");
        end

        put32(38, BOARD_IP + 1);
        send_build(42, 0);
        wait_frame(10000, number);
        check(number < 0, "no ARP reply for another address");

        // -------------------------------------------------------------------
        // Register write and read
        // -------------------------------------------------------------------
        $display("%0t ps  register write and read", $time);
        set_op(0, 8'd2, 24'h000014, 32'h00001234);
        set_op(1, 8'd1, 24'h000014, 32'hFFFFFFFF);
        set_op(2, 8'd1, 24'h000000, 32'h0);
        set_op(3, 8'd1, 24'h000FF0, 32'h0);
        set_op(4, 8'd1, 24'h100000, 32'h0);
        set_op(5, 8'd2, 24'h000015, 32'h0);
        set_op(6, 8'd7, 24'h000000, 32'hCAFEF00D);
        transact(32'd1, 7, number);
        check(reply_code[0] == 8'h02 && reply_data[0] == 32'h1234, "write echoed");
        check(reply_code[1] == 8'h01 && reply_data[1] == 32'h1234, "read back written value");
        check(reply_code[2] == 8'h01 && reply_data[2] == 32'h4D464558, "read ID");
        check(reply_code[3] == 8'h81, "unmapped address flagged");
        check(reply_code[4] == 8'h81 && reply_data[4] == 32'h0, "address above the bus flagged");
        check(reply_code[5] == 8'h82, "unaligned address flagged");
        check(reply_code[6] == 8'h87 && reply_data[6] == 32'hCAFEF00D, "unknown opcode flagged");
        check(u_regs.release_delay == 16'h1234, "register holds the written value");

        // -------------------------------------------------------------------
        // Lost reply, repeated request
        // -------------------------------------------------------------------
        $display("%0t ps  lost reply and repeated request", $time);
        set_op(0, 8'd2, 24'h000014, 32'h00005678);
        set_op(1, 8'd1, 24'h000014, 32'h0);
        transact(32'd2, 2, first_reply);
        writes_before   = writes;
        executed_before = event_count[7];
        replayed_before = event_count[8];
        set_op(0, 8'd2, 24'h000014, 32'h00009999);
        transact(32'd2, 2, second_reply);
        same_payload(first_reply, second_reply, 32);
        check(writes == writes_before, "repeated request not executed again");
        check(u_regs.release_delay == 16'h5678, "register keeps the first write");
        #2000000;
        check(event_count[8] == replayed_before + 1, "replay counted");
        check(event_count[7] == executed_before, "replay not counted as executed");

        set_op(0, 8'd2, 24'h000014, 32'h00009999);
        set_op(1, 8'd1, 24'h000014, 32'h0);
        transact(32'd3, 2, number);
        check(writes == writes_before + 1, "next sequence number executed");
        check(reply_data[1] == 32'h9999, "next request reads its own write");

        // -------------------------------------------------------------------
        // Soft reset, repeated (DR-05)
        // -------------------------------------------------------------------
        $display("%0t ps  repeated soft-reset request", $time);
        set_op(0, 8'd2, 24'h000008, 32'h00000005);
        transact(32'd4, 1, first_reply);
        #1000000;
        check(soft_resets == 1, "one soft reset after the reply");
        u_phy.frame_end_time(first_reply, reply_end);
        check(soft_reset_time >= reply_end - 8000.0, "soft reset only after the reply has left");
        check(soft_reset_time < reply_end + 1000000.0, "soft reset follows the reply promptly");
        check(u_regs.run == 1'b0, "clk_proc registers were reset");
        writes_before = writes;
        transact(32'd4, 1, second_reply);
        same_payload(first_reply, second_reply, 24);
        #1000000;
        check(soft_resets == 1, "repeated soft-reset request does not reset again");
        check(writes == writes_before, "repeated soft-reset request not executed");

        set_op(0, 8'd1, 24'h000014, 32'h0);
        transact(32'd5, 1, number);
        check(reply_data[0] == 32'd5376, "register at its reset value after soft reset");

        // -------------------------------------------------------------------
        // Bad FCS
        // -------------------------------------------------------------------
        $display("%0t ps  bad FCS", $time);
        errors_before = event_count[1];
        writes_before = writes;
        set_op(0, 8'd2, 24'h000014, 32'h00000077);
        build_request(32'd6, 1);
        send_build(request_length, 1);
        wait_frame(20000, number);
        check(number < 0, "no reply to a frame with a bad FCS");
        check(event_count[1] == errors_before + 1, "FCS error counted");
        check(writes == writes_before, "bad frame not executed");
        transact(32'd6, 1, number);
        check(writes == writes_before + 1, "same request with a good FCS executed");

        $display("%0t ps  bad IPv4 header checksum", $time);
        errors_before = event_count[3];
        writes_before = writes;
        set_op(0, 8'd2, 24'h000014, 32'h00000066);
        build_request(32'd7, 1);
        build[24] = build[24] ^ 8'h01;
        send_build(request_length, 0);
        wait_frame(20000, number);
        check(number < 0, "no reply to a bad IPv4 header checksum");
        check(writes == writes_before, "bad IPv4 header not executed");
        check(event_count[3] == errors_before + 1, "bad IPv4 header counted");

        // Counters 263 to 266 are events 0 to 3: frames received, bad FCS,
        // received and dropped, bad IPv4 or UDP header.
        $display("%0t ps  request to another unicast MAC address", $time);
        #1000000;
        frames_before  = event_count[0];
        fcs_before     = event_count[1];
        dropped_before = event_count[2];
        errors_before  = event_count[3];
        writes_before  = writes;
        set_op(0, 8'd2, 24'h000014, 32'h00000055);
        build_request(32'd7, 1);
        put_mac(0, 48'h02004D460002);
        send_build(request_length, 0);
        wait_frame(20000, number);
        #1000000;
        $display("counters 263-266 moved by %0d %0d %0d %0d", event_count[0] - frames_before,
                 event_count[1] - fcs_before, event_count[2] - dropped_before, event_count[3] - errors_before);
        check(number < 0, "no reply to another MAC address");
        check(writes == writes_before, "request to another MAC address not executed");
        check(event_count[1] == fcs_before, "frame to another MAC address not counted as a bad FCS");
        check(event_count[2] == dropped_before + 1, "frame to another MAC address counted as dropped");
        check(event_count[3] == errors_before, "frame to another MAC address not counted as a bad header");

        $display("%0t ps  request to another UDP port", $time);
        frames_before  = event_count[0];
        fcs_before     = event_count[1];
        dropped_before = event_count[2];
        errors_before  = event_count[3];
        build_request(32'd7, 1);
        put16(36, DATA_PORT);
        send_build(request_length, 0);
        wait_frame(20000, number);
        #1000000;
        $display("counters 263-266 moved by %0d %0d %0d %0d", event_count[0] - frames_before,
                 event_count[1] - fcs_before, event_count[2] - dropped_before, event_count[3] - errors_before);
        check(number < 0, "no reply to another UDP port");
        check(writes == writes_before, "request to another UDP port not executed");
        check(event_count[0] == frames_before + 1, "frame to another UDP port counted as received");
        check(event_count[1] == fcs_before, "frame to another UDP port not counted as a bad FCS");
        check(event_count[2] == dropped_before, "frame to another UDP port not counted as dropped by the MAC");
        check(event_count[3] == errors_before + 1, "frame to another UDP port counted as a bad UDP header");

        // -------------------------------------------------------------------
        // Full data datagram (DR-14)
        // -------------------------------------------------------------------
        $display("%0t ps  data datagram of 72 records", $time);
        offer_datagram(16 + 72*20, -1, 8'h3C);
        wait_frame(40000, number);
        check(number >= 0, "data frame arrives");
        if (number >= 0) begin
            check_udp_frame(number, DEST_MAC, DEST_IP, DATA_PORT, DATA_PORT, 1456);
            u_phy.frame_info(number, length, fcs_ok, framing, gap);
            check(length == 1502, "full data frame is 1,502 bytes");
            check(rx16(number, 16) == 1484, "full data IP datagram is 1,484 bytes");
            for (i = 0; i < 1456; i = i + 1)
                check(rx_byte(number, 42 + i) == ((i * 7 + 8'h3C) & 8'hFF), "data payload byte");
        end

        $display("%0t ps  short datagram, padding", $time);
        offer_datagram(5, -1, 8'h11);
        wait_frame(20000, number);
        check(number >= 0, "short data frame arrives");
        if (number >= 0)
            check_udp_frame(number, DEST_MAC, DEST_IP, DATA_PORT, DATA_PORT, 5);

        $display("%0t ps  datagram ending early", $time);
        errors_before = event_count[10];
        offer_datagram(100, 49, 8'h22);
        wait_frame(20000, number);
        check(number >= 0, "broken data frame still ends");
        if (number >= 0) begin
            u_phy.frame_info(number, length, fcs_ok, framing, gap);
            check(!fcs_ok, "broken datagram sent with a bad FCS");
            check(length == 146, "broken datagram keeps its stated length");
        end
        #1000000;
        check(event_count[10] == errors_before + 1, "broken datagram counted");
        check(!dgram_valid, "broken datagram consumed");

        $display("%0t ps  datagram over the 1,472-byte payload limit", $time);
        errors_before = event_count[10];
        offer_datagram(1473, -1, 8'h33);
        wait_frame(20000, number);
        check(number < 0, "oversized datagram not sent");
        check(!dgram_valid, "oversized datagram consumed");
        #1000000;
        check(event_count[10] == errors_before + 1, "oversized datagram counted");

        // A reply and a datagram both waiting: the reply goes first
        $display("%0t ps  reply ahead of a waiting datagram", $time);
        offer_datagram(1456, -1, 8'h44);
        set_op(0, 8'd1, 24'h000000, 32'h0);
        build_request(32'd7, 1);
        send_build(request_length, 0);
        wait (!dgram_valid);
        offer_datagram(200, -1, 8'h55);
        wait_frame(40000, number);
        check(number >= 0 && rx16(number, 38) == 1464, "long datagram first");
        wait_frame(40000, number);
        check(number >= 0 && rx16(number, 34) == REG_PORT, "reply wins over a waiting datagram");
        wait_frame(40000, number);
        check(number >= 0 && rx16(number, 38) == 208, "datagram follows the reply");

        // -------------------------------------------------------------------
        // Flash
        // -------------------------------------------------------------------
        $display("%0t ps  flash identification", $time);
        flash_command(3'd1);
        register_read(24'h00300C, value);
        check(value == FLASH_ID, "JEDEC ID read");

        $display("%0t ps  flash erase refused below 2 MB", $time);
        register_write(24'h003004, 24'h1F0000);
        flash_command(3'd3);
        flash_command(3'd4);
        register_read(24'h003008, value);
        check(value[1], "erase below 0x200000 refused and flagged");
        check(u_flash_part.erases == 0, "no erase reached the part");
        check(u_flash_part.last_opcode == 8'h06, "no erase command on the wires");

        register_write(24'h003004, 24'h000000);
        flash_command(3'd5);
        register_read(24'h003008, value);
        check(value[1], "program at 0 refused");
        register_write(24'h003004, 24'h400000);
        flash_command(3'd4);
        register_read(24'h003008, value);
        check(value[1], "erase at 0x400000, an alias of 0, refused");

        $display("%0t ps  flash erase, program and read in the production half", $time);
        register_write(24'h003004, 24'h200000);
        flash_command(3'd3);
        flash_command(3'd4);
        register_read(24'h003008, value);
        check(!value[1], "erase at 0x200000 accepted");
        check(u_flash_part.erases == 1, "erase reached the part");
        check(u_flash_part.last_address == 24'h200000, "erase address");
        flash_wait_ready;

        for (i = 0; i < 64; i = i + 1)
            set_op(i, 8'd2, 24'h003100 + 4*i, 32'hA5000000 + i * 32'h00010203);
        transact(next_sequence, 64, number);
        next_sequence = next_sequence + 1;
        register_write(24'h003004, 24'h200100);
        flash_command(3'd3);
        flash_command(3'd5);
        flash_wait_ready;
        check(u_flash_part.programs == 1, "page program reached the part");
        check(u_flash_part.memory[24'h200100] == 8'hA5, "first programmed byte");

        for (i = 0; i < 64; i = i + 1)
            set_op(i, 8'd2, 24'h003100 + 4*i, 32'h0);
        transact(next_sequence, 64, number);
        next_sequence = next_sequence + 1;
        flash_command(3'd6);
        for (i = 0; i < 64; i = i + 1)
            set_op(i, 8'd1, 24'h003100 + 4*i, 32'h0);
        transact(next_sequence, 64, number);
        next_sequence = next_sequence + 1;
        for (i = 0; i < 64; i = i + 1)
            check(reply_data[i] == 32'hA5000000 + i * 32'h00010203, "page read back");
        check(u_flash_part.fallback_writes == 0, "fallback image never written");

        // -------------------------------------------------------------------
        // Resets of one domain
        // -------------------------------------------------------------------
        // rp_proc_reset_in_request: abandoned, the repeat is executed
        $display("%0t ps  clk_proc reset during a request", $time);
        for (i = 0; i < 40; i = i + 1)
            set_op(i, 8'd1, 24'h000014, 32'h0);
        executed_before = event_count[7];
        build_request(next_sequence, 40);
        fork
            send_build(request_length, 0);
            begin
                wait (reg_rd);
                repeat (20) @(posedge clk_proc);
                rst_proc_async = 1'b1;
                repeat (32) @(posedge clk_proc);
                rst_proc_async = 1'b0;
            end
        join
        wait_frame(60000, number);
        check(number < 0, "request cut by a clk_proc reset is not answered");
        check(event_count[7] == executed_before, "nothing stored for the cut request");
        replayed_before = event_count[8];
        transact(next_sequence, 40, number);
        check(event_count[8] == replayed_before, "repeat of the cut request executed");
        check(reply_data[39] == 32'd5376, "repeat reads the reset register");
        next_sequence = next_sequence + 1;

        // rp_ethernet_reset_in_request: the late reply is stored, not sent
        $display("%0t ps  clk_tx reset while a request executes", $time);
        for (round = 0; round < 2; round = round + 1) begin
            for (i = 0; i < 40; i = i + 1)
                set_op(i, 8'd2, 24'h000014, 32'h100 + i + 64 * round);
            writes_before   = writes;
            replayed_before = event_count[8];
            build_request(next_sequence, 40);
            fork
                send_build(request_length, 0);
                begin
                    wait (reg_wr);
                    repeat (20) @(posedge clk_proc);
                    rst_tx_async = 1'b1;
                    if (round == 1)
                        rst_rx_async = 1'b1;
                    repeat (32) @(posedge clk_tx);
                    rst_tx_async = 1'b0;
                    rst_rx_async = 1'b0;
                end
            join
            // The repeat arrives while clk_proc still runs the cut request
            transact(next_sequence, 40, number);
            check(writes == writes_before + 40, "repeat answered without execution");
            #2000000;
            check(event_count[8] == replayed_before + 1, "repeat answered from the store");
            check(reply_data[39] == 32'h100 + 39 + 64 * round, "stored reply of the cut request");
            wait_frame(20000, number);
            check(number < 0, "no other reply for the cut request");
            next_sequence = next_sequence + 1;
        end

        // rp_soft_reset_repeated: the copy waits in the receive queue
        $display("%0t ps  soft-reset request sent twice back to back", $time);
        resets_before = soft_resets;
        writes_before = writes;
        set_op(0, 8'd2, 24'h000008, 32'h00000004);
        build_request(next_sequence, 1);
        send_build(request_length, 0);
        send_build(request_length, 0);
        wait_frame(60000, first_reply);
        wait_frame(60000, second_reply);
        check(first_reply >= 0 && second_reply >= 0, "both copies answered");
        if (second_reply >= 0)
            same_payload(first_reply, second_reply, 24);
        #2000000;
        check(soft_resets == resets_before + 1, "back-to-back copies reset once");
        check(writes == writes_before + 1, "back-to-back copies executed once");
        next_sequence = next_sequence + 1;

        // rp_ethernet_reset_before_reset_reply: the mark waits for the replay
        $display("%0t ps  clk_tx reset before a soft-reset reply leaves", $time);
        resets_before = soft_resets;
        cut_frames    = frame_errors;
        set_op(0, 8'd2, 24'h000008, 32'h00000004);
        build_request(next_sequence, 1);
        fork
            send_build(request_length, 0);
            begin
                wait (u_eth.u_core.reply_valid);
                rst_tx_async = 1'b1;
                repeat (32) @(posedge clk_tx);
                rst_tx_async = 1'b0;
            end
        join
        #2000000;
        frames_taken = frames_received;
        cut_frames   = frame_errors - cut_frames;
        check(soft_resets == resets_before, "no soft reset before the repeat");
        transact(next_sequence, 1, first_reply);
        #2000000;
        check(soft_resets == resets_before + 1, "soft reset once, after the replayed reply");
        transact(next_sequence, 1, second_reply);
        same_payload(first_reply, second_reply, 24);
        #2000000;
        check(soft_resets == resets_before + 1, "further repeat resets nothing");
        next_sequence = next_sequence + 1;

        $display("%0t ps  clk_rx and clk_tx resets between requests", $time);
        rst_rx_async = 1'b1;
        #50000;
        rst_rx_async = 1'b0;
        #500000;
        set_op(0, 8'd1, 24'h000000, 32'h0);
        transact(next_sequence, 1, number);
        next_sequence = next_sequence + 1;
        check(reply_data[0] == 32'h4D464558, "request after a clk_rx reset");

        rst_tx_async = 1'b1;
        #50000;
        rst_tx_async = 1'b0;
        #500000;
        set_op(0, 8'd1, 24'h000000, 32'h0);
        transact(next_sequence, 1, number);
        next_sequence = next_sequence + 1;
        check(reply_data[0] == 32'h4D464558, "request after a clk_tx reset");

        // -------------------------------------------------------------------
        // Late copy of an older request
        // -------------------------------------------------------------------
        $display("%0t ps  late copy of an older request, and the newer-number window", $time);
        set_op(0, 8'd2, 24'h000014, 32'h00000AAA);
        transact(next_sequence, 1, number);
        next_sequence = next_sequence + 1;
        set_op(0, 8'd2, 24'h000014, 32'h00000BBB);
        transact(next_sequence, 1, number);
        next_sequence = next_sequence + 1;
        writes_before = writes;
        errors_before = event_count[11];
        set_op(0, 8'd2, 24'h000014, 32'h00000AAA);
        build_request(next_sequence - 2, 1);
        send_build(request_length, 0);
        wait_frame(20000, number);
        check(number < 0, "late copy of an older request not answered");
        check(writes == writes_before, "late copy of an older request not executed");
        check(u_regs.release_delay == 16'h0BBB, "register keeps the newer write");
        build_request(next_sequence - 32'h7FFFFFFF, 1);
        send_build(request_length, 0);
        wait_frame(20000, number);
        check(number < 0, "request 2^31 - 1 behind not answered");
        check(writes == writes_before, "request 2^31 - 1 behind not executed");
        check(event_count[11] == errors_before + 2, "both counted as stale");
        set_op(0, 8'd1, 24'h000014, 32'h0);
        next_sequence = next_sequence + 32'h7FFFFFFE;
        transact(next_sequence, 1, number);
        next_sequence = next_sequence + 1;
        check(reply_data[0] == 32'h0BBB, "request 2^31 - 1 ahead executed");

        // rp_delayed_duplicate_soft_reset
        resets_before = soft_resets;
        errors_before = event_count[11];
        set_op(0, 8'd2, 24'h000008, 32'h00000004);
        transact(next_sequence, 1, number);
        next_sequence = next_sequence + 1;
        #2000000;
        set_op(0, 8'd1, 24'h000000, 32'h0);
        transact(next_sequence, 1, number);
        next_sequence = next_sequence + 1;
        set_op(0, 8'd2, 24'h000008, 32'h00000004);
        build_request(next_sequence - 2, 1);
        send_build(request_length, 0);
        wait_frame(20000, number);
        #2000000;
        check(number < 0, "late soft-reset copy not answered");
        check(soft_resets == resets_before + 1, "late soft-reset copy resets nothing");
        check(event_count[11] == errors_before + 1, "late soft-reset copy counted as stale");

        // -------------------------------------------------------------------
        // Configuration change
        // -------------------------------------------------------------------
        $display("%0t ps  board IP change", $time);
        register_write(24'h000108, 32'hC0A80120);
        #1000000;
        set_op(0, 8'd1, 24'h000000, 32'h0);
        build_request(next_sequence, 1);
        send_build(request_length, 0);
        wait_frame(20000, number);
        check(number < 0, "old board IP no longer answered");
        build_udp(BOARD_MAC, 32'hC0A80120, REG_PORT, 24);
        expected_board_ip = 32'hC0A80120;
        send_build(request_length, 0);
        wait_frame(20000, number);
        check(number >= 0, "new board IP answered");
        if (number >= 0)
            check(rx32(number, 26) == 32'hC0A80120, "reply from the new board IP");

        // -------------------------------------------------------------------
        // Summary
        // -------------------------------------------------------------------
        #1000000;
        check(overlaps == 0, "one register access at a time");
        check(unknowns == 0, "no unknown control output after reset");
        check(frame_errors == 1 + cut_frames, "only the broken and the cut frames were bad");
        $display("largest frame %0d bytes, largest IP datagram %0d bytes", largest_frame,
                 largest_datagram);
        $display("events: rx_frames %0d fcs %0d dropped %0d header %0d arp %0d busy %0d",
                 event_count[0], event_count[1], event_count[2], event_count[3],
                 event_count[4], event_count[5]);
        $display("events: rejected %0d executed %0d replayed %0d tx_frames %0d dgram_err %0d stale %0d",
                 event_count[6], event_count[7], event_count[8], event_count[9],
                 event_count[10], event_count[11]);
        if (failures == 0) begin
            $display("tb_eth: PASS, %0d checks", checks);
            $finish;
        end else begin
            $fatal(1, "tb_eth: FAIL, %0d of %0d checks failed", failures, checks);
        end
    end

    // A hung sequence fails instead of running on
    initial begin
        #(64'd50_000_000_000);
        $fatal(1, "tb_eth: time limit reached");
    end

endmodule
