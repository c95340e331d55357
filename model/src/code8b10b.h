// ===========================================================================
// code8b10b.h
// 8b/10b encoder and decoder with running disparity
// ===========================================================================

#pragma once

#include <cstdint>

namespace mfx {

// Codes are written abcdeifghj with a in bit 9, the bit sent first.
constexpr uint16_t kK28_5         = 0x1BC;
constexpr uint16_t kK28_5Negative = 0x0FA;
constexpr uint16_t kK28_5Positive = 0x305;

struct Character {
    bool    k    = false;
    uint8_t byte = 0;
};

bool valid_character(Character character);

class Encoder8b10b {
public:
    // Returns false for a K character outside the code table.
    bool encode(Character character, uint16_t& code);
    bool disparity_positive() const { return positive_; }
    void set_disparity(bool positive) { positive_ = positive; }

private:
    bool positive_ = false;
};

enum class DecodeStatus { Ok, CodeError, DisparityError };

struct Decoded {
    DecodeStatus status = DecodeStatus::Ok;
    Character    character;
};

class Decoder8b10b {
public:
    Decoded decode(uint16_t code);
    bool disparity_positive() const { return positive_; }
    void set_disparity(bool positive) { positive_ = positive; }

private:
    bool positive_ = false;
};

}  // namespace mfx
