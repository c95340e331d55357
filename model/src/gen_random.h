// ===========================================================================
// gen_random.h
// Seeded random numbers for the generators
// ===========================================================================

#pragma once

#include <cstdint>

namespace mfx {

class Random {
public:
    explicit Random(uint64_t seed);

    Random fork(uint64_t stream) const;

    uint64_t next();
    double uniform();
    double uniform(double low, double high);
    uint64_t below(uint64_t limit);
    double normal();
    double normal(double mean, double sigma);
    double exponential(double mean);
    double moyal();

private:
    uint64_t state_[4];
    uint64_t seed_;
    bool     spare_ready_ = false;
    double   spare_       = 0.0;
};

}  // namespace mfx
