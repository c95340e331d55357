// ===========================================================================
// feature_solver.cpp
// Centroid, energy, axes and angle of a closed cluster
// ===========================================================================

#include "feature_solver.h"

#include <algorithm>

#include "inversion.h"

namespace mfx {

namespace {

constexpr int64_t kCordicAngle[16] = {
    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0,
};

int64_t wrap40(int64_t value) {
    uint64_t field = uint64_t(value) & ((uint64_t(1) << 40) - 1);
    if (field & (uint64_t(1) << 39))
        return int64_t(field) - (int64_t(1) << 40);
    return int64_t(field);
}

}  // namespace

__int128 floor_divide(__int128 numerator, __int128 denominator) {
    __int128 quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
        --quotient;
    return quotient;
}

unsigned cordic_angle(int64_t x, int64_t y) {
    x = wrap40(x);
    y = wrap40(y);
    if (x == 0 && y == 0)
        return 0;

    // Left half plane turned by a quarter
    int64_t z = 0;
    if (x < 0 && y >= 0) {
        int64_t turned = y;
        y = -x;
        x = turned;
        z = 16384;
    } else if (x < 0) {
        int64_t turned = -y;
        y = x;
        x = turned;
        z = -16384;
    }

    for (int i = 0; i < 16; ++i) {
        int64_t next_x;
        int64_t next_y;
        if (y >= 0) {
            next_x = x + (y >> i);
            next_y = y - (x >> i);
            z += kCordicAngle[i];
        } else {
            next_x = x - (y >> i);
            next_y = y + (x >> i);
            z -= kCordicAngle[i];
        }
        x = wrap40(next_x);
        y = wrap40(next_y);
    }

    int64_t turn = ((z % 65536) + 65536) % 65536;
    return unsigned((turn >> 6) % 1024);
}

Features solve_features(const ClusterSums& sums, FeatureSteps* steps) {
    Features features;
    uint16_t centre_x = uint16_t(256 * sums.col0 + 128);
    uint16_t centre_y = uint16_t(256 * sums.row0 + 128);
    if (sums.s0 == 0) {
        features.x = centre_x;
        features.y = centre_y;
        if (steps)
            *steps = FeatureSteps();
        return features;
    }

    const __int128 s0 = sums.s0;
    FeatureSteps work;

    // Centroid and second moments about the first pixel
    work.cx  = int64_t(floor_divide(__int128(65536) * sums.sx, s0));
    work.cy  = int64_t(floor_divide(__int128(65536) * sums.sy, s0));
    work.qxx = int64_t(floor_divide(__int128(65536) * sums.sxx, s0));
    work.qyy = int64_t(floor_divide(__int128(65536) * sums.syy, s0));
    work.qxy = int64_t(floor_divide(__int128(65536) * sums.sxy, s0));

    work.vxx = std::max<int64_t>(0, work.qxx - int64_t(floor_divide(__int128(work.cx) * work.cx, 65536)));
    work.vyy = std::max<int64_t>(0, work.qyy - int64_t(floor_divide(__int128(work.cy) * work.cy, 65536)));
    work.vxy = work.qxy - int64_t(floor_divide(__int128(work.cx) * work.cy, 65536));

    // Eigenvalues
    work.big_x = work.vxx - work.vyy;
    work.big_y = 2 * work.vxy;
    work.m     = work.vxx + work.vyy;
    __int128 radicand = floor_divide(__int128(work.big_x) * work.big_x, 4) +
                        __int128(work.vxy) * work.vxy;
    work.rr = isqrt(static_cast<unsigned __int128>(radicand));

    int64_t half = int64_t(floor_divide(work.m, 2));
    work.l1 = half + int64_t(work.rr);
    work.l2 = std::max<int64_t>(0, half - int64_t(work.rr));

    uint64_t major = isqrt(static_cast<unsigned __int128>(work.l1)) >> 4;
    uint64_t minor = isqrt(static_cast<unsigned __int128>(work.l2)) >> 4;
    features.major = uint16_t(std::min<uint64_t>(4095, major));
    features.minor = uint16_t(std::min<uint64_t>(4095, minor));

    features.angle = uint16_t(cordic_angle(work.big_x, work.big_y));

    // Position and energy
    features.x = uint16_t(centre_x + int64_t(floor_divide(__int128(work.cx) + 128, 256)));
    features.y = uint16_t(centre_y + int64_t(floor_divide(__int128(work.cy) + 128, 256)));

    int64_t energy = int64_t(floor_divide(s0 + 2, 4));
    if (energy > int64_t(kRecordEnergyLimit)) {
        energy = kRecordEnergyLimit;
        features.flags |= kFlagSaturation;
    }
    features.energy = uint32_t(energy);

    if (steps)
        *steps = work;
    return features;
}

}  // namespace mfx
