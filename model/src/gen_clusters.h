// ===========================================================================
// gen_clusters.h
// Photon clusters and particle tracks as pixel deposits
// ===========================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "gen_random.h"

namespace mfx {

enum class ClusterKind { Photon, Straight, Diagonal, Curled };

const char* cluster_kind_name(ClusterKind kind);

struct Deposit {
    int    col    = 0;
    int    row    = 0;
    double energy = 0.0;
};

struct GeneratedCluster {
    ClusterKind          kind = ClusterKind::Photon;
    double               primary_energy = 0.0;
    std::vector<Deposit> deposits;
};

struct ClusterParameters {
    double photon_min_kev   = 3.0;
    double photon_max_kev   = 60.0;
    double line_share       = 0.45;
    double sigma_min        = 0.08;
    double sigma_max        = 0.35;
    int    photon_pixels    = 0;

    double straight_weight  = 1.0;
    double diagonal_weight  = 1.0;
    double curled_weight    = 1.0;
    int    track_min        = 2;
    int    track_max        = 64;
    double mip_kev          = 16.0;
    double mip_width_kev    = 1.2;
    double track_max_kev    = 1500.0;
};

double photon_energy(Random& random, const ClusterParameters& parameters);
GeneratedCluster make_photon(Random& random, const ClusterParameters& parameters);
GeneratedCluster make_track(Random& random, const ClusterParameters& parameters);

// Track of exactly this kind and target pixel count, for tests and precision runs
GeneratedCluster make_track_of(Random& random, const ClusterParameters& parameters, ClusterKind kind, int pixels);

}  // namespace mfx
