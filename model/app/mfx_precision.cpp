// ===========================================================================
// mfx_precision.cpp
// Fixed-point chain against double precision on isolated clusters
// ===========================================================================

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "cluster_builder.h"
#include "feature_solver.h"
#include "gen_clusters.h"
#include "gen_coefficients.h"
#include "inversion.h"
#include "ordering_buffer.h"
#include "record.h"
#include "registers.h"

using namespace mfx;

namespace {

constexpr double kEnergyBar       = 0.005;
constexpr double kCentroidBar     = 1.0 / 64.0;
constexpr double kTarget          = 0.99;
constexpr double kChipThreshold   = 0.5;
constexpr double kFinePerTickReal = 16.0;

struct Tally {
    const char* name            = "";
    uint64_t    clusters        = 0;
    uint64_t    energy_within   = 0;
    uint64_t    centroid_within = 0;
    uint64_t    both_within     = 0;
    uint64_t    split_by_store  = 0;
    uint64_t    split_by_gap    = 0;
    uint64_t    whole           = 0;
    uint64_t    whole_within    = 0;
    double      worst_energy    = 0.0;
    double      worst_centroid  = 0.0;
};

struct Outcome {
    bool   counted   = false;
    int    pixels    = 0;
    int    records   = 0;
    double fixed_energy = 0, fixed_x = 0, fixed_y = 0;
    double exact_energy_sum = 0, exact_x = 0, exact_y = 0;
    uint8_t flags = 0;
    bool   store_split = false;
};

class Bench {
public:
    Bench(uint64_t seed) : coefficients_(seed, CoefficientSpread()), random_(seed) {}

    Outcome run(const GeneratedCluster& cluster, uint64_t index);
    Random& random() { return random_; }

private:
    CoefficientMap coefficients_;
    Registers      registers_;
    Random         random_;
};

Outcome Bench::run(const GeneratedCluster& cluster, uint64_t index) {
    Outcome  outcome;
    unsigned chip      = unsigned(index % 8);
    uint32_t base_tick = uint32_t(64 * (1000 + 8 * index) + random_.below(48));

    // Chip hits in readout order, sent alternately on the two pairs
    struct Pending {
        OrderedItem item;
        double      readout;
    };
    std::vector<Pending> hits;
    double exact_sum = 0, exact_sx = 0, exact_sy = 0;
    for (const Deposit& deposit : cluster.deposits) {
        const PixelCoefficients& pixel = coefficients_.pixel(chip, unsigned(deposit.row), unsigned(deposit.col));
        int tot = chip_tot(pixel, deposit.energy, kChipThreshold);
        if (tot < 0)
            continue;

        Pending hit;
        double walk    = std::min(48.0, 24.0 / std::max(0.5, deposit.energy - pixel.t));
        uint64_t fine  = uint64_t(base_tick) * 16 + uint64_t(std::llround(walk));
        hit.item.col   = uint8_t(deposit.col);
        hit.item.row   = uint8_t(deposit.row);
        hit.item.tot   = uint16_t(tot);
        hit.item.time  = fine & ((uint64_t(1) << 36) - 1);
        hit.readout    = double(fine) + kFinePerTickReal * tot + random_.uniform(0.0, 256.0);
        hits.push_back(hit);

        // Double-precision chain with its own threshold
        if (pixel.mask)
            continue;
        double energy = exact_energy(pixel, double(tot));
        if (energy * 256.0 < double(registers_.threshold[chip]))
            continue;
        exact_sum += energy;
        exact_sx  += energy * (deposit.col + 0.5);
        exact_sy  += energy * (deposit.row + 0.5);
    }
    std::stable_sort(hits.begin(), hits.end(),
                     [](const Pending& a, const Pending& b) { return a.readout < b.readout; });

    // Fixed-point chain through the ordering buffer
    OrderingBuffer           buffer(registers_.release_delay, base_tick >> 6);
    std::vector<OrderedItem> ordered;
    for (size_t position = 0; position < hits.size(); ++position)
        buffer.insert(int(position & 1), hits[position].item, ordered);
    for (int bucket = 0; bucket < 4; ++bucket)
        buffer.release(ordered);

    ClusterBuilder           builder(registers_.join_time);
    std::vector<ClusterSums> closed;
    for (const OrderedItem& item : ordered) {
        CalibratedItem calibrated;
        uint32_t address = sram_address(chip, item.row, item.col);
        SramWord word    = pack_sram_word_for(address, quantize_coefficients(
                                                           coefficients_.pixel(chip, item.row, item.col)));
        InversionOutcome result = calibrate(chip, item, word, registers_.threshold[chip], calibrated);
        if (result == InversionOutcome::Masked || result == InversionOutcome::BelowThreshold)
            continue;
        builder.process(calibrated, closed);
    }

    if (exact_sum <= 0 && closed.empty())
        return outcome;

    outcome.counted = true;
    outcome.pixels  = int(hits.size());
    outcome.records = int(closed.size());
    if (exact_sum > 0) {
        outcome.exact_energy_sum = exact_sum;
        outcome.exact_x          = exact_sx / exact_sum;
        outcome.exact_y          = exact_sy / exact_sum;
    }
    if (!closed.empty()) {
        Features features    = solve_features(closed.front());
        outcome.fixed_energy = features.energy / 64.0;
        outcome.fixed_x      = features.x / 256.0;
        outcome.fixed_y      = features.y / 256.0;
        outcome.flags        = uint8_t(closed.front().flags | features.flags);
    }
    for (const ClusterSums& sums : closed)
        outcome.store_split |= (sums.flags & kFlagSplit) != 0;
    return outcome;
}

void tally(Tally& tally, const Outcome& outcome, const char* kind, uint64_t index, std::vector<std::string>& outside) {
    ++tally.clusters;
    bool single   = outcome.records == 1 && outcome.exact_energy_sum > 0;
    double error  = single ? std::fabs(outcome.fixed_energy - outcome.exact_energy_sum) / outcome.exact_energy_sum : 1e9;
    double dx     = single ? std::fabs(outcome.fixed_x - outcome.exact_x) : 1e9;
    double dy     = single ? std::fabs(outcome.fixed_y - outcome.exact_y) : 1e9;
    bool energy   = error <= kEnergyBar;
    bool centroid = dx <= kCentroidBar && dy <= kCentroidBar;

    tally.energy_within   += energy;
    tally.centroid_within += centroid;
    tally.both_within     += energy && centroid;
    if (outcome.records > 1 && outcome.store_split)
        ++tally.split_by_store;
    else if (outcome.records > 1)
        ++tally.split_by_gap;
    if (outcome.records == 1) {
        ++tally.whole;
        tally.whole_within += energy && centroid;
        tally.worst_energy   = std::max(tally.worst_energy, error);
        tally.worst_centroid = std::max(tally.worst_centroid, std::max(dx, dy));
    }

    if (energy && centroid)
        return;
    char line[320];
    std::snprintf(line, sizeof line,
                  "%-8s %8llu pixels %4d records %2d flags %02x energy %10.4f %10.4f keV (%+.4f %%) "
                  "x %9.4f %9.4f y %9.4f %9.4f",
                  kind, static_cast<unsigned long long>(index), outcome.pixels, outcome.records, outcome.flags,
                  outcome.fixed_energy, outcome.exact_energy_sum,
                  outcome.exact_energy_sum > 0
                      ? 100.0 * (outcome.fixed_energy - outcome.exact_energy_sum) / outcome.exact_energy_sum
                      : 0.0,
                  outcome.fixed_x, outcome.exact_x, outcome.fixed_y, outcome.exact_y);
    outside.push_back(line);
}

void print_tally(const Tally& tally) {
    double count = double(tally.clusters ? tally.clusters : 1);
    double whole = double(tally.whole ? tally.whole : 1);
    std::printf("%-9s %8llu %9.3f %9.3f %9.3f %8llu %8llu %8llu %9.3f\n", tally.name,
                static_cast<unsigned long long>(tally.clusters), 100.0 * double(tally.energy_within) / count,
                100.0 * double(tally.centroid_within) / count, 100.0 * double(tally.both_within) / count,
                static_cast<unsigned long long>(tally.split_by_store),
                static_cast<unsigned long long>(tally.split_by_gap), static_cast<unsigned long long>(tally.whole),
                100.0 * double(tally.whole_within) / whole);
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 4) {
        std::fprintf(stderr, "usage: mfx_precision N_PHOTON N_TRACK SEED\n");
        return 2;
    }
    uint64_t photons = std::strtoull(argv[1], nullptr, 10);
    uint64_t tracks  = std::strtoull(argv[2], nullptr, 10);
    uint64_t seed    = std::strtoull(argv[3], nullptr, 10);

