// ===========================================================================
// sram_word.cpp
// Calibration SRAM word packing and address check
// ===========================================================================

#include "sram_word.h"

#include <cstdio>

#include "crc8.h"

namespace mfx {

namespace {

uint64_t field(uint64_t word, int lsb, int width) {
    return (word >> lsb) & ((uint64_t(1) << width) - 1);
}

uint64_t place(uint64_t value, int lsb, int width) {
    return (value & ((uint64_t(1) << width) - 1)) << lsb;
}

int hex_value(char digit) {
    if (digit >= '0' && digit <= '9')
        return digit - '0';
    if (digit >= 'a' && digit <= 'f')
        return digit - 'a' + 10;
    if (digit >= 'A' && digit <= 'F')
        return digit - 'A' + 10;
    return -1;
}

}  // namespace

uint32_t sram_address(unsigned chip, unsigned row, unsigned col) {
    return ((chip & 7u) << 16) | ((row & 255u) << 8) | (col & 255u);
}

SramWord pack_sram_word(uint8_t check, const Coefficients& coefficients) {
    SramWord word;
    word.high = check;
    word.low  = place(coefficients.mask ? 1 : 0, 63, 1) |
                place(coefficients.b, 47, 16) |
                place(coefficients.at, 35, 12) |
                place(coefficients.k, 18, 17) |
                place(coefficients.r, 0, 18);
    return word;
}

SramWord pack_sram_word_for(uint32_t address, const Coefficients& coefficients) {
    return pack_sram_word(address_check(address), coefficients);
}

Coefficients unpack_sram_word(const SramWord& word) {
    Coefficients coefficients;
    coefficients.mask = field(word.low, 63, 1) != 0;
    coefficients.b    = uint32_t(field(word.low, 47, 16));
    coefficients.at   = uint32_t(field(word.low, 35, 12));
    coefficients.k    = uint32_t(field(word.low, 18, 17));
    coefficients.r    = uint32_t(field(word.low, 0, 18));
    return coefficients;
}

uint8_t sram_word_check(const SramWord& word) { return word.high; }

bool sram_word_matches(uint32_t address, const SramWord& word) {
    return word.high == address_check(address);
}

std::string sram_word_hex(const SramWord& word) {
    char text[20];
    std::snprintf(text, sizeof text, "%02x%016llx", unsigned(word.high),
                  static_cast<unsigned long long>(word.low));
    return text;
}

bool parse_sram_word(const std::string& text, SramWord& word) {
    if (text.size() != 18)
        return false;
    uint64_t high = 0;
    uint64_t low  = 0;
    for (size_t index = 0; index < 18; ++index) {
        int digit = hex_value(text[index]);
        if (digit < 0)
            return false;
        if (index < 2)
            high = (high << 4) | unsigned(digit);
        else
            low = (low << 4) | unsigned(digit);
    }
    word.high = uint8_t(high);
    word.low  = low;
    return true;
}

}  // namespace mfx
