// ===========================================================================
// test_code8b10b.cpp
// 8b/10b codes, round trip and disparity errors
// ===========================================================================

#include "check.h"
#include "code8b10b.h"
#include "gen_random.h"

using namespace mfx;

TEST(code_known_characters) {
    Encoder8b10b encoder;
    uint16_t     code = 0;

    CHECK(encoder.encode(Character{true, 0xBC}, code));
    CHECK_EQ(code, 0x0FA);
    CHECK(encoder.disparity_positive());
    CHECK(encoder.encode(Character{true, 0xBC}, code));
    CHECK_EQ(code, 0x305);
    CHECK(!encoder.disparity_positive());

    // D21.5 alternates bits and is the same from either disparity
    CHECK(encoder.encode(Character{false, 0xB5}, code));
    CHECK_EQ(code, 0x2AA);

    // D0.0 from negative: 100111 0100, disparity back to negative
    CHECK(encoder.encode(Character{false, 0x00}, code));
    CHECK_EQ(code, 0x274);
    CHECK(!encoder.disparity_positive());

    encoder.set_disparity(true);
    CHECK(encoder.encode(Character{false, 0x00}, code));
    CHECK_EQ(code, 0x18B);
}

TEST(code_control_characters) {
    int valid = 0;
    for (unsigned byte = 0; byte < 256; ++byte)
        valid += valid_character(Character{true, uint8_t(byte)});
    CHECK_EQ(valid, 12);
    Encoder8b10b encoder;
    uint16_t     code = 0;
    CHECK(!encoder.encode(Character{true, 0x00}, code));
}

TEST(code_round_trip) {
    Encoder8b10b encoder;
    Decoder8b10b decoder;
    Random       random(7);
    int          errors = 0;
    int          wrong  = 0;
    for (int index = 0; index < 20000; ++index) {
        Character character;
        character.k    = random.below(8) == 0;
        character.byte = uint8_t(random.below(256));
        if (character.k && !valid_character(character))
            character.byte = 0xBC;
        uint16_t code = 0;
        encoder.encode(character, code);
        Decoded decoded = decoder.decode(code);
        errors += decoded.status != DecodeStatus::Ok;
        wrong += decoded.character.k != character.k || decoded.character.byte != character.byte;
    }
    CHECK_EQ(errors, 0);
    CHECK_EQ(wrong, 0);
    CHECK_EQ(decoder.disparity_positive(), encoder.disparity_positive());
}

TEST(code_disparity_and_code_errors) {
    Decoder8b10b decoder;
    CHECK(decoder.decode(0x0FA).status == DecodeStatus::Ok);
    CHECK(decoder.disparity_positive());

    // The negative form again while the line is positive
    Decoded repeated = decoder.decode(0x0FA);
    CHECK(repeated.status == DecodeStatus::DisparityError);
    CHECK(repeated.character.k);
    CHECK_EQ(repeated.character.byte, 0xBC);

    CHECK(decoder.decode(0x000).status == DecodeStatus::CodeError);
    CHECK(decoder.decode(0x3FF).status == DecodeStatus::CodeError);
}
