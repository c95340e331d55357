// ===========================================================================
// test_arithmetic.cpp
// Inversion, integer root, CORDIC and features by hand
// ===========================================================================

#include "check.h"
#include "feature_solver.h"
#include "inversion.h"

using namespace mfx;

namespace {

// a = 1.6 ticks/keV, b = 20 ticks, c = 40 ticks keV, t = 3.5 keV
Coefficients nominal() {
    Coefficients coefficients;
    coefficients.b  = 1280;
    coefficients.at = 358;
    coefficients.k  = 16384;
    coefficients.r  = 81920;
    return coefficients;
}

}  // namespace

// ---------------------------------------------------------------------------
// Integer root
// ---------------------------------------------------------------------------
TEST(isqrt_edges) {
    using u128 = unsigned __int128;
    CHECK_EQ(isqrt(0), 0ull);
    CHECK_EQ(isqrt(1), 1ull);
    CHECK_EQ(isqrt(2), 1ull);
    CHECK_EQ(isqrt(3), 1ull);
    CHECK_EQ(isqrt(4), 2ull);
    CHECK_EQ(isqrt(8), 2ull);
    CHECK_EQ(isqrt(9), 3ull);
    CHECK_EQ(isqrt((u128(1) << 42) - 1), 2097151ull);
    CHECK_EQ(isqrt(u128(1) << 42), 2097152ull);
    CHECK_EQ(isqrt((u128(1) << 126) - 1), (1ull << 63) - 1);
    CHECK_EQ(isqrt(u128(1) << 126), 1ull << 63);
    CHECK_EQ(isqrt(~u128(0)), ~0ull);
    CHECK_EQ(isqrt(u128(55814720)), 7470ull);
}

// ---------------------------------------------------------------------------
// Inversion
// ---------------------------------------------------------------------------
// ToT 50: U 7680, D 6248, S 55814720, R 7470, N 16582, E 5182 (20.24 keV)
TEST(inversion_nominal_tot_50) {
    InversionSteps steps = invert_steps(50, nominal());
    CHECK_EQ(steps.u, int64_t(7680));
    CHECK_EQ(steps.d, int64_t(6248));
    CHECK_EQ(steps.s, uint64_t(55814720));
    CHECK_EQ(steps.r, uint64_t(7470));
    CHECK_EQ(steps.n, uint64_t(16582));
    CHECK_EQ(steps.energy, 5182u);
}

// ToT 0: U -5120, D -6552, S 59705920, R 7726, N 4038, E 1262 (4.93 keV)
TEST(inversion_nominal_tot_0) {
    InversionSteps steps = invert_steps(0, nominal());
    CHECK_EQ(steps.u, int64_t(-5120));
    CHECK_EQ(steps.d, int64_t(-6552));
    CHECK_EQ(steps.s, uint64_t(59705920));
    CHECK_EQ(steps.r, uint64_t(7726));
    CHECK_EQ(steps.n, uint64_t(4038));
    CHECK_EQ(steps.energy, 1262u);
}

TEST(inversion_limit) {
    Coefficients coefficients;
    coefficients.r = 0x3FFFF;
    CHECK_EQ(invert_energy(4095, coefficients), kEnergyLimit);

    coefficients.r = 1;
    CHECK_EQ(invert_energy(0, coefficients), 0u);
}

TEST(inversion_mask_mismatch_threshold) {
    OrderedItem hit;
    hit.col  = 3;
    hit.row  = 4;
    hit.tot  = 50;
    hit.time = 12345;
    uint32_t address = sram_address(2, 4, 3);

    CalibratedItem calibrated;
    SramWord good = pack_sram_word_for(address, nominal());
    CHECK(calibrate(2, hit, good, 512, calibrated) == InversionOutcome::Passed);
    CHECK_EQ(calibrated.energy, 5182u);
    CHECK_EQ(calibrated.flags, 0);

    CHECK(calibrate(2, hit, good, 5183, calibrated) == InversionOutcome::BelowThreshold);
    CHECK(calibrate(2, hit, good, 5182, calibrated) == InversionOutcome::Passed);

    Coefficients masked = nominal();
    masked.mask = true;
    CHECK(calibrate(2, hit, pack_sram_word_for(address, masked), 512, calibrated) == InversionOutcome::Masked);

    // The word of another address, masked too: mismatch wins, energy zero
    CHECK(calibrate(2, hit, pack_sram_word_for(address + 1, masked), 512, calibrated) == InversionOutcome::Mismatch);
    CHECK_EQ(calibrated.energy, 0u);
    CHECK_EQ(calibrated.flags, kFlagMismatch);
}

