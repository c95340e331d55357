// ===========================================================================
// inversion.h
// ToT-to-energy inversion and hit filtering
// ===========================================================================

#pragma once

#include <cstdint>

#include "sram_word.h"
#include "stream.h"

namespace mfx {

constexpr uint32_t kEnergyLimit = 1048575;

uint64_t isqrt(unsigned __int128 value);

struct InversionSteps {
    int64_t  u = 0;
    int64_t  d = 0;
    uint64_t s = 0;
    uint64_t r = 0;
    uint64_t n = 0;
    uint32_t energy = 0;
};

InversionSteps invert_steps(uint16_t tot, const Coefficients& coefficients);
uint32_t invert_energy(uint16_t tot, const Coefficients& coefficients);

enum class InversionOutcome { Passed, Mismatch, Masked, BelowThreshold };

// Markers pass with outcome Passed and are left unchanged.
InversionOutcome calibrate(unsigned chip, const OrderedItem& item, const SramWord& word,
                           uint32_t threshold, CalibratedItem& calibrated);

}  // namespace mfx
