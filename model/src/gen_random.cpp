// ===========================================================================
// gen_random.cpp
// Seeded random numbers for the generators
// ===========================================================================

#include "gen_random.h"

#include <cmath>

namespace mfx {

namespace {

uint64_t split_mix(uint64_t& state) {
    uint64_t value = (state += 0x9E3779B97F4A7C15ull);
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

uint64_t rotate(uint64_t value, int count) { return (value << count) | (value >> (64 - count)); }

}  // namespace

Random::Random(uint64_t seed) : seed_(seed) {
    uint64_t state = seed;
    for (uint64_t& word : state_)
        word = split_mix(state);
}

Random Random::fork(uint64_t stream) const {
    uint64_t mixed = seed_ ^ (0xD1B54A32D192ED03ull * (stream + 1));
    return Random(split_mix(mixed));
}

// xoshiro256**
uint64_t Random::next() {
    uint64_t result = rotate(state_[1] * 5, 7) * 9;
    uint64_t shifted = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= shifted;
    state_[3] = rotate(state_[3], 45);
    return result;
}

double Random::uniform() { return double(next() >> 11) * 0x1.0p-53; }

double Random::uniform(double low, double high) { return low + (high - low) * uniform(); }

uint64_t Random::below(uint64_t limit) { return limit == 0 ? 0 : next() % limit; }

// Marsaglia polar method
double Random::normal() {
    if (spare_ready_) {
        spare_ready_ = false;
        return spare_;
    }
    double u, v, s;
    do {
        u = 2.0 * uniform() - 1.0;
        v = 2.0 * uniform() - 1.0;
        s = u * u + v * v;
    } while (s >= 1.0 || s == 0.0);
    double factor = std::sqrt(-2.0 * std::log(s) / s);
    spare_        = v * factor;
    spare_ready_  = true;
    return u * factor;
}

double Random::normal(double mean, double sigma) { return mean + sigma * normal(); }

double Random::exponential(double mean) { return -mean * std::log(1.0 - uniform()); }

// Moyal distribution, mode zero, as -ln(z^2) for a standard normal z
double Random::moyal() {
    double z = normal();
    double square = z * z;
    if (square < 1e-12)
        square = 1e-12;
    return -std::log(square);
}

}  // namespace mfx
