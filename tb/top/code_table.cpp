// ===========================================================================
// code_table.cpp
// Model 8b/10b and CRC table for the emulator check
// ===========================================================================

#include <cstdio>

#include "code8b10b.h"
#include "crc8.h"

using namespace mfx;

int main() {
    // Every valid character from both disparities
    for (int start = 0; start < 2; ++start) {
        for (int k = 0; k < 2; ++k) {
            for (int value = 0; value < 256; ++value) {
                Character character{k != 0, uint8_t(value)};
                Encoder8b10b encoder;
                encoder.set_disparity(start != 0);
                uint16_t code = 0;
                if (!encoder.encode(character, code))
                    continue;
                std::printf("code %d %d %02x %03x %d\n", start, k, value, code, encoder.disparity_positive() ? 1 : 0);
            }
        }
    }

    // The two codes the emulator sends for a code error
    const uint16_t invalid[2] = {0x3C1, 0x03E};
    for (int start = 0; start < 2; ++start) {
        Decoder8b10b decoder;
        decoder.set_disparity(start != 0);
        Decoded decoded = decoder.decode(invalid[start]);
        std::printf("invalid %d %03x %s %d\n", start, invalid[start],
                    decoded.status == DecodeStatus::CodeError ? "code_error" : "accepted",
                    decoder.disparity_positive() ? 1 : 0);
    }

    // Status and hit word CRC over bits 63:8
    uint64_t word = 0x9E3779B97F4A7C15ull;
    for (int index = 0; index < 64; ++index) {
        word = word * 6364136223846793005ull + 1442695040888963407ull;
        std::printf("crc %014llx %02x\n", static_cast<unsigned long long>(word >> 8), hit_word_crc(word));
    }
    return 0;
}
