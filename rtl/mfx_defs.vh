// ===========================================================================
// mfx_defs.vh
// Field positions of the internal streams
// ===========================================================================

`ifndef MFX_DEFS_VH
`define MFX_DEFS_VH

// ---------------------------------------------------------------------------
// Record flag bits
// ---------------------------------------------------------------------------
`define FLAG_L          0
`define FLAG_R          1
`define FLAG_S          2
`define FLAG_T          3
`define FLAG_C          4
`define FLAG_M          5
`define FLAG_O          6
`define FLAG_E          7

// ---------------------------------------------------------------------------
// Decoded hit, decoder to ordering buffer
// ---------------------------------------------------------------------------
`define HIT_W           64
`define HIT_COL         63:56
`define HIT_ROW         55:48
`define HIT_TIME        47:12
`define HIT_TOT         11:0

// ---------------------------------------------------------------------------
// Ordered item, ordering buffer to arbiter and inversion
// ---------------------------------------------------------------------------
`define ITEM_W          73
`define ITEM_MARKER     72
`define ITEM_FLAGS      71:64
`define ITEM_COL        63:56
`define ITEM_ROW        55:48
`define ITEM_TIME       47:12
`define ITEM_TOT        11:0

// ---------------------------------------------------------------------------
// Calibrated item, inversion to cluster builder
// ---------------------------------------------------------------------------
`define CAL_W           81
`define CAL_MARKER      80
`define CAL_FLAGS       79:72
`define CAL_COL         71:64
`define CAL_ROW         63:56
`define CAL_TIME        55:20
`define CAL_ENERGY      19:0

// ---------------------------------------------------------------------------
// Closed cluster sums, builder to filter
// ---------------------------------------------------------------------------
`define CLU_W           326
`define CLU_FLAGS       325:318
`define CLU_COUNT       317:307
`define CLU_COL0        306:299
`define CLU_ROW0        298:291
`define CLU_FIRST       290:255
`define CLU_S0          254:224
`define CLU_SX          223:184
`define CLU_SY          183:144
`define CLU_SXX         143:96
`define CLU_SYY         95:48
`define CLU_SXY         47:0

// ---------------------------------------------------------------------------
// Solver job, filter to solver: sums with chip and event
// ---------------------------------------------------------------------------
`define JOB_W           340
`define JOB_CHIP        339:337
`define JOB_EVENT       336:326
`define JOB_CLU         325:0

// ---------------------------------------------------------------------------
// Record, solver and filter to event builder
// ---------------------------------------------------------------------------
`define REC_W           160

`endif
