// ===========================================================================
// link_defs.vh
// Pair receiver entries, link events and command codes
// ===========================================================================

`ifndef LINK_DEFS_VH
`define LINK_DEFS_VH

// ---------------------------------------------------------------------------
// Character entry, pair receiver to hit decoder
// ---------------------------------------------------------------------------
`define CHAR_W              11
`define CHAR_MARK           10
`define CHAR_K              9
`define CHAR_ERROR          8
`define CHAR_DATA           7:0

// ---------------------------------------------------------------------------
// Link events, sent as entries with K and error both set
// ---------------------------------------------------------------------------
`define EVENT_LOSS_FRAME    8'h01
`define EVENT_LOSS_ERRORS   8'h02
`define EVENT_LOSS_ACQUIRE  8'h03
`define EVENT_RELOCK        8'h10

// ---------------------------------------------------------------------------
// Command frame opcodes
// ---------------------------------------------------------------------------
`define OPCODE_NOP          3'd0
`define OPCODE_SYNC         3'd1
`define OPCODE_RELOCK       3'd2
`define OPCODE_WRITE        3'd3
`define OPCODE_START        3'd4
`define OPCODE_STOP         3'd5

// ---------------------------------------------------------------------------
// Hit word fields
// ---------------------------------------------------------------------------
`define WORD_KIND           63:62
`define WORD_COL            61:54
`define WORD_ROW            53:46
`define WORD_TOA            45:30
`define WORD_FINE           29:26
`define WORD_TOT            25:14
`define WORD_CRC            7:0
`define WORD_DROPPED        57:42

`define KIND_HIT            2'b01
`define KIND_STATUS         2'b10

`endif
