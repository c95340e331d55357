// ===========================================================================
// inversion.cpp
// ToT-to-energy inversion and hit filtering
// ===========================================================================

#include "inversion.h"

namespace mfx {

uint64_t isqrt(unsigned __int128 value) {
    unsigned __int128 root = 0;
    unsigned __int128 bit  = static_cast<unsigned __int128>(1) << 126;
    while (bit > value)
        bit >>= 2;

    while (bit != 0) {
        if (value >= root + bit) {
            value -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    return uint64_t(root);
}

InversionSteps invert_steps(uint16_t tot, const Coefficients& coefficients) {
    InversionSteps steps;
    steps.u = 256 * int64_t(tot) - 4 * int64_t(coefficients.b);
    steps.d = steps.u - 4 * int64_t(coefficients.at);
    steps.s = uint64_t(steps.d * steps.d) + 1024 * uint64_t(coefficients.k);
    steps.r = isqrt(steps.s);

    int64_t sum = steps.u + 4 * int64_t(coefficients.at) + int64_t(steps.r);
    steps.n = sum < 0 ? 0 : uint64_t(sum);

    uint64_t energy = (steps.n * coefficients.r + (uint64_t(1) << 17)) >> 18;
    steps.energy = energy > kEnergyLimit ? kEnergyLimit : uint32_t(energy);
    return steps;
}

uint32_t invert_energy(uint16_t tot, const Coefficients& coefficients) {
    return invert_steps(tot, coefficients).energy;
}

InversionOutcome calibrate(unsigned chip, const OrderedItem& item, const SramWord& word,
                           uint32_t threshold, CalibratedItem& calibrated) {
    calibrated.marker = item.marker;
    calibrated.flags  = item.flags;
    calibrated.col    = item.col;
    calibrated.row    = item.row;
    calibrated.time   = item.time;
    calibrated.energy = 0;
    if (item.marker)
        return InversionOutcome::Passed;

    // Address check before mask
    if (!sram_word_matches(sram_address(chip, item.row, item.col), word)) {
        calibrated.flags |= kFlagMismatch;
        return InversionOutcome::Mismatch;
    }

    Coefficients coefficients = unpack_sram_word(word);
    if (coefficients.mask)
        return InversionOutcome::Masked;

    calibrated.energy = invert_energy(item.tot, coefficients);
    if (calibrated.energy < threshold)
        return InversionOutcome::BelowThreshold;
    return InversionOutcome::Passed;
}

}  // namespace mfx
