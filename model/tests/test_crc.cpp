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

TEST(crc_bits_match_bytes) {
    const uint8_t bytes[] = {0x12, 0x34, 0x56, 0x78, 0x9A, 0xBC, 0xDE};
    CHECK_EQ(crc8_bits(0x123456789ABCDEull, 56), crc8_bytes(bytes, sizeof bytes));
}

// A single one at the end leaves the polynomial, shifted once per zero after it
TEST(crc_address_check) {
    CHECK_EQ(address_check(0), 0x00);
    CHECK_EQ(address_check(1), 0x07);
    CHECK_EQ(address_check(2), 0x0E);
    CHECK_EQ(address_check(0x7FFFF), 0x32);
    CHECK_EQ(address_check(0x12345), 0x26);
}
