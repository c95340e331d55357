// ===========================================================================
// gen_scenario.h
// Scenario files and the generated input directory
// ===========================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "file_io.h"
#include "gen_clusters.h"
#include "gen_coefficients.h"

namespace mfx {

struct ScenarioAction {
    double      time_us     = 0.0;
    std::string kind;
    int         pair        = 0;
    double      duration_us = 0.0;
    std::string domain;
};

// Words with a wrong CRC sent back to back on one pair, from the first slot
// at or after time_us
struct CrcErrors {
    double time_us = 0.0;
    int    pair    = 0;
    int    count   = 1;
};

// Hits of one pixel each, placed by hand: count hits period_us apart from
// start_us, the column stepping from first_col, each read out readout_us
// after its time, on the given pair of the chip or on either when pair is -1
struct HitSeries {
    double start_us   = 0.0;
    double period_us  = 1.0;
    int    count      = 0;
    int    chip       = 0;
    int    row        = 0;
    int    first_col  = 0;
    int    col_step   = 0;
    double energy_kev = 20.0;
    double readout_us = 0.25;
    int    pair       = -1;
};

struct Scenario {
    uint64_t seed             = 1;
    uint64_t coefficient_seed = 1;
    double   duration_us      = 100.0;
    double   lead_us          = 64.0;
    double   occupancy        = 1.0;
    int      chips            = 8;
    double   photon_weight    = 1.0;
    double   track_weight     = 0.0;

    ClusterParameters cluster;
    CoefficientSpread spread;

    double disorder_us        = 6.4;
    int    chip_queue         = 1024;
    double chip_threshold_kev = 0.5;
    double walk_fine          = 24.0;

    bool   triggered            = false;
    double trigger_rate_khz     = 0.0;
    double beam_period_us       = 0.0;
    double beam_width_us        = 0.0;
    double beam_phase_us        = 0.0;
    bool   beam_trigger         = false;
    double beam_trigger_delay_us = 0.2;

    std::vector<RegisterWrite>  registers;
    std::vector<ScenarioAction> actions;
    std::vector<HitSeries>      hit_series;
    std::vector<CrcErrors>      crc_errors;
};

// Throws std::runtime_error with the file and line on a bad key or value.
Scenario read_scenario(const std::string& path);

struct GenerationSummary {
    uint64_t clusters = 0;
    uint64_t hits     = 0;
    uint64_t dropped  = 0;
    uint64_t slots    = 0;
    uint64_t triggers = 0;
};

GenerationSummary generate_scenario(const Scenario& scenario, const std::string& directory);

}  // namespace mfx
