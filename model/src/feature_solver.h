// ===========================================================================
// feature_solver.h
// Centroid, energy, axes and angle of a closed cluster
// ===========================================================================

#pragma once

#include <cstdint>

#include "stream.h"

namespace mfx {

constexpr uint32_t kRecordEnergyLimit = 16777215;

struct Features {
    uint16_t x      = 0;
    uint16_t y      = 0;
    uint32_t energy = 0;
    uint16_t major  = 0;
    uint16_t minor  = 0;
    uint16_t angle  = 0;
    uint8_t  flags  = 0;
};

struct FeatureSteps {
    int64_t  cx = 0, cy = 0;
    int64_t  qxx = 0, qyy = 0, qxy = 0;
    int64_t  vxx = 0, vyy = 0, vxy = 0;
    int64_t  big_x = 0, big_y = 0;
    int64_t  m = 0;
    uint64_t rr = 0;
    int64_t  l1 = 0, l2 = 0;
};

__int128 floor_divide(__int128 numerator, __int128 denominator);
unsigned cordic_angle(int64_t x, int64_t y);
Features solve_features(const ClusterSums& sums, FeatureSteps* steps = nullptr);

}  // namespace mfx
