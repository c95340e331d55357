// ===========================================================================
// crc8.h
// CRC-8 of hit words and SRAM addresses
// ===========================================================================

#pragma once

#include <cstddef>
#include <cstdint>

namespace mfx {

uint8_t crc8_bits(uint64_t value, int bit_count);
uint8_t crc8_bytes(const uint8_t* data, size_t length);

uint8_t hit_word_crc(uint64_t word);
uint8_t address_check(uint32_t address);

}  // namespace mfx
