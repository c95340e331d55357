// ===========================================================================
// gen_coefficients.h
// Per-pixel surrogate coefficients and the SRAM image
// ===========================================================================

#pragma once

#include <cstdint>
#include <vector>

#include "sram_word.h"

namespace mfx {

struct PixelCoefficients {
    double a    = 1.6;
    double b    = 20.0;
    double c    = 40.0;
    double t    = 3.5;
    bool   mask = false;
};

struct CoefficientSpread {
    double a_mean  = 1.6,  a_sigma = 0.05;
    double b_mean  = 20.0, b_sigma = 2.0;
    double c_mean  = 40.0, c_sigma = 4.0;
    double t_mean  = 3.5,  t_sigma = 0.2;
    int    masked_per_chip = 4;
};

class CoefficientMap {
public:
    CoefficientMap(uint64_t seed, const CoefficientSpread& spread);

    const PixelCoefficients& pixel(unsigned chip, unsigned row, unsigned col) const;
    std::vector<SramWord> sram_image() const;

private:
    std::vector<PixelCoefficients> pixels_;
};

Coefficients quantize_coefficients(const PixelCoefficients& pixel);

// Surrogate ToT in ticks, before rounding
double surrogate_tot(const PixelCoefficients& pixel, double energy);

// Rounded and limited to 0..4095, or -1 when the chip does not send the pixel
int chip_tot(const PixelCoefficients& pixel, double energy, double threshold_above_t);

// Exact inverse of the surrogate in double precision
double exact_energy(const PixelCoefficients& pixel, double tot);

}  // namespace mfx
