// ===========================================================================
// time36.h
// Processing time arithmetic modulo 2^36
// ===========================================================================

#pragma once

#include <cstdint>

namespace mfx {

constexpr int      kTimeBits    = 36;
constexpr uint64_t kTimeMask    = (uint64_t(1) << kTimeBits) - 1;
constexpr uint64_t kFinePerTick = 16;
constexpr uint64_t kFinePerSlot = 20;

inline uint64_t time_wrap(uint64_t time) { return time & kTimeMask; }

// a - b, taken modulo 2^36 and read as a signed 36-bit value
inline int64_t time_diff(uint64_t a, uint64_t b) {
    uint64_t difference = (a - b) & kTimeMask;
    if (difference & (uint64_t(1) << (kTimeBits - 1)))
        return int64_t(difference) - (int64_t(1) << kTimeBits);
    return int64_t(difference);
}

inline uint64_t time_from_tick(uint32_t tick, unsigned fine) {
    return (uint64_t(tick) << 4) | (fine & 15u);
}

inline uint64_t time_min(uint64_t a, uint64_t b) { return time_diff(a, b) <= 0 ? a : b; }
inline uint64_t time_max(uint64_t a, uint64_t b) { return time_diff(a, b) >= 0 ? a : b; }

}  // namespace mfx
