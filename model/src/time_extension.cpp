// ===========================================================================
// time_extension.cpp
// Extension of the 16-bit arrival tick
// ===========================================================================

#include "time_extension.h"

#include "time36.h"

namespace mfx {

uint32_t extend_tick(uint32_t now, uint16_t toa) {
    uint32_t age = (now - uint32_t(toa)) & 0xFFFFu;
    return now - age;
}

uint64_t extend_time(uint32_t now, uint16_t toa, uint8_t fine) {
    return time_from_tick(extend_tick(now, toa), fine);
}

}  // namespace mfx
