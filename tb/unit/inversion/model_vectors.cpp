// ===========================================================================
// model_vectors.cpp
// Inversion expectations from the bit-exact model
// ===========================================================================

// Reads the stimulus lines of inversion_ref.py and writes expectation lines
// in the same format from the model's calibrate(), so the two can be
// compared line by line.

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <string>

#include "inversion.h"

namespace {

// ---------------------------------------------------------------------------
// Hex fields
// ---------------------------------------------------------------------------
uint64_t hex_field(const std::string& text, size_t first, size_t count) {
    return std::strtoull(text.substr(first, count).c_str(), nullptr, 16);
}

int outcome_code(mfx::InversionOutcome outcome) {
    switch (outcome) {
    case mfx::InversionOutcome::Passed:         return 0;
    case mfx::InversionOutcome::Mismatch:       return 1;
    case mfx::InversionOutcome::Masked:         return 2;
    case mfx::InversionOutcome::BelowThreshold: return 3;
    }
    return 15;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 6) {
        std::cerr << "usage: model_vectors FIRST_CHIP THRESHOLD0 THRESHOLD1 STIMULUS EXPECTED\n";
        return 2;
    }
    unsigned first_chip = unsigned(std::strtoul(argv[1], nullptr, 0));
    uint32_t thresholds[2] = {uint32_t(std::strtoul(argv[2], nullptr, 0)),
                              uint32_t(std::strtoul(argv[3], nullptr, 0))};
    std::ifstream stimulus(argv[4]);
    std::ofstream expected(argv[5]);
    if (!stimulus || !expected) {
        std::cerr << "model_vectors: cannot open the files\n";
        return 2;
    }

    // -----------------------------------------------------------------------
    // One line per item
    // -----------------------------------------------------------------------
    // Stimulus line: side (1 digit), item (19 digits), word (18 digits)
    std::string line;
    while (std::getline(stimulus, line)) {
        if (line.size() != 38) {
            std::cerr << "model_vectors: bad stimulus line " << line << "\n";
            return 2;
        }
        unsigned side = unsigned(hex_field(line, 0, 1));
        uint64_t item_high = hex_field(line, 1, 3);
        uint64_t item_low = hex_field(line, 4, 16);

        mfx::OrderedItem item;
        item.marker = ((item_high >> 8) & 1) != 0;
        item.flags  = uint8_t(item_high);
        item.col    = uint8_t(item_low >> 56);
        item.row    = uint8_t(item_low >> 48);
        item.time   = (item_low >> 12) & ((uint64_t(1) << 36) - 1);
        item.tot    = uint16_t(item_low & 0xFFF);

        mfx::SramWord word;
        word.high = uint8_t(hex_field(line, 20, 2));
        word.low  = hex_field(line, 22, 16);

        mfx::CalibratedItem calibrated;
        mfx::InversionOutcome outcome =
            mfx::calibrate(first_chip + side, item, word, thresholds[side], calibrated);

        // Calibrated item: marker 80, flags 79:72, col 71:64, row 63:56,
        // time 55:20, energy 19:0
        uint64_t cal_high = 0;
        uint64_t cal_low = 0;
        bool kept = outcome == mfx::InversionOutcome::Passed || outcome == mfx::InversionOutcome::Mismatch;
        if (kept) {
            cal_high = (uint64_t(calibrated.marker) << 16) | (uint64_t(calibrated.flags) << 8) |
                       calibrated.col;
            cal_low = (uint64_t(calibrated.row) << 56) | ((calibrated.time & ((uint64_t(1) << 36) - 1)) << 20) |
                      (calibrated.energy & 0xFFFFF);
        }
        char text[32];
        std::snprintf(text, sizeof text, "%01x%01x%05llx%016llx", side, outcome_code(outcome),
                      static_cast<unsigned long long>(cal_high), static_cast<unsigned long long>(cal_low));
        expected << text << "\n";
    }
    return 0;
}
