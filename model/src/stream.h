// ===========================================================================
// stream.h
// Items passed between the stages of the chain
// ===========================================================================

#pragma once

#include <cstdint>

namespace mfx {

// ---------------------------------------------------------------------------
// Record flag bits
// ---------------------------------------------------------------------------
constexpr uint8_t kFlagLinkLoss   = 1u << 0;
constexpr uint8_t kFlagReference  = 1u << 1;
constexpr uint8_t kFlagSplit      = 1u << 2;
constexpr uint8_t kFlagLate       = 1u << 3;
constexpr uint8_t kFlagDataLoss   = 1u << 4;
constexpr uint8_t kFlagMismatch   = 1u << 5;
constexpr uint8_t kFlagSaturation = 1u << 6;
constexpr uint8_t kFlagEdge       = 1u << 7;

// ---------------------------------------------------------------------------
// Ordered item, ordering buffer to inversion
// ---------------------------------------------------------------------------
struct OrderedItem {
    bool     marker = false;
    uint8_t  flags  = 0;
    uint8_t  col    = 0;
    uint8_t  row    = 0;
    uint64_t time   = 0;
    uint16_t tot    = 0;
};

// ---------------------------------------------------------------------------
// Calibrated item, inversion to cluster builder
// ---------------------------------------------------------------------------
struct CalibratedItem {
    bool     marker = false;
    uint8_t  flags  = 0;
    uint8_t  col    = 0;
    uint8_t  row    = 0;
    uint64_t time   = 0;
    uint32_t energy = 0;
};

// ---------------------------------------------------------------------------
// Closed cluster sums, builder to filter and solver
// ---------------------------------------------------------------------------
struct ClusterSums {
    uint8_t  flags = 0;
    uint16_t count = 0;
    uint8_t  col0  = 0;
    uint8_t  row0  = 0;
    uint64_t first = 0;
    uint64_t last  = 0;
    int64_t  s0    = 0;
    int64_t  sx    = 0;
    int64_t  sy    = 0;
    int64_t  sxx   = 0;
    int64_t  syy   = 0;
    int64_t  sxy   = 0;
};

}  // namespace mfx
