// ===========================================================================
// gen_coefficients.cpp
// Per-pixel surrogate coefficients and the SRAM image
// ===========================================================================

#include "gen_coefficients.h"

#include <algorithm>
#include <cmath>

#include "gen_random.h"

namespace mfx {

namespace {

uint32_t quantize(double value, double scale, uint32_t limit) {
    double scaled = std::floor(value * scale + 0.5);
    if (scaled < 0)
        return 0;
    if (scaled > double(limit))
        return limit;
    return uint32_t(scaled);
}

}  // namespace

CoefficientMap::CoefficientMap(uint64_t seed, const CoefficientSpread& spread) : pixels_(kSramWords) {
    Random random(seed);

    for (PixelCoefficients& pixel : pixels_) {
        pixel.a = std::max(0.6, random.normal(spread.a_mean, spread.a_sigma));
        pixel.b = std::max(0.0, random.normal(spread.b_mean, spread.b_sigma));
        pixel.c = std::max(0.0, random.normal(spread.c_mean, spread.c_sigma));
        pixel.t = std::max(0.0, random.normal(spread.t_mean, spread.t_sigma));
    }

    // Masked pixels
    for (unsigned chip = 0; chip < 8; ++chip) {
        for (int index = 0; index < spread.masked_per_chip; ++index) {
            uint64_t pixel = random.below(65536);
            pixels_[(chip << 16) | pixel].mask = true;
        }
    }
}

const PixelCoefficients& CoefficientMap::pixel(unsigned chip, unsigned row, unsigned col) const {
    return pixels_[sram_address(chip, row, col)];
}

std::vector<SramWord> CoefficientMap::sram_image() const {
    std::vector<SramWord> words(kSramWords);
    for (uint32_t address = 0; address < kSramWords; ++address)
        words[address] = pack_sram_word_for(address, quantize_coefficients(pixels_[address]));
    return words;
}

Coefficients quantize_coefficients(const PixelCoefficients& pixel) {
    Coefficients coefficients;
    coefficients.mask = pixel.mask;
    coefficients.b    = quantize(pixel.b, 64.0, 0xFFFF);
    coefficients.at   = quantize(pixel.a * pixel.t, 64.0, 0xFFF);
    coefficients.k    = quantize(4.0 * pixel.a * pixel.c, 64.0, 0x1FFFF);
    coefficients.r    = quantize(1.0 / (2.0 * pixel.a), 262144.0, 0x3FFFF);
    return coefficients;
}

double surrogate_tot(const PixelCoefficients& pixel, double energy) {
    return pixel.a * energy + pixel.b - pixel.c / (energy - pixel.t);
}

int chip_tot(const PixelCoefficients& pixel, double energy, double threshold_above_t) {
    if (energy <= pixel.t + threshold_above_t)
        return -1;
    double tot = std::floor(surrogate_tot(pixel, energy) + 0.5);
    return int(std::min(4095.0, std::max(0.0, tot)));
}

double exact_energy(const PixelCoefficients& pixel, double tot) {
    double u  = tot - pixel.b;
    double at = pixel.a * pixel.t;
    return (u + at + std::sqrt((u - at) * (u - at) + 4.0 * pixel.a * pixel.c)) / (2.0 * pixel.a);
}

}  // namespace mfx
