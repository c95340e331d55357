// ===========================================================================
// code8b10b.cpp
// 8b/10b encoder and decoder with running disparity
// ===========================================================================

#include "code8b10b.h"

#include <array>

namespace mfx {

namespace {

// ---------------------------------------------------------------------------
// Sub-block tables, negative running disparity
// ---------------------------------------------------------------------------
constexpr uint8_t kSix[32] = {
    0x27, 0x1D, 0x2D, 0x31, 0x35, 0x29, 0x19, 0x38,
    0x39, 0x25, 0x15, 0x34, 0x0D, 0x2C, 0x1C, 0x17,
    0x1B, 0x23, 0x13, 0x32, 0x0B, 0x2A, 0x1A, 0x3A,
    0x33, 0x26, 0x16, 0x36, 0x0E, 0x2E, 0x1E, 0x2B,
};

constexpr uint8_t kFour[8] = {0xB, 0x9, 0x5, 0xC, 0xD, 0xA, 0x6, 0xE};

constexpr uint8_t kSixK28     = 0x0F;
constexpr uint8_t kFourAlt7   = 0x7;

int ones(unsigned value) { return __builtin_popcount(value); }

// Data character from the given running disparity
uint16_t encode_data(uint8_t byte, bool& positive) {
    unsigned x = byte & 31u;
    unsigned y = byte >> 5;

    unsigned six = kSix[x];
    if (positive && (ones(six) != 3 || x == 7))
        six ^= 0x3F;
    if (ones(six) != 3)
        positive = !positive;

    bool alternate = y == 7 && ((!positive && (x == 17 || x == 18 || x == 20)) ||
                                (positive && (x == 11 || x == 13 || x == 14)));
    unsigned four = alternate ? kFourAlt7 : kFour[y];
    if (positive && (ones(four) != 2 || y == 3))
        four ^= 0xF;
    if (ones(four) != 2)
        positive = !positive;

    return uint16_t((six << 4) | four);
}

// K character in its negative-disparity form
uint16_t encode_control_negative(uint8_t byte) {
    unsigned x = byte & 31u;
    unsigned y = byte >> 5;
    if (x == 28) {
        unsigned four = y == 7 ? kFourAlt7 : kFour[y];
        if (ones(four) != 2 || y == 3)
            four ^= 0xF;
        return uint16_t((kSixK28 << 4) | four);
    }
    return uint16_t((kSix[x] << 4) | (kFourAlt7 ^ 0xF));
}

bool end_disparity(uint16_t code, bool positive) {
    int balance = ones(code) - 5;
    if (balance > 0)
        return true;
    if (balance < 0)
        return false;
    return positive;
}

// ---------------------------------------------------------------------------
// Decode tables, one per starting disparity
// ---------------------------------------------------------------------------
struct Entry {
    bool    valid        = false;
    bool    k            = false;
    uint8_t byte         = 0;
    bool    end_positive = false;
};

struct Tables {
    std::array<std::array<Entry, 1024>, 2> entries;

    Tables() {
        for (int start = 0; start < 2; ++start) {
            for (unsigned value = 0; value < 256; ++value) {
                bool     positive = start != 0;
                uint16_t code     = encode_data(uint8_t(value), positive);
                entries[start][code] = Entry{true, false, uint8_t(value), positive};
            }
            for (unsigned value = 0; value < 256; ++value) {
                Character character{true, uint8_t(value)};
                if (!valid_character(character))
                    continue;
                uint16_t code = encode_control_negative(uint8_t(value));
                if (start)
                    code ^= 0x3FF;
                entries[start][code] = Entry{true, true, uint8_t(value), end_disparity(code, start != 0)};
            }
        }
    }
};

const Tables& tables() {
    static const Tables instance;
    return instance;
}

}  // namespace

bool valid_character(Character character) {
    if (!character.k)
        return true;
    unsigned x = character.byte & 31u;
    unsigned y = character.byte >> 5;
    return x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30));
}

bool Encoder8b10b::encode(Character character, uint16_t& code) {
    if (!valid_character(character))
        return false;
    if (!character.k) {
        code = encode_data(character.byte, positive_);
        return true;
    }
    code = encode_control_negative(character.byte);
    if (positive_)
        code ^= 0x3FF;
    positive_ = end_disparity(code, positive_);
    return true;
}

Decoded Decoder8b10b::decode(uint16_t code) {
    code &= 0x3FF;
    const Entry& own = tables().entries[positive_ ? 1 : 0][code];
    if (own.valid) {
        positive_ = own.end_positive;
        return Decoded{DecodeStatus::Ok, Character{own.k, own.byte}};
    }

    const Entry& other = tables().entries[positive_ ? 0 : 1][code];
    if (other.valid) {
        positive_ = other.end_positive;
        return Decoded{DecodeStatus::DisparityError, Character{other.k, other.byte}};
    }

    positive_ = end_disparity(code, positive_);
    return Decoded{DecodeStatus::CodeError, Character{}};
}

}  // namespace mfx
