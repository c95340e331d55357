// ===========================================================================
// gen_chip.h
// Chip readout queue and the characters of its two pairs
// ===========================================================================

#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace mfx {

struct ChipHit {
    int      cluster = 0;
    int      col     = 0;
    int      row     = 0;
    int      tot     = 0;
    double   energy  = 0.0;
    uint64_t toa     = 0;
    uint64_t zero    = 0;
    uint64_t readout = 0;
    bool     dropped = false;
    int      only    = -1;
    int      pair    = -1;
    uint64_t slot    = 0;
};

struct ChipEmission {
    std::array<std::vector<uint16_t>, 2> pairs;
    uint64_t dropped = 0;
};

// Hits in readout order (fine units) leave through a queue of queue_depth
// hits, taken by whichever pair is free first, never before first_slot. A
// hit whose only is 0 or 1 waits for that pair.
ChipEmission emit_chip(std::vector<ChipHit>& hits, uint64_t first_slot, size_t queue_depth);

void pad_pair(std::vector<uint16_t>& characters, uint64_t slots);

}  // namespace mfx
