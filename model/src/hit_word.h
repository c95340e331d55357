// ===========================================================================
// hit_word.h
// Hit and status word packing and checks
// ===========================================================================

#pragma once

#include <cstdint>

namespace mfx {

constexpr unsigned kKindHit    = 1;
constexpr unsigned kKindStatus = 2;

struct HitFields {
    uint8_t  col  = 0;
    uint8_t  row  = 0;
    uint16_t toa  = 0;
    uint8_t  fine = 0;
    uint16_t tot  = 0;
};

struct StatusFields {
    uint8_t  chip    = 0;
    uint8_t  pair    = 0;
    uint16_t dropped = 0;
    uint16_t time    = 0;
};

enum class WordClass { Hit, Status, BadCrc, BadKind };

uint64_t pack_hit(const HitFields& hit);
uint64_t pack_status(const StatusFields& status);
HitFields unpack_hit(uint64_t word);
StatusFields unpack_status(uint64_t word);
WordClass classify_word(uint64_t word);

}  // namespace mfx
