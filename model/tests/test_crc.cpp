// ===========================================================================
// test_crc.cpp
// CRC-8 known values
// ===========================================================================

#include "check.h"
#include "crc8.h"

using namespace mfx;

TEST(crc_check_string) {
    const uint8_t text[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    CHECK_EQ(crc8_bytes(text, sizeof text), 0xF4);
}
