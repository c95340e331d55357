// ===========================================================================
// time_extension.h
// Extension of the 16-bit arrival tick
// ===========================================================================

#pragma once

#include <cstdint>

namespace mfx {

uint32_t extend_tick(uint32_t now, uint16_t toa);
uint64_t extend_time(uint32_t now, uint16_t toa, uint8_t fine);

}  // namespace mfx
