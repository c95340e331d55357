// ===========================================================================
// gen_clusters.cpp
// Photon clusters and particle tracks as pixel deposits
// ===========================================================================

#include "gen_clusters.h"

#include <algorithm>
#include <cmath>
#include <map>

namespace mfx {

namespace {

constexpr double kPi        = 3.14159265358979323846;
constexpr double kChipSize  = 256.0;
constexpr double kPathStep  = 0.02;

// Fluorescence lines of common targets and the Am-241 gamma, keV
constexpr double kLines[] = {8.048, 8.905, 17.479, 19.608, 22.163, 24.942, 59.541};

double normal_integral(double value) { return 0.5 * std::erfc(-value / std::sqrt(2.0)); }

struct PathWalker {
    std::map<std::pair<int, int>, size_t> index;
    std::vector<Deposit>                  deposits;
    std::vector<double>                   lengths;

    // Returns false once the point leaves the chip
    bool step(double x, double y, double length) {
        if (x < 0 || y < 0 || x >= kChipSize || y >= kChipSize)
            return false;
        std::pair<int, int> pixel{int(x), int(y)};
        auto found = index.find(pixel);
        if (found == index.end()) {
            index.emplace(pixel, deposits.size());
            deposits.push_back(Deposit{pixel.first, pixel.second, 0.0});
            lengths.push_back(length);
        } else {
            lengths[found->second] += length;
        }
        return true;
    }
};

GeneratedCluster walk_track(Random& random, const ClusterParameters& parameters, ClusterKind kind, int pixels) {
    double x = random.uniform(0.0, kChipSize);
    double y = random.uniform(0.0, kChipSize);
    double direction;
    switch (kind) {
    case ClusterKind::Straight:
        direction = 0.5 * kPi * double(random.below(4)) + random.normal(0.0, 0.03);
        break;
    case ClusterKind::Diagonal:
        direction = 0.5 * kPi * double(random.below(4)) + random.uniform(0.2, 0.5 * kPi - 0.2);
        break;
    default:
        direction = random.uniform(0.0, 2.0 * kPi);
        break;
    }

    // Curled tracks spiral inwards with a radius set by the pixel count
    double radius    = std::max(3.0, random.uniform(0.10, 0.22) * double(pixels));
    double shrink    = random.uniform(0.0, 0.04);
    double turn_sign = random.below(2) ? 1.0 : -1.0;

    PathWalker walker;
    double     travelled = 0.0;
    double     limit     = 6.0 * double(pixels) + 10.0;
    while (int(walker.deposits.size()) <= pixels && travelled < limit) {
        if (!walker.step(x, y, kPathStep))
            break;
        if (int(walker.deposits.size()) > pixels) {
            walker.deposits.pop_back();
            walker.lengths.pop_back();
            break;
        }
        x += kPathStep * std::cos(direction);
        y += kPathStep * std::sin(direction);
        travelled += kPathStep;
        if (kind == ClusterKind::Curled) {
            direction += turn_sign * kPathStep / radius;
            radius = std::max(2.0, radius * (1.0 - shrink * kPathStep / radius));
        }
    }

    GeneratedCluster cluster;
    cluster.kind = kind;
    for (size_t index = 0; index < walker.deposits.size(); ++index) {
        Deposit deposit = walker.deposits[index];
        double  loss    = parameters.mip_kev + parameters.mip_width_kev * random.moyal();
        deposit.energy  = std::min(parameters.track_max_kev, walker.lengths[index] * std::max(0.0, loss));
        cluster.primary_energy += deposit.energy;
        cluster.deposits.push_back(deposit);
    }
    return cluster;
}

}  // namespace

const char* cluster_kind_name(ClusterKind kind) {
    switch (kind) {
    case ClusterKind::Photon:   return "photon";
    case ClusterKind::Straight: return "straight";
    case ClusterKind::Diagonal: return "diagonal";
    case ClusterKind::Curled:   return "curled";
    }
    return "unknown";
}

// ---------------------------------------------------------------------------
// Photon spectrum
// ---------------------------------------------------------------------------
// Lines, and a bremsstrahlung continuum (Kramers) hardened at low energy
double photon_energy(Random& random, const ClusterParameters& parameters) {
    const double low  = parameters.photon_min_kev;
    const double high = parameters.photon_max_kev;

    if (random.uniform() < parameters.line_share) {
        std::vector<double> lines;
        for (double line : kLines)
            if (line >= low && line <= high)
                lines.push_back(line);
        if (!lines.empty()) {
            double line = lines[random.below(lines.size())];
            return std::min(high, std::max(low, random.normal(line, 0.15)));
        }
    }

    for (;;) {
        double energy  = low * std::exp(random.uniform() * std::log(high / low));
        double density = (high - energy) / high * (1.0 - std::exp(-std::pow(energy / 8.0, 3.0)));
        if (random.uniform() < density)
            return energy;
    }
}

// ---------------------------------------------------------------------------
// Photon with charge sharing
// ---------------------------------------------------------------------------
GeneratedCluster make_photon(Random& random, const ClusterParameters& parameters) {
    GeneratedCluster cluster;
    cluster.kind           = ClusterKind::Photon;
    cluster.primary_energy = photon_energy(random, parameters);

    double x     = random.uniform(0.0, kChipSize);
    double y     = random.uniform(0.0, kChipSize);
    double sigma = random.uniform(parameters.sigma_min, parameters.sigma_max);
    if (parameters.photon_pixels > 0)
        sigma = std::max(sigma, 0.55);

    int centre_col = int(x);
    int centre_row = int(y);
    std::vector<Deposit> shares;
    for (int row = centre_row - 2; row <= centre_row + 2; ++row) {
        for (int col = centre_col - 2; col <= centre_col + 2; ++col) {
            if (col < 0 || row < 0 || col > 255 || row > 255)
                continue;
            double share_x = normal_integral((col + 1 - x) / sigma) - normal_integral((col - x) / sigma);
            double share_y = normal_integral((row + 1 - y) / sigma) - normal_integral((row - y) / sigma);
            double share   = share_x * share_y;
            if (share > 1e-6)
                shares.push_back(Deposit{col, row, share});
        }
    }

    if (parameters.photon_pixels > 0 && int(shares.size()) > parameters.photon_pixels) {
        std::stable_sort(shares.begin(), shares.end(),
                         [](const Deposit& a, const Deposit& b) { return a.energy > b.energy; });
        shares.resize(size_t(parameters.photon_pixels));
    }

    double total = 0.0;
    for (const Deposit& share : shares)
        total += share.energy;
    for (Deposit share : shares) {
        share.energy = cluster.primary_energy * share.energy / total;
        cluster.deposits.push_back(share);
    }
    return cluster;
}

// ---------------------------------------------------------------------------
// Tracks
// ---------------------------------------------------------------------------
GeneratedCluster make_track_of(Random& random, const ClusterParameters& parameters, ClusterKind kind, int pixels) {
    // Keep the longest of a few tries, since a track can leave the chip early
    GeneratedCluster best;
    for (int attempt = 0; attempt < 8; ++attempt) {
        GeneratedCluster cluster = walk_track(random, parameters, kind, pixels);
        if (cluster.deposits.size() > best.deposits.size())
            best = cluster;
        if (int(best.deposits.size()) >= pixels)
            break;
    }
    return best;
}

GeneratedCluster make_track(Random& random, const ClusterParameters& parameters) {
    double total = parameters.straight_weight + parameters.diagonal_weight + parameters.curled_weight;
    double pick  = random.uniform() * total;
    ClusterKind kind = ClusterKind::Curled;
    if (pick < parameters.straight_weight)
        kind = ClusterKind::Straight;
    else if (pick < parameters.straight_weight + parameters.diagonal_weight)
        kind = ClusterKind::Diagonal;

    double low    = std::log(double(std::max(1, parameters.track_min)));
    double high   = std::log(double(std::max(parameters.track_min, parameters.track_max)) + 0.999);
    int    pixels = int(std::exp(random.uniform(low, high)));
    pixels = std::min(std::max(pixels, parameters.track_min), parameters.track_max);
    return make_track_of(random, parameters, kind, pixels);
}

}  // namespace mfx