// ---------------------------------------------------------------------------
// CORDIC
// ---------------------------------------------------------------------------
TEST(cordic_axes) {
    CHECK_EQ(cordic_angle(0, 0), 0u);
    CHECK_EQ(cordic_angle(1000, 0), 0u);
    CHECK_EQ(cordic_angle(0, 1000), 256u);
    CHECK_EQ(cordic_angle(-1000, 0), 512u);
    CHECK_EQ(cordic_angle(0, -1000), 768u);
    CHECK_EQ(cordic_angle(int64_t(1) << 33, 0), 0u);
    CHECK_EQ(cordic_angle(0, int64_t(1) << 33), 256u);
}

// Y sticks at -1 under the arithmetic shift, so Z ends at 8188 and not 8192
TEST(cordic_diagonals) {
    CHECK_EQ(cordic_angle(1000, 1000), 127u);
    CHECK_EQ(cordic_angle(-1000, 1000), 383u);
    CHECK_EQ(cordic_angle(-1000, -1000), 639u);
    CHECK_EQ(cordic_angle(1000, -1000), 895u);
}

// ---------------------------------------------------------------------------
// Features
// ---------------------------------------------------------------------------
// L shape about (10, 20): E 1000 at (0,0), 1000 at (1,0), 2000 at (0,1)
TEST(features_l_shape) {
    ClusterSums sums;
    sums.col0 = 10;
    sums.row0 = 20;
    sums.s0   = 4000;
    sums.sx   = 1000;
    sums.sy   = 2000;
    sums.sxx  = 1000;
    sums.syy  = 2000;
    sums.sxy  = 0;

    FeatureSteps steps;
    Features features = solve_features(sums, &steps);
    CHECK_EQ(steps.cx, int64_t(16384));
    CHECK_EQ(steps.cy, int64_t(32768));
    CHECK_EQ(steps.vxx, int64_t(12288));
    CHECK_EQ(steps.vyy, int64_t(16384));
    CHECK_EQ(steps.vxy, int64_t(-8192));
    CHECK_EQ(steps.big_x, int64_t(-4096));
    CHECK_EQ(steps.big_y, int64_t(-16384));
    CHECK_EQ(steps.rr, uint64_t(8444));
    CHECK_EQ(steps.l1, int64_t(22780));
    CHECK_EQ(steps.l2, int64_t(5892));
    CHECK_EQ(features.major, 9);
    CHECK_EQ(features.minor, 4);
    CHECK_EQ(features.angle, 728);
    CHECK_EQ(features.x, 2752);
    CHECK_EQ(features.y, 5376);
    CHECK_EQ(features.energy, 1000u);
    CHECK_EQ(features.flags, 0);
}

TEST(features_zero_energy_and_saturation) {
    ClusterSums empty;
    empty.col0 = 7;
    empty.row0 = 9;
    Features features = solve_features(empty);
    CHECK_EQ(features.x, 7 * 256 + 128);
    CHECK_EQ(features.y, 9 * 256 + 128);
    CHECK_EQ(features.energy, 0u);
    CHECK_EQ(features.major, 0);

    ClusterSums heavy;
    heavy.s0 = (int64_t(1) << 31) - 1;
    features = solve_features(heavy);
    CHECK_EQ(features.energy, kRecordEnergyLimit);
    CHECK_EQ(features.flags, kFlagSaturation);

    heavy.s0 = 4 * int64_t(kRecordEnergyLimit) - 2;
    features = solve_features(heavy);
    CHECK_EQ(features.energy, kRecordEnergyLimit);
    CHECK_EQ(features.flags, 0);
}

// Centroid below the first pixel rounds towards minus infinity
TEST(features_negative_offsets) {
    ClusterSums sums;
    sums.col0 = 100;
    sums.row0 = 100;
    sums.s0   = 3;
    sums.sx   = -1;
    sums.sy   = -2;
    sums.sxx  = 1;
    sums.syy  = 4;
    sums.sxy  = 2;
    FeatureSteps steps;
    Features features = solve_features(sums, &steps);
    CHECK_EQ(steps.cx, int64_t(-21846));
    CHECK_EQ(steps.cy, int64_t(-43691));
    CHECK_EQ(features.x, 100 * 256 + 128 - 85);
    CHECK_EQ(features.y, 100 * 256 + 128 - 171);
}
