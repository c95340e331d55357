// ===========================================================================
// record.cpp
// Cluster and event record packing
// ===========================================================================

#include "record.h"

namespace mfx {

// ---------------------------------------------------------------------------
// 160-bit field access
// ---------------------------------------------------------------------------
void Bits160::set(int lsb, int width, uint64_t value) {
    for (int bit = 0; bit < width; ++bit) {
        int      position = lsb + bit;
        uint64_t mask     = uint64_t(1) << (position % 64);
        if ((value >> bit) & 1u)
            words_[position / 64] |= mask;
        else
            words_[position / 64] &= ~mask;
    }
}

uint64_t Bits160::get(int lsb, int width) const {
    uint64_t value = 0;
    for (int bit = width - 1; bit >= 0; --bit) {
        int position = lsb + bit;
        value = (value << 1) | ((words_[position / 64] >> (position % 64)) & 1u);
    }
    return value;
}

std::string Bits160::hex() const {
    static const char digits[] = "0123456789abcdef";
    std::string text(40, '0');
    for (int nibble = 0; nibble < 40; ++nibble)
        text[39 - nibble] = digits[get(4 * nibble, 4)];
    return text;
}

bool Bits160::parse_hex(const std::string& text) {
    if (text.size() != 40)
        return false;
    Bits160 parsed;
    for (int nibble = 0; nibble < 40; ++nibble) {
        char digit = text[39 - nibble];
        int  value;
        if (digit >= '0' && digit <= '9')
            value = digit - '0';
        else if (digit >= 'a' && digit <= 'f')
            value = digit - 'a' + 10;
        else if (digit >= 'A' && digit <= 'F')
            value = digit - 'A' + 10;
        else
            return false;
        parsed.set(4 * nibble, 4, uint64_t(value));
    }
    *this = parsed;
    return true;
}

// Most significant byte first
void Bits160::bytes(uint8_t* out) const {
    for (int index = 0; index < 20; ++index)
        out[index] = uint8_t(get(8 * (19 - index), 8));
}

void Bits160::from_bytes(const uint8_t* in) {
    for (int index = 0; index < 20; ++index)
        set(8 * (19 - index), 8, in[index]);
}

bool Bits160::operator==(const Bits160& other) const {
    return words_[0] == other.words_[0] && words_[1] == other.words_[1] &&
           words_[2] == other.words_[2];
}

// ---------------------------------------------------------------------------
// Cluster record
// ---------------------------------------------------------------------------
Bits160 pack_cluster_record(const ClusterRecord& record) {
    Bits160 bits;
    bits.set(159, 1, 0);
    bits.set(156, 3, record.chip);
    bits.set(148, 8, record.flags);
    bits.set(137, 11, record.count);
    bits.set(121, 16, record.x);
    bits.set(105, 16, record.y);
    bits.set(81, 24, record.energy);
    bits.set(45, 36, record.time);
    bits.set(33, 12, record.major);
    bits.set(21, 12, record.minor);
    bits.set(11, 10, record.angle);
    bits.set(0, 11, record.event);
    return bits;
}

ClusterRecord unpack_cluster_record(const Bits160& bits) {
    ClusterRecord record;
    record.chip   = uint8_t(bits.get(156, 3));
    record.flags  = uint8_t(bits.get(148, 8));
    record.count  = uint16_t(bits.get(137, 11));
    record.x      = uint16_t(bits.get(121, 16));
    record.y      = uint16_t(bits.get(105, 16));
    record.energy = uint32_t(bits.get(81, 24));
    record.time   = bits.get(45, 36);
    record.major  = uint16_t(bits.get(33, 12));
    record.minor  = uint16_t(bits.get(21, 12));
    record.angle  = uint16_t(bits.get(11, 10));
    record.event  = uint16_t(bits.get(0, 11));
    return record;
}

// ---------------------------------------------------------------------------
// Event record
// ---------------------------------------------------------------------------
Bits160 pack_event_record(const EventRecord& record) {
    Bits160 bits;
    bits.set(159, 1, 1);
    bits.set(148, 8, record.flags);
    bits.set(116, 32, record.event);
    bits.set(80, 36, record.time);
    bits.set(64, 16, record.time_hi);
    return bits;
}

EventRecord unpack_event_record(const Bits160& bits) {
    EventRecord record;
    record.flags   = uint8_t(bits.get(148, 8));
    record.event   = uint32_t(bits.get(116, 32));
    record.time    = bits.get(80, 36);
    record.time_hi = uint16_t(bits.get(64, 16));
    return record;
}

bool is_event_record(const Bits160& bits) { return bits.get(159, 1) != 0; }

}  // namespace mfx