    Bench             bench(seed);
    ClusterParameters parameters;
    parameters.track_min = 2;
    parameters.track_max = 512;

    Tally photon_tally;
    Tally track_tally;
    Tally kind_tally[3];
    photon_tally.name  = "photon";
    track_tally.name   = "track";
    kind_tally[0].name = "straight";
    kind_tally[1].name = "diagonal";
    kind_tally[2].name = "curled";
    std::vector<std::string> outside;
    std::vector<std::string> kind_lines;

    // Clusters with no pixel above either threshold are not counted
    uint64_t index = 0;
    for (uint64_t made = 0; made < photons; ++index) {
        GeneratedCluster cluster = make_photon(bench.random(), parameters);
        Outcome outcome = bench.run(cluster, index);
        if (!outcome.counted)
            continue;
        tally(photon_tally, outcome, "photon", index, outside);
        ++made;
    }
    for (uint64_t made = 0; made < tracks; ++index) {
        GeneratedCluster cluster = make_track(bench.random(), parameters);
        Outcome outcome = bench.run(cluster, index);
        if (!outcome.counted)
            continue;
        tally(track_tally, outcome, cluster_kind_name(cluster.kind), index, outside);
        tally(kind_tally[int(cluster.kind) - 1], outcome, cluster_kind_name(cluster.kind), index, kind_lines);
        ++made;
    }

    std::printf("mfx_precision %llu %llu %llu\n", static_cast<unsigned long long>(photons),
                static_cast<unsigned long long>(tracks), static_cast<unsigned long long>(seed));
    std::printf("%-9s %8s %9s %9s %9s %8s %8s %8s %9s\n", "kind", "clusters", "energy%", "centroid%", "both%",
                "store", "gap", "whole", "whole%");
    print_tally(photon_tally);
    print_tally(track_tally);
    for (const Tally& kind : kind_tally)
        print_tally(kind);
    for (const Tally* kind : {&photon_tally, &track_tally})
        std::printf("%-9s largest error when whole: energy %.4f %%, centroid %.5f pixel\n", kind->name,
                    100.0 * kind->worst_energy, kind->worst_centroid);
    std::printf("outside: %zu clusters\n", outside.size());
    for (const std::string& line : outside)
        std::printf("%s\n", line.c_str());

    bool met = true;
    for (const Tally* kind : {&photon_tally, &track_tally}) {
        if (kind->clusters == 0)
            continue;
        met &= double(kind->energy_within) >= kTarget * double(kind->clusters);
        met &= double(kind->centroid_within) >= kTarget * double(kind->clusters);
    }
    std::printf("target 99 %% in energy and in centroid per kind: %s\n", met ? "met" : "NOT met");
    return met ? 0 : 1;
}
