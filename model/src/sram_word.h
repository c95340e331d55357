// ===========================================================================
// sram_word.h
// Calibration SRAM word packing and address check
// ===========================================================================

#pragma once

#include <cstdint>
#include <string>

namespace mfx {

constexpr uint32_t kSramWords = 1u << 19;

struct Coefficients {
    bool     mask = false;
    uint32_t b    = 0;
    uint32_t at   = 0;
    uint32_t k    = 0;
    uint32_t r    = 0;
};

struct SramWord {
    uint8_t  high = 0;
    uint64_t low  = 0;

    bool operator==(const SramWord& other) const { return high == other.high && low == other.low; }
};

uint32_t sram_address(unsigned chip, unsigned row, unsigned col);

SramWord pack_sram_word(uint8_t check, const Coefficients& coefficients);
SramWord pack_sram_word_for(uint32_t address, const Coefficients& coefficients);
Coefficients unpack_sram_word(const SramWord& word);
uint8_t sram_word_check(const SramWord& word);
bool sram_word_matches(uint32_t address, const SramWord& word);

std::string sram_word_hex(const SramWord& word);
bool parse_sram_word(const std::string& text, SramWord& word);

}  // namespace mfx
