// ===========================================================================
// hit_word.cpp
// Hit and status word packing and checks
// ===========================================================================

#include "hit_word.h"

#include "crc8.h"

namespace mfx {

namespace {

uint64_t field(uint64_t word, int lsb, int width) {
    return (word >> lsb) & ((uint64_t(1) << width) - 1);
}

uint64_t place(uint64_t value, int lsb, int width) {
    return (value & ((uint64_t(1) << width) - 1)) << lsb;
}

uint64_t with_crc(uint64_t word) {
    word &= ~uint64_t(0x3FFF);
    return word | hit_word_crc(word);
}

}  // namespace

uint64_t pack_hit(const HitFields& hit) {
    uint64_t word = place(kKindHit, 62, 2) |
                    place(hit.col, 54, 8) |
                    place(hit.row, 46, 8) |
                    place(hit.toa, 30, 16) |
                    place(hit.fine, 26, 4) |
                    place(hit.tot, 14, 12);
    return with_crc(word);
}

uint64_t pack_status(const StatusFields& status) {
    uint64_t word = place(kKindStatus, 62, 2) |
                    place(status.chip, 59, 3) |
                    place(status.pair, 58, 1) |
                    place(status.dropped, 42, 16) |
                    place(status.time, 26, 16);
    return with_crc(word);
}

HitFields unpack_hit(uint64_t word) {
    HitFields hit;
    hit.col  = uint8_t(field(word, 54, 8));
    hit.row  = uint8_t(field(word, 46, 8));
    hit.toa  = uint16_t(field(word, 30, 16));
    hit.fine = uint8_t(field(word, 26, 4));
    hit.tot  = uint16_t(field(word, 14, 12));
    return hit;
}

StatusFields unpack_status(uint64_t word) {
    StatusFields status;
    status.chip    = uint8_t(field(word, 59, 3));
    status.pair    = uint8_t(field(word, 58, 1));
    status.dropped = uint16_t(field(word, 42, 16));
    status.time    = uint16_t(field(word, 26, 16));
    return status;
}

WordClass classify_word(uint64_t word) {
    if (hit_word_crc(word) != uint8_t(word))
        return WordClass::BadCrc;
    unsigned kind = unsigned(field(word, 62, 2));
    if (kind == kKindHit)
        return WordClass::Hit;
    if (kind == kKindStatus)
        return WordClass::Status;
    return WordClass::BadKind;
}

}  // namespace mfx
