// ===========================================================================
// crc8.cpp
// CRC-8 of hit words and SRAM addresses
// ===========================================================================

#include "crc8.h"

namespace mfx {

namespace {

constexpr uint8_t kPolynomial = 0x07;

uint8_t shift_bit(uint8_t crc, unsigned bit) {
    unsigned feedback = ((crc >> 7) & 1u) ^ (bit & 1u);
    crc = uint8_t(crc << 1);
    if (feedback)
        crc ^= kPolynomial;
    return crc;
}

}  // namespace

// Low bit_count bits of value, most significant first
uint8_t crc8_bits(uint64_t value, int bit_count) {
    uint8_t crc = 0;
    for (int bit = bit_count - 1; bit >= 0; --bit)
        crc = shift_bit(crc, unsigned(value >> bit));
    return crc;
}

uint8_t crc8_bytes(const uint8_t* data, size_t length) {
    uint8_t crc = 0;
    for (size_t index = 0; index < length; ++index)
        for (int bit = 7; bit >= 0; --bit)
            crc = shift_bit(crc, unsigned(data[index] >> bit));
    return crc;
}

uint8_t hit_word_crc(uint64_t word) { return crc8_bits(word >> 8, 56); }

uint8_t address_check(uint32_t address) { return crc8_bits(address, 19); }

}  // namespace mfx
