// ===========================================================================
// reg_file.v
// Configuration, status and counter registers
// ===========================================================================

module reg_file #(
    parameter         NUM_COUNTERS = 320,
    parameter [319:0] LIVE         = {320{1'b1}}
) (
    input  wire        clk,
    input  wire        rst,

    // register bus, word addresses
    input  wire [15:0] reg_addr,
    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_err,
    output reg         reg_ack,

    // configuration
    output reg         run,
    output reg         t0_soft,
    output reg         mode_triggered,
    output reg  [15:0] release_delay,
    output reg  [15:0] join_time,
    output reg  [15:0] window_pre,
    output reg  [15:0] window_width,
    output reg  [23:0] trigger_retain,
    output reg  [15:0] flush_time,
    output reg  [15:0] relock_burst,
    output reg  [15:0] ref_stable_us,
    output reg  [11:0] busy_order_high,
    output reg  [11:0] busy_order_low,
    output reg  [15:0] busy_out_high,
    output reg  [15:0] busy_out_low,
    output reg  [159:0] thresholds,
    output reg  [47:0] board_mac,
    output reg  [31:0] board_ip,
    output reg  [47:0] dest_mac,
    output reg  [31:0] dest_ip,
    output reg  [15:0] dest_port,
    output reg  [15:0] data_port,
    output reg  [2:0]  domain_reset,

    // PHY management
    output reg         phy_mdc,
    output reg         phy_mdio_out,
    output reg         phy_mdio_oe,
    input  wire        phy_mdio_in,
    output reg         phy_reset_n,

    // status
    input  wire [31:0] status,
    input  wire [47:0] time_now,

    // coefficient access
    output reg  [18:0] coef_addr,
    output reg  [71:0] coef_wdata,
    output reg         coef_write,
    output reg         coef_read,
    input  wire [71:0] coef_rdata,
    input  wire        coef_done,
    input  wire        coef_blocked,

    // flash block
    output wire [9:0]  flash_addr,
    output wire        flash_wr,
    output wire        flash_rd,
    output wire [31:0] flash_wdata,
    input  wire [31:0] flash_rdata,
    input  wire        flash_ack,

    // counter events
    input  wire [NUM_COUNTERS-1:0] count_pulse
);

    localparam ID      = 32'h4D464558;
    localparam VERSION = 32'h00010000;

    // -----------------------------------------------------------------------
    // Request stage
    // -----------------------------------------------------------------------
    // The bridge sits in another corner of the device, so its request is
    // taken into registers here before any decode. Only the read shadow's
    // slot is found on the way in, so that a read reaches the LUT RAM
    // straight from a register.
    reg [15:0] req_addr;
    reg        req_wr;
    reg        req_rd;
    reg [31:0] req_wdata;
    reg        req_held;
    reg [4:0]  req_slot;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            req_addr  <= 16'd0;
            req_wr    <= 1'b0;
            req_rd    <= 1'b0;
            req_wdata <= 32'd0;
            req_held  <= 1'b0;
            req_slot  <= 5'd0;
        end else begin
            req_addr  <= reg_addr;
            req_wr    <= reg_wr;
            req_rd    <= reg_rd;
            req_wdata <= reg_wdata;
            req_held  <= shadow_held(reg_addr[9:0]);
            req_slot  <= shadow_slot(reg_addr[6], reg_addr[4:0]);
        end
    end

    // -----------------------------------------------------------------------
    // Block decode
    // -----------------------------------------------------------------------
    // Byte address bits 13:12 select the block: configuration, counters,
    // coefficients and flash. Anything above 16 KB is unmapped.
    wire [1:0] block    = req_addr[11:10];
    wire       in_range = req_addr[15:12] == 4'd0;
    wire [9:0] offset   = req_addr[9:0];

    wire config_access  = in_range && block == 2'd0;
    wire counter_access = in_range && block == 2'd1;
    wire coef_access    = in_range && block == 2'd2;
    wire flash_access   = in_range && block == 2'd3;
    wire coef_mapped    = offset < 10'd6;

    assign flash_addr  = offset;
    assign flash_wr    = req_wr && flash_access;
    assign flash_rd    = req_rd && flash_access;
    assign flash_wdata = req_wdata;

    // -----------------------------------------------------------------------
    // Configuration registers
    // -----------------------------------------------------------------------
    localparam [15:0] RESET_RELEASE_DELAY   = 16'd5440;
    localparam [15:0] RESET_JOIN_TIME       = 16'd128;
    localparam [15:0] RESET_WINDOW_PRE      = 16'd320;
    localparam [15:0] RESET_WINDOW_WIDTH    = 16'd640;
    localparam [23:0] RESET_TRIGGER_RETAIN  = 24'd16384;
    localparam [15:0] RESET_FLUSH_TIME      = 16'd1250;
    localparam [15:0] RESET_RELOCK_BURST    = 16'd1024;
    localparam [15:0] RESET_REF_STABLE      = 16'd10000;
    localparam [11:0] RESET_BUSY_ORDER_HIGH = 12'd1280;
    localparam [11:0] RESET_BUSY_ORDER_LOW  = 12'd1152;
    localparam [15:0] RESET_BUSY_OUT_HIGH   = 16'd24576;
    localparam [15:0] RESET_BUSY_OUT_LOW    = 16'd16384;
    localparam [19:0] RESET_THRESHOLD       = 20'd512;
    localparam [47:0] RESET_BOARD_MAC       = 48'h02004D460001;
    localparam [31:0] RESET_BOARD_IP        = 32'hC0A80110;
    localparam [47:0] RESET_DEST_MAC        = 48'hFFFFFFFFFFFF;
    localparam [31:0] RESET_DEST_IP         = 32'hC0A801FF;
    localparam [15:0] RESET_DEST_PORT       = 16'h4D47;
    localparam [15:0] RESET_DATA_PORT       = 16'h4D47;

    reg        counter_saturated;
    reg [31:0] config_rdata;
    reg        config_mapped;
    integer    c;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            run             <= 1'b0;
            t0_soft         <= 1'b0;
            mode_triggered  <= 1'b0;
            release_delay   <= RESET_RELEASE_DELAY;
            join_time       <= RESET_JOIN_TIME;
            window_pre      <= RESET_WINDOW_PRE;
            window_width    <= RESET_WINDOW_WIDTH;
            trigger_retain  <= RESET_TRIGGER_RETAIN;
            flush_time      <= RESET_FLUSH_TIME;
            relock_burst    <= RESET_RELOCK_BURST;
            ref_stable_us   <= RESET_REF_STABLE;
            busy_order_high <= RESET_BUSY_ORDER_HIGH;
            busy_order_low  <= RESET_BUSY_ORDER_LOW;
            busy_out_high   <= RESET_BUSY_OUT_HIGH;
            busy_out_low    <= RESET_BUSY_OUT_LOW;
            for (c = 0; c < 8; c = c + 1)
                thresholds[c*20 +: 20] <= RESET_THRESHOLD;
            board_mac       <= RESET_BOARD_MAC;
            board_ip        <= RESET_BOARD_IP;
            dest_mac        <= RESET_DEST_MAC;
            dest_ip         <= RESET_DEST_IP;
            dest_port       <= RESET_DEST_PORT;
            data_port       <= RESET_DATA_PORT;
            domain_reset    <= 3'b000;
            phy_mdc         <= 1'b0;
            phy_mdio_out    <= 1'b0;
            phy_mdio_oe     <= 1'b0;
            phy_reset_n     <= 1'b1;
        end else begin
            t0_soft      <= 1'b0;
            domain_reset <= 3'b000;
            if (req_wr && config_access) begin
                case (offset)
                    10'h002: begin
                        run     <= req_wdata[0];
                        t0_soft <= req_wdata[1];
                    end
                    10'h004: mode_triggered  <= req_wdata[0];
                    10'h005: release_delay   <= req_wdata[15:0];
                    10'h006: join_time       <= req_wdata[15:0];
                    10'h007: window_pre      <= req_wdata[15:0];
                    10'h008: window_width    <= req_wdata[15:0];
                    10'h009: trigger_retain  <= req_wdata[23:0];
                    10'h00A: flush_time      <= req_wdata[15:0];
                    10'h00B: relock_burst    <= req_wdata[15:0];
                    10'h00C: ref_stable_us   <= req_wdata[15:0];
                    10'h00D: busy_order_high <= req_wdata[11:0];
                    10'h00E: busy_order_low  <= req_wdata[11:0];
                    10'h00F: busy_out_high   <= req_wdata[15:0];
                    10'h010: busy_out_low    <= req_wdata[15:0];
                    10'h011: domain_reset    <= req_wdata[2:0];
                    10'h012: begin
                        phy_mdc      <= req_wdata[0];
                        phy_mdio_out <= req_wdata[1];
                        phy_mdio_oe  <= req_wdata[2];
                        phy_reset_n  <= req_wdata[9];
                    end
                    10'h018, 10'h019, 10'h01A, 10'h01B, 10'h01C, 10'h01D, 10'h01E, 10'h01F:
                        for (c = 0; c < 8; c = c + 1)
                            if (offset[2:0] == c[2:0])
                                thresholds[c*20 +: 20] <= req_wdata[19:0];
                    10'h040: board_mac[47:32] <= req_wdata[15:0];
                    10'h041: board_mac[31:0]  <= req_wdata;
                    10'h042: board_ip         <= req_wdata;
                    10'h043: dest_mac[47:32]  <= req_wdata[15:0];
                    10'h044: dest_mac[31:0]   <= req_wdata;
                    10'h045: dest_ip          <= req_wdata;
                    10'h046: dest_port        <= req_wdata[15:0];
                    10'h047: data_port        <= req_wdata[15:0];
                    default: ;
                endcase
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read shadow
    // -----------------------------------------------------------------------
    // Registers of up to 20 bits and the low 20 bits of the MAC and IP words
    // are read back from a copy in LUT RAM, written with the register, so
    // the read multiplexer carries only live values and the remaining bits.
    // A slot not written since reset reads its reset value.

    // Registers held
    function shadow_held;
        input [9:0] word;
        begin
            case (word)
                10'h005, 10'h006, 10'h007, 10'h008, 10'h00A, 10'h00B, 10'h00C, 10'h00D,
                10'h00E, 10'h00F, 10'h010, 10'h018, 10'h019, 10'h01A, 10'h01B, 10'h01C,
                10'h01D, 10'h01E, 10'h01F, 10'h040, 10'h041, 10'h042, 10'h043, 10'h044,
                10'h045, 10'h046, 10'h047:
                    shadow_held = 1'b1;
                default:
                    shadow_held = 1'b0;
            endcase
        end
    endfunction

    // Slot 0x10 and up hold the MAC and IP block, and BUSY_OUT_LOW moves to
    // the free slot of TRIGGER_RETAIN.
    function [4:0] shadow_slot;
        input       upper;
        input [4:0] word;
        begin
            if (upper)
                shadow_slot = {2'b10, word[2:0]};
            else if (word == 5'h10)
                shadow_slot = 5'h09;
            else
                shadow_slot = word;
        end
    endfunction

    // Bits held per register
    function [19:0] shadow_width;
        input [9:0] word;
        begin
            case (word)
                10'h00D, 10'h00E:
                    shadow_width = 20'h00FFF;
                10'h018, 10'h019, 10'h01A, 10'h01B, 10'h01C, 10'h01D, 10'h01E, 10'h01F,
                10'h041, 10'h042, 10'h044, 10'h045:
                    shadow_width = 20'hFFFFF;
                default:
                    shadow_width = 20'h0FFFF;
            endcase
        end
    endfunction

    // Values after reset
    function [19:0] shadow_reset;
        input [9:0] word;
        begin
            case (word)
                10'h005: shadow_reset = {4'd0, RESET_RELEASE_DELAY};
                10'h006: shadow_reset = {4'd0, RESET_JOIN_TIME};
                10'h007: shadow_reset = {4'd0, RESET_WINDOW_PRE};
                10'h008: shadow_reset = {4'd0, RESET_WINDOW_WIDTH};
                10'h00A: shadow_reset = {4'd0, RESET_FLUSH_TIME};
                10'h00B: shadow_reset = {4'd0, RESET_RELOCK_BURST};
                10'h00C: shadow_reset = {4'd0, RESET_REF_STABLE};
                10'h00D: shadow_reset = {8'd0, RESET_BUSY_ORDER_HIGH};
                10'h00E: shadow_reset = {8'd0, RESET_BUSY_ORDER_LOW};
                10'h00F: shadow_reset = {4'd0, RESET_BUSY_OUT_HIGH};
                10'h010: shadow_reset = {4'd0, RESET_BUSY_OUT_LOW};
                10'h040: shadow_reset = {4'd0, RESET_BOARD_MAC[47:32]};
                10'h041: shadow_reset = RESET_BOARD_MAC[19:0];
                10'h042: shadow_reset = RESET_BOARD_IP[19:0];
                10'h043: shadow_reset = {4'd0, RESET_DEST_MAC[47:32]};
                10'h044: shadow_reset = RESET_DEST_MAC[19:0];
                10'h045: shadow_reset = RESET_DEST_IP[19:0];
                10'h046: shadow_reset = {4'd0, RESET_DEST_PORT};
                10'h047: shadow_reset = {4'd0, RESET_DATA_PORT};
                default: shadow_reset = RESET_THRESHOLD;
            endcase
        end
    endfunction

    reg  [19:0] shadow [0:31];
    reg  [31:0] shadow_written;
    wire        shadow_hit   = req_held;
    wire [4:0]  shadow_index = req_slot;
    wire [19:0] shadow_word  = shadow_written[shadow_index] ? shadow[shadow_index] : shadow_reset(offset);
    wire [19:0] shadow_value = shadow_hit ? shadow_word : 20'd0;

    always @(posedge clk) begin
        if (req_wr && config_access && shadow_hit)
            shadow[shadow_index] <= req_wdata[19:0] & shadow_width(offset);
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            shadow_written <= 32'd0;
        else if (req_wr && config_access && shadow_hit)
            shadow_written[shadow_index] <= 1'b1;
    end

    // Read word
    always @(*) begin
        config_mapped = 1'b1;
        config_rdata  = 32'd0;
        case (offset)
            10'h000: config_rdata = ID;
            10'h001: config_rdata = VERSION;
            10'h002: config_rdata = {31'd0, run};
            10'h003: config_rdata = {status[31:15], counter_saturated, status[13:0]};
            10'h004: config_rdata = {31'd0, mode_triggered};
            10'h009: config_rdata = {8'd0, trigger_retain};
            10'h011: config_rdata = {29'd0, domain_reset};
            10'h012: config_rdata = {22'd0, phy_reset_n, phy_mdio_in, 5'd0, phy_mdio_oe, phy_mdio_out, phy_mdc};
            10'h020: config_rdata = time_now[31:0];
            10'h021: config_rdata = {16'd0, time_now[47:32]};
            10'h041: config_rdata = {board_mac[31:20], 20'd0};
            10'h042: config_rdata = {board_ip[31:20], 20'd0};
            10'h044: config_rdata = {dest_mac[31:20], 20'd0};
            10'h045: config_rdata = {dest_ip[31:20], 20'd0};
            default: config_mapped = shadow_hit;
        endcase
        config_rdata = config_rdata | {12'd0, shadow_value};
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    // Every counter has a saturating pre-count in flip-flops. Four block RAM
    // banks each fold one pre-count per cycle into the 32-bit totals, so a
    // counter is visited once in SWEEP cycles, plus one cycle per host read.
    // A pair counts at most once in 11 cycles, 8 times in a sweep, and has
    // an 8-bit thermometer, which is a shift register with no logic in
    // front of it. The chips' counters and the global counters have 8-bit
    // counts, because a builder can close a cluster every second cycle and
    // the ordering buffer and inversion can pass a hit every cycle. A
    // pre-count that saturates sets the sticky COUNTER_SATURATED status bit.
    //
    // A visit clears the pre-count and folds it together with a pulse of
    // the same cycle, so the clear needs no pulse term of its own.
    localparam BANKS   = 4;
    localparam SWEEP   = (NUM_COUNTERS + BANKS - 1) / BANKS;
    localparam SLOTS   = SWEEP * BANKS;
    localparam INDEX_W = 7;
    localparam MARKED  = 128;
    localparam NARROW  = 256;
    localparam WIDE    = SLOTS - NARROW;
    localparam GROUPS  = SWEEP / 16;

    reg  [8*MARKED-1:0] marks;
    reg  [8*(NARROW-MARKED)-1:0] narrow_count;
    reg  [8*WIDE-1:0]   wide_count;
    reg  [SLOTS-1:0]    pulses;
    reg  [INDEX_W-1:0]  sweep;
    reg  [INDEX_W-1:0]  fold_index;
    reg                 fold_valid;
    reg                 host_turn;
    reg                 host_read;
    reg                 clearing;
    reg                 clear_all;
    reg  [SLOTS/16-1:0] saturated_group;
    wire [31:0]         total_read [0:BANKS-1];
    wire [31:0]         counter_word = total_read[0] | total_read[1] | total_read[2] | total_read[3];
    wire [SLOTS-1:0]    full_hit;

    // Count pulses
    // Every pulse is registered on the way in, because several come from
    // logic in units across the die. A count lands a cycle later, which the
    // read bound covers. The registers have no reset, to keep them off the
    // reset net, whose fan-out is limited. A pulse taken in reset is
    // dropped by the clear of every row, which lasts into the first cycle
    // after the reset.
    always @(posedge clk)
        pulses <= {{(SLOTS-NUM_COUNTERS){1'b0}}, count_pulse & LIVE[NUM_COUNTERS-1:0]};

    // Host reads
    // A counter read takes the sweep's block RAM cycle, so reads are held
    // 16 cycles apart to keep the sweep within its bound at any bus rate.
    // The read is granted a cycle before its block RAM cycle, so the stall
    // of the sweep comes from a register. A read of the row whose fold is
    // written in its block RAM cycle waits a cycle, because the block RAM
    // gives no defined word when one port reads what the other writes.
    reg                counter_waiting;
    reg  [3:0]         read_spacing;
    wire               visiting        = !host_turn;
    wire [INDEX_W-1:0] host_index      = offset[INDEX_W+1:2];
    wire               counter_mapped  = {22'd0, offset} < NUM_COUNTERS;
    wire               counter_request = (req_rd && counter_access && counter_mapped) || counter_waiting;
    wire               colliding       = visiting && sweep == host_index;
    wire               host_grant      = counter_request && read_spacing == 4'd0 && !colliding;
    wire [INDEX_W-1:0] read_index      = host_turn ? host_index : sweep;
    wire               last_folded     = fold_valid && {25'd0, fold_index} == SWEEP - 1;
    wire               sweep_zero      = clearing && !last_folded;
    wire               host_zero       = clearing && host_index >= sweep && !last_folded;

    // Events held in a thermometer
    function [3:0] marks_count;
        input [7:0] row_marks;
        integer     bit_index;
        begin
            marks_count = 4'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if (row_marks[bit_index])
                    marks_count = bit_index[3:0] + 4'd1;
        end
    endfunction

    // Pre-counts
    // The clear of a row is a synchronous reset of its flip-flops, so it
    // costs no logic in front of each count. The clear of every row follows
    // the reset through a flip-flop of its own, which also holds it for the
    // first cycle after the reset, when the pulse registers still hold
    // pulses taken in reset.
    reg [SWEEP-1:0] clear_row;
    integer         row;

    always @(posedge clk or posedge rst) begin
        if (rst)
            clear_all <= 1'b1;
        else
            clear_all <= 1'b0;
    end

    always @(*) begin
        for (row = 0; row < SWEEP; row = row + 1)
            clear_row[row] = clear_all || (visiting && {25'd0, sweep} == row);
    end

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_count
            if (!LIVE[slot]) begin : g_dead
                assign full_hit[slot] = 1'b0;

                if (slot < MARKED) begin : g_marks
                    always @(posedge clk)
                        marks[8*slot +: 8] <= 8'd0;
                end else if (slot < NARROW) begin : g_narrow
                    always @(posedge clk)
                        narrow_count[8*(slot-MARKED) +: 8] <= 8'd0;
                end else begin : g_wide
                    always @(posedge clk)
                        wide_count[8*(slot-NARROW) +: 8] <= 8'd0;
                end
            end else if (slot < MARKED) begin : g_marks
                assign full_hit[slot] = pulses[slot] && marks[8*slot + 7] && !clear_row[slot/BANKS];

                always @(posedge clk) begin
                    if (clear_row[slot/BANKS])
                        marks[8*slot +: 8] <= 8'd0;
                    else if (pulses[slot])
                        marks[8*slot +: 8] <= {marks[8*slot +: 7], 1'b1};
                end
            end else if (slot < NARROW) begin : g_narrow
                wire full = &narrow_count[8*(slot-MARKED) +: 8];
                assign full_hit[slot] = pulses[slot] && full && !clear_row[slot/BANKS];

                always @(posedge clk) begin
                    if (clear_row[slot/BANKS])
                        narrow_count[8*(slot-MARKED) +: 8] <= 8'd0;
                    else if (pulses[slot] && !full)
                        narrow_count[8*(slot-MARKED) +: 8] <= narrow_count[8*(slot-MARKED) +: 8] + 8'd1;
                end
            end else begin : g_wide
                wire full = &wide_count[8*(slot-NARROW) +: 8];
                assign full_hit[slot] = pulses[slot] && full && !clear_row[slot/BANKS];

                always @(posedge clk) begin
                    if (clear_row[slot/BANKS])
                        wide_count[8*(slot-NARROW) +: 8] <= 8'd0;
                    else if (pulses[slot] && !full)
                        wide_count[8*(slot-NARROW) +: 8] <= wide_count[8*(slot-NARROW) +: 8] + 8'd1;
                end
            end
        end
    endgenerate

    // Saturation, gathered in groups of 16 slots
    genvar part;
    generate
        for (part = 0; part < SLOTS / 16; part = part + 1) begin : g_saturated
            always @(posedge clk or posedge rst) begin
                if (rst)
                    saturated_group[part] <= 1'b0;
                else
                    saturated_group[part] <= |full_hit[16*part +: 16];
            end
        end
    endgenerate

    // Folds into the totals
    // The first sweep after reset reads every total as zero, so each count
    // starts from zero whatever the block RAM held, and so does a host read
    // of a row that sweep has not reached. A host read zeroes the other
    // banks, so its word is the OR of the four.
    genvar bank;
    genvar group;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            (* no_rw_check *)
            reg  [31:0] totals [0:(1<<INDEX_W)-1];
            reg  [31:0] read_data;
            localparam [1:0] LANE = bank;

            // Each bank selects its pre-counts with its own copy of the
            // sweep, kept apart in synthesis, so no sweep bit drives the
            // selections of all four banks across the die. Each copy counts
            // from its own value; fed from the sweep's next value, the copies
            // were merged back into the sweep despite the keep.
            reg [INDEX_W-1:0] bank_sweep;

            (* keep *)
            always @(posedge clk or posedge rst) begin
                if (rst)
                    bank_sweep <= {INDEX_W{1'b0}};
                else if (visiting)
                    bank_sweep <= {25'd0, bank_sweep} == SWEEP - 1 ? {INDEX_W{1'b0}} : bank_sweep + 1'b1;
            end

            wire read_zero = host_turn ? host_zero || offset[1:0] != LANE : sweep_zero;

            // Selection in two steps
            // Each group of 16 rows takes the pre-count and pulse of its row
            // in the visit's cycle, when the visit also clears them, and the
            // fold picks the visited row's group in the next cycle beside
            // the block RAM read.
            wire [3:0]          in_group = bank_sweep[3:0];
            wire [8*GROUPS-1:0] group_counts;
            wire [GROUPS-1:0]   group_pulses;
            reg  [2:0]          fold_group;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                localparam [2:0] PLACE = group;
                wire [8:0] pulse_slot = {PLACE, in_group, LANE};
                wire [7:0] pre_count;
                reg  [7:0] count_held;
                reg        pulse_held;

                if (16 * group < MARKED / BANKS) begin : g_marks
                    wire [6:0] marks_slot = {PLACE[0], in_group, LANE};
                    assign pre_count = {4'd0, marks_count(marks[8*marks_slot +: 8])};
                end else if (16 * group < NARROW / BANKS) begin : g_narrow
                    wire [6:0] narrow_slot = {PLACE[0], in_group, LANE};
                    assign pre_count = narrow_count[8*narrow_slot +: 8];
                end else begin : g_wide
                    wire [5:0] wide_slot = {in_group, LANE};
                    assign pre_count = wide_count[8*wide_slot +: 8];
                end

                always @(posedge clk) begin
                    count_held <= pre_count;
                    pulse_held <= pulses[pulse_slot] && !clear_all;
                end

                assign group_counts[8*group +: 8] = count_held;
                assign group_pulses[group]        = pulse_held;
            end

            always @(posedge clk)
                fold_group <= bank_sweep[6:4];

            // The pulse enters as the carry into the total's low bit
            wire [7:0]  fold_count = group_counts[8*fold_group +: 8];
            wire        fold_pulse = group_pulses[fold_group];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [32:0] fold_sum   = {read_data, 1'b1} + {24'd0, fold_count, fold_pulse};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                if (fold_valid)
                    totals[fold_index] <= fold_sum[32:1];
            end

            always @(posedge clk) begin
                if (read_zero)
                    read_data <= 32'd0;
                else
                    read_data <= totals[read_index];
            end

            assign total_read[bank] = read_data;
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sweep             <= {INDEX_W{1'b0}};
            fold_index        <= {INDEX_W{1'b0}};
            fold_valid        <= 1'b0;
            host_turn         <= 1'b0;
            host_read         <= 1'b0;
            counter_waiting   <= 1'b0;
            read_spacing      <= 4'd0;
            counter_saturated <= 1'b0;
            clearing          <= 1'b1;
        end else begin
            if (fold_valid && {25'd0, fold_index} == SWEEP - 1)
                clearing <= 1'b0;
            if (|saturated_group)
                counter_saturated <= 1'b1;
            host_turn       <= host_grant;
            host_read       <= host_turn;
            counter_waiting <= counter_request && !host_grant;
            if (host_grant)
                read_spacing <= 4'd15;
            else if (read_spacing != 4'd0)
                read_spacing <= read_spacing - 4'd1;
            fold_valid <= visiting;
            fold_index <= sweep;
            if (visiting)
                sweep <= {25'd0, sweep} == SWEEP - 1 ? {INDEX_W{1'b0}} : sweep + 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Coefficient access
    // -----------------------------------------------------------------------
    // A command is acknowledged only when the SRAM access has completed, so a
    // reply to a coefficient write means every later hit read sees the word.
    // A command written while the arbiter is still in reset waits for its
    // release, and the time limit counts from the write. A time-out is kept
    // until the next command, so a completion that comes later is ignored.
    reg        coef_pending;
    reg        coef_failed;
    reg        coef_issue;
    reg        coef_is_write;
    reg [10:0] coef_timer;
    reg        coef_loaded;
    reg [71:0] coef_result;

    // The read-back word crosses from clk_sram as a held value, so it is
    // captured by flip-flops with nothing but their enable in front, and
    // copied into the data registers a cycle later.
    wire coef_capture = coef_pending && coef_done && !coef_issue && !coef_is_write;

    always @(posedge clk) begin
        if (coef_capture)
            coef_result <= coef_rdata;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            coef_addr     <= 19'd0;
            coef_wdata    <= 72'd0;
            coef_write    <= 1'b0;
            coef_read     <= 1'b0;
            coef_pending  <= 1'b0;
            coef_failed   <= 1'b0;
            coef_issue    <= 1'b0;
            coef_is_write <= 1'b0;
            coef_timer    <= 11'd0;
            coef_loaded   <= 1'b0;
        end else begin
            coef_write  <= 1'b0;
            coef_read   <= 1'b0;
            coef_loaded <= coef_capture;
            if (coef_loaded)
                coef_wdata <= coef_result;
            if (req_wr && coef_access && coef_mapped && !coef_pending) begin
                case (offset[2:0])
                    3'd0: coef_addr          <= req_wdata[18:0];
                    3'd1: coef_wdata[31:0]   <= req_wdata;
                    3'd2: coef_wdata[63:32]  <= req_wdata;
                    3'd3: coef_wdata[71:64]  <= req_wdata[7:0];
                    3'd4: begin
                        coef_failed   <= 1'b0;
                        coef_pending  <= req_wdata[0] | req_wdata[1];
                        coef_issue    <= req_wdata[0] | req_wdata[1];
                        coef_is_write <= req_wdata[0];
                        coef_timer    <= 11'd0;
                    end
                    default: ;
                endcase
            end
            if (coef_issue && !coef_blocked) begin
                coef_issue <= 1'b0;
                coef_write <= coef_is_write;
                coef_read  <= !coef_is_write;
            end
            if (coef_pending) begin
                if (!(&coef_timer))
                    coef_timer <= coef_timer + 1'b1;
                if (coef_done && !coef_issue) begin
                    coef_pending <= 1'b0;
                end else if (&coef_timer) begin
                    coef_pending <= 1'b0;
                    coef_failed  <= 1'b1;
                    coef_issue   <= 1'b0;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Bus response
    // -----------------------------------------------------------------------
    reg waiting_coef;
    reg waiting_flash;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_rdata     <= 32'd0;
            reg_err       <= 1'b0;
            reg_ack       <= 1'b0;
            waiting_coef  <= 1'b0;
            waiting_flash <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;

            if (host_read) begin
                reg_ack   <= 1'b1;
                reg_rdata <= counter_word;
            end else if (waiting_coef) begin
                if (!coef_pending) begin
                    waiting_coef <= 1'b0;
                    reg_ack      <= 1'b1;
                    reg_err      <= coef_failed;
                end
            end else if (waiting_flash) begin
                if (flash_ack) begin
                    waiting_flash <= 1'b0;
                    reg_ack       <= 1'b1;
                    reg_rdata     <= flash_rdata;
                end
            end else if (req_rd || req_wr) begin
                if (flash_access) begin
                    waiting_flash <= 1'b1;
                end else if (coef_access && req_wr && offset == 10'd4
                             && (req_wdata[0] | req_wdata[1])) begin
                    waiting_coef <= 1'b1;
                end else if (counter_access) begin
                    reg_ack <= req_wr || !counter_mapped;
                    reg_err <= req_wr || !counter_mapped;
                end else begin
                    reg_ack <= 1'b1;
                    if (config_access) begin
                        reg_rdata <= config_rdata;
                        reg_err   <= !config_mapped;
                    end else if (coef_access) begin
                        case (offset[2:0])
                            3'd0: reg_rdata <= {13'd0, coef_addr};
                            3'd1: reg_rdata <= coef_wdata[31:0];
                            3'd2: reg_rdata <= coef_wdata[63:32];
                            3'd3: reg_rdata <= {24'd0, coef_wdata[71:64]};
                            3'd5: reg_rdata <= {31'd0, coef_pending};
                            default: reg_rdata <= 32'd0;
                        endcase
                        reg_err <= !coef_mapped;
                    end else begin
                        reg_rdata <= 32'd0;
                        reg_err   <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
