// ===========================================================================
// gen_scenario.cpp
// Scenario files and the generated input directory
// ===========================================================================

#include "gen_scenario.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "chain.h"
#include "code8b10b.h"
#include "gen_chip.h"
#include "hit_word.h"
#include "registers.h"
#include "time36.h"

namespace mfx {

namespace {

constexpr double kFinePerUs = 640.0;

std::string trim(const std::string& text) {
    size_t start = text.find_first_not_of(" \t\r");
    if (start == std::string::npos)
        return "";
    size_t end = text.find_last_not_of(" \t\r");
    return text.substr(start, end - start + 1);
}

// ---------------------------------------------------------------------------
// Scenario parsing
// ---------------------------------------------------------------------------
class Parser {
public:
    Parser(const std::string& path, size_t line) : path_(path), line_(line) {}

    [[noreturn]] void fail(const std::string& reason) const {
        throw std::runtime_error(path_ + ":" + std::to_string(line_) + ": " + reason);
    }

    double number(const std::string& text) const {
        try {
            size_t used  = 0;
            double value = std::stod(text, &used);
            if (used != text.size())
                fail("bad number " + text);
            return value;
        } catch (const std::logic_error&) {
            fail("bad number " + text);
        }
    }

    uint64_t integer(const std::string& text) const {
        try {
            size_t   used  = 0;
            uint64_t value = std::stoull(text, &used, 0);
            if (used != text.size())
                fail("bad integer " + text);
            return value;
        } catch (const std::logic_error&) {
            fail("bad integer " + text);
        }
    }

    std::vector<std::string> words(const std::string& text, size_t count) const {
        return words(text, count, count);
    }

    std::vector<std::string> words(const std::string& text, size_t least, size_t most) const {
        std::istringstream stream(text);
        std::vector<std::string> parts;
        std::string part;
        while (stream >> part)
            parts.push_back(part);
        if (parts.size() < least || parts.size() > most)
            fail(least == most ? "expected " + std::to_string(least) + " values"
                               : "expected " + std::to_string(least) + " to " + std::to_string(most) + " values");
        return parts;
    }

private:
    std::string path_;
    size_t      line_;
};

void apply(Scenario& scenario, const std::string& key, const std::string& value, const Parser& parser) {
    ClusterParameters& cluster = scenario.cluster;

    if (key == "seed")                       scenario.seed = parser.integer(value);
    else if (key == "coefficient_seed")      scenario.coefficient_seed = parser.integer(value);
    else if (key == "duration_us")           scenario.duration_us = parser.number(value);
    else if (key == "lead_us") {
        scenario.lead_us = parser.number(value);
        if (scenario.lead_us < 1.0)
            parser.fail("lead_us is at least 1");
    }
    else if (key == "occupancy")             scenario.occupancy = parser.number(value);
    else if (key == "chips")                 scenario.chips = int(parser.integer(value));
    else if (key == "photons")               scenario.photon_weight = parser.number(value);
    else if (key == "tracks")                scenario.track_weight = parser.number(value);
    else if (key == "photon_min_kev")        cluster.photon_min_kev = parser.number(value);
    else if (key == "photon_max_kev")        cluster.photon_max_kev = parser.number(value);
    else if (key == "line_share")            cluster.line_share = parser.number(value);
    else if (key == "photon_sigma_min")      cluster.sigma_min = parser.number(value);
    else if (key == "photon_sigma_max")      cluster.sigma_max = parser.number(value);
    else if (key == "photon_pixels")         cluster.photon_pixels = int(parser.integer(value));
    else if (key == "track_straight")        cluster.straight_weight = parser.number(value);
    else if (key == "track_diagonal")        cluster.diagonal_weight = parser.number(value);
    else if (key == "track_curled")          cluster.curled_weight = parser.number(value);
    else if (key == "track_min")             cluster.track_min = int(parser.integer(value));
    else if (key == "track_max")             cluster.track_max = int(parser.integer(value));
    else if (key == "mip_kev")               cluster.mip_kev = parser.number(value);
    else if (key == "masked_per_chip")       scenario.spread.masked_per_chip = int(parser.integer(value));
    else if (key == "disorder_us")           scenario.disorder_us = parser.number(value);
    else if (key == "chip_queue")            scenario.chip_queue = int(parser.integer(value));
    else if (key == "chip_threshold_kev")    scenario.chip_threshold_kev = parser.number(value);
    else if (key == "trigger_rate_khz")      scenario.trigger_rate_khz = parser.number(value);
    else if (key == "beam_period_us")        scenario.beam_period_us = parser.number(value);
    else if (key == "beam_width_us")         scenario.beam_width_us = parser.number(value);
    else if (key == "beam_phase_us") {
        scenario.beam_phase_us = parser.number(value);
        if (scenario.beam_phase_us < 0.0)
            parser.fail("beam_phase_us is at least 0");
    }
    else if (key == "beam_trigger")          scenario.beam_trigger = parser.integer(value) != 0;
    else if (key == "beam_trigger_delay_us") scenario.beam_trigger_delay_us = parser.number(value);
    else if (key == "mode") {
        if (value == "data")
            scenario.triggered = false;
        else if (value == "triggered")
            scenario.triggered = true;
        else
            parser.fail("mode is data or triggered");
    } else if (key == "drop") {
        std::vector<std::string> parts = parser.words(value, 3);
        ScenarioAction action;
        action.kind        = "drop";
        action.time_us     = parser.number(parts[0]);
        action.pair        = int(parser.integer(parts[1]));
        action.duration_us = parser.number(parts[2]);
        if (action.pair < 0 || action.pair > 15)
            parser.fail("pair out of range");
        scenario.actions.push_back(action);
    } else if (key == "refloss") {
        std::vector<std::string> parts = parser.words(value, 2);
        ScenarioAction action;
        action.kind        = "refloss";
        action.time_us     = parser.number(parts[0]);
        action.duration_us = parser.number(parts[1]);
        scenario.actions.push_back(action);
    } else if (key == "t0_soft" || key == "t0_pulse") {
        ScenarioAction action;
        action.kind    = key;
        action.time_us = parser.number(value);
        if (std::llround(action.time_us * 1000.0) % 25 != 0)
            parser.fail(key + " lies on a tick, a multiple of 0.025 us");
        scenario.actions.push_back(action);
    } else if (key == "crc_error") {
        std::vector<std::string> parts = parser.words(value, 3);
        CrcErrors errors;
        errors.time_us = parser.number(parts[0]);
        errors.pair    = int(parser.integer(parts[1]));
        errors.count   = int(parser.integer(parts[2]));
        if (errors.pair < 0 || errors.pair > 15)
            parser.fail("pair out of range");
        if (errors.count < 1 || errors.time_us < 0.0)
            parser.fail("crc_error takes a time of at least 0 and one word or more");
        scenario.crc_errors.push_back(errors);
    } else if (key == "hit_series") {
        std::vector<std::string> parts = parser.words(value, 9, 10);
        HitSeries series;
        series.start_us   = parser.number(parts[0]);
        series.period_us  = parser.number(parts[1]);
        series.count      = int(parser.integer(parts[2]));
        series.chip       = int(parser.integer(parts[3]));
        series.row        = int(parser.integer(parts[4]));
        series.first_col  = int(parser.integer(parts[5]));
        series.col_step   = int(parser.integer(parts[6]));
        series.energy_kev = parser.number(parts[7]);
        series.readout_us = parser.number(parts[8]);
        if (parts.size() == 10) {
            series.pair = int(parser.integer(parts[9]));
            if (series.pair != 0 && series.pair != 1)
                parser.fail("hit_series pair is 0 or 1");
        }
        if (series.chip < 0 || series.chip >= kChips || series.row < 0 || series.row > 255 ||
            series.first_col < 0 || series.first_col + series.col_step * (series.count - 1) > 255 ||
            series.first_col + series.col_step * (series.count - 1) < 0)
            parser.fail("hit_series leaves the chip");
        scenario.hit_series.push_back(series);
    } else if (key == "reset") {
        std::vector<std::string> parts = parser.words(value, 2);
        ScenarioAction action;
        action.kind    = "reset";
        action.time_us = parser.number(parts[0]);
        action.domain  = parts[1];
        scenario.actions.push_back(action);
    } else if (key.rfind("register.", 0) == 0) {
        uint32_t address = 0;
        if (!register_address(key.substr(9), address))
            parser.fail("unknown register " + key.substr(9));
        scenario.registers.push_back(RegisterWrite{address, uint32_t(parser.integer(value))});
    } else {
        parser.fail("unknown key " + key);
    }
}

// ---------------------------------------------------------------------------
// Generation functions
// ---------------------------------------------------------------------------
struct TruthCluster {
    int         chip = 0;
    ClusterKind kind = ClusterKind::Photon;
    uint64_t    time = 0;
};

bool in_beam(const Scenario& scenario, double time_us) {
    if (scenario.beam_period_us <= 0)
        return true;
    double offset = std::fmod(time_us - scenario.beam_phase_us, scenario.beam_period_us);
    if (offset < 0.0)
        offset += scenario.beam_period_us;
    return offset < scenario.beam_width_us;
}

// Moves a time outside the beam to the start of the next pulse
double next_in_beam(const Scenario& scenario, double time_us) {
    if (in_beam(scenario, time_us))
        return time_us;
    return (std::floor((time_us - scenario.beam_phase_us) / scenario.beam_period_us) + 1.0) *
           scenario.beam_period_us + scenario.beam_phase_us;
}

std::vector<uint64_t> make_triggers(const Scenario& scenario, double start_us, double end_us) {
    Random random = Random(scenario.seed).fork(1000);
    std::vector<double> times_us;

    if (scenario.beam_trigger && scenario.beam_period_us > 0) {
        double pulse = std::ceil((start_us - scenario.beam_phase_us) / scenario.beam_period_us) *
                       scenario.beam_period_us + scenario.beam_phase_us;
        for (; pulse < end_us; pulse += scenario.beam_period_us)
            times_us.push_back(pulse + scenario.beam_trigger_delay_us);
    }
    if (scenario.trigger_rate_khz > 0) {
        double mean_us = 1000.0 / scenario.trigger_rate_khz;
        for (double time = start_us + random.exponential(mean_us); time < end_us;
             time += random.exponential(mean_us))
            times_us.push_back(time);
    }
    std::sort(times_us.begin(), times_us.end());

    // Sampled at 6.25 ns, at least 50 ns apart
    std::vector<uint64_t> triggers;
    for (double time : times_us) {
        uint64_t fine = uint64_t(std::llround(time * kFinePerUs / 4.0)) * 4;
        if (!triggers.empty() && fine < triggers.back() + 32)
            continue;
        triggers.push_back(fine);
    }
    return triggers;
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* pattern, ...) {
    char text[256];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}

}  // namespace

Scenario read_scenario(const std::string& path) {
    std::ifstream stream(path);
    if (!stream)
        throw std::runtime_error(path + ": cannot open");

    Scenario    scenario;
    std::string line;
    size_t      number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::string text = trim(line.substr(0, line.find('#')));
        if (text.empty())
            continue;
        Parser parser(path, number);
        size_t equals = text.find('=');
        if (equals == std::string::npos)
            parser.fail("expected key = value");
        apply(scenario, trim(text.substr(0, equals)), trim(text.substr(equals + 1)), parser);
    }
    return scenario;
}

GenerationSummary generate_scenario(const Scenario& scenario, const std::string& directory) {
    GenerationSummary summary;
    const std::string prefix = directory + "/";

    Registers registers;
    registers.mode = scenario.triggered ? 1 : 0;
    for (const RegisterWrite& write : scenario.registers)
        registers.write(write.address, write.data);

    // Coefficients and SRAM image
    CoefficientMap coefficients(scenario.coefficient_seed, scenario.spread);
    write_sram_file(prefix + "sram.hex", coefficients.sram_image());

    const uint64_t lead_slots = uint64_t(std::llround(scenario.lead_us * kFinePerUs / double(kFinePerSlot)));
    const double   start_us   = double(lead_slots) * double(kFinePerSlot) / kFinePerUs;
    const double end_us   = start_us + scenario.duration_us;
    const double disorder = scenario.disorder_us * kFinePerUs;

    std::array<std::vector<uint16_t>, kPairs> pairs;
    std::vector<TruthCluster>                 truth_clusters;
    std::vector<std::vector<ChipHit>>         chip_hits(kChips);

    // Clusters and chip hits
    for (int chip = 0; chip < kChips; ++chip) {
        if (chip >= scenario.chips || scenario.occupancy <= 0)
            continue;
        Random random = Random(scenario.seed).fork(uint64_t(chip));
        double hits_per_us = scenario.occupancy;
        double time_us     = start_us + random.exponential(1.0 / hits_per_us);
        double weights     = scenario.photon_weight + scenario.track_weight;

        for (;;) {
            time_us = next_in_beam(scenario, time_us);
            if (time_us >= end_us)
                break;

            bool photon = random.uniform() * weights < scenario.photon_weight;
            GeneratedCluster cluster = photon ? make_photon(random, scenario.cluster)
                                              : make_track(random, scenario.cluster);

            uint64_t cluster_time = uint64_t(std::llround(time_us * kFinePerUs));
            int      cluster_id   = int(truth_clusters.size());
            int      sent         = 0;
            for (const Deposit& deposit : cluster.deposits) {
                const PixelCoefficients& pixel = coefficients.pixel(unsigned(chip), unsigned(deposit.row),
                                                                    unsigned(deposit.col));
                int tot = chip_tot(pixel, deposit.energy, scenario.chip_threshold_kev);
                if (tot < 0)
                    continue;

                // Time walk, then readout after the ToT ends, within the disorder bound
                double   walk = std::min(48.0, scenario.walk_fine / std::max(0.5, deposit.energy - pixel.t));
                ChipHit  hit;
                hit.cluster = cluster_id;
                hit.col     = deposit.col;
                hit.row     = deposit.row;
                hit.tot     = tot;
                hit.energy  = deposit.energy;
                hit.toa     = cluster_time + uint64_t(std::llround(walk));
                double delay = std::min(disorder, 16.0 * tot + random.uniform(0.0, 256.0));
                hit.readout = hit.toa + uint64_t(delay);
                chip_hits[chip].push_back(hit);
                ++sent;
            }
            truth_clusters.push_back(TruthCluster{chip, cluster.kind, cluster_time});
            time_us += random.exponential(double(std::max(sent, 1)) / hits_per_us);
        }
    }

    // Hits placed by hand, each a cluster of its own
    for (const HitSeries& series : scenario.hit_series) {
        for (int index = 0; index < series.count; ++index) {
            Deposit deposit;
            deposit.col    = series.first_col + index * series.col_step;
            deposit.row    = series.row;
            deposit.energy = series.energy_kev;
            const PixelCoefficients& pixel = coefficients.pixel(unsigned(series.chip), unsigned(deposit.row),
                                                                unsigned(deposit.col));
            int tot = chip_tot(pixel, deposit.energy, scenario.chip_threshold_kev);
            if (tot < 0)
                throw std::runtime_error("hit_series: a hit lies below the chip threshold");

            uint64_t time = uint64_t(std::llround((series.start_us + index * series.period_us) * kFinePerUs));
            ChipHit  hit;
            hit.cluster = int(truth_clusters.size());
            hit.col     = deposit.col;
            hit.row     = deposit.row;
            hit.tot     = tot;
            hit.energy  = deposit.energy;
            hit.toa     = time;
            hit.readout = time + uint64_t(std::llround(series.readout_us * kFinePerUs));
            hit.only    = series.pair;
            chip_hits[size_t(series.chip)].push_back(hit);
            truth_clusters.push_back(TruthCluster{series.chip, ClusterKind::Photon, time});
        }
    }

    // A chip stamps a hit with its own time, which restarts at every T0
    std::vector<uint64_t> zeros;
    for (const ScenarioAction& action : scenario.actions)
        if (action.kind == "t0_soft" || action.kind == "t0_pulse")
            zeros.push_back(uint64_t(std::llround(action.time_us * 1000.0)) / 25 * kFinePerTick);
    std::sort(zeros.begin(), zeros.end());
    for (auto& hits : chip_hits)
        for (ChipHit& hit : hits)
            for (uint64_t zero : zeros)
                if (hit.toa >= zero)
                    hit.zero = zero;

    // Chip queues and pair characters
    for (int chip = 0; chip < kChips; ++chip) {
        ChipEmission emission = emit_chip(chip_hits[chip], lead_slots, size_t(scenario.chip_queue));
        pairs[2 * chip]     = std::move(emission.pairs[0]);
        pairs[2 * chip + 1] = std::move(emission.pairs[1]);
        summary.dropped += emission.dropped;
        summary.hits    += chip_hits[chip].size() - emission.dropped;
    }

    // Words with a wrong CRC, only where the pair is idle
    for (const CrcErrors& errors : scenario.crc_errors) {
        std::vector<uint16_t>& characters = pairs[size_t(errors.pair)];
        uint64_t first = (uint64_t(std::llround(errors.time_us * 1000.0)) * 32 + 999) / 1000;
        uint64_t last  = first + 8 * uint64_t(errors.count);
        pad_pair(characters, last);
        for (uint64_t slot = first == 0 ? 0 : first - 1; slot < last; ++slot)
            if (characters[slot] != kK28_5)
                throw std::runtime_error(format("crc_error at %.3f us: pair %d is not idle there", errors.time_us,
                                                errors.pair));
        uint64_t word = pack_hit(HitFields()) ^ 0xFF;
        for (uint64_t slot = first; slot < last; ++slot)
            characters[slot] = uint16_t((word >> (8 * (7 - (slot - first) % 8))) & 0xFF);
    }

    // Idle tail long enough for every cluster to close
    uint64_t used = uint64_t(std::ceil(end_us * kFinePerUs / double(kFinePerSlot)));
    for (const auto& characters : pairs)
        used = std::max<uint64_t>(used, characters.size());
    uint64_t tail_fine = (uint64_t(registers.release_delay) + 3 * 64) * kFinePerTick +
                         registers.join_time + uint64_t(2.0 * kFinePerUs);
    summary.slots = used + (tail_fine + kFinePerSlot - 1) / kFinePerSlot;
    for (int pair = 0; pair < kPairs; ++pair) {
        pad_pair(pairs[pair], summary.slots);
        write_pair_file(prefix + pair_file_name(pair), pairs[pair]);
    }

    // Truth over the pixels the image can see, deposited and from the integer ToT
    struct Sums {
        double energy = 0.0, x = 0.0, y = 0.0;
        double tot_energy = 0.0, tot_x = 0.0, tot_y = 0.0;
        int    pixels = 0;
    };
    std::vector<Sums> sums(truth_clusters.size());
    for (int chip = 0; chip < kChips; ++chip) {
        for (const ChipHit& hit : chip_hits[chip]) {
            const PixelCoefficients& pixel = coefficients.pixel(unsigned(chip), unsigned(hit.row), unsigned(hit.col));
            if (hit.dropped || pixel.mask)
                continue;
            Sums&  cluster  = sums[size_t(hit.cluster)];
            double inverted = exact_energy(pixel, double(hit.tot));
            cluster.energy     += hit.energy;
            cluster.x          += hit.energy * (hit.col + 0.5);
            cluster.y          += hit.energy * (hit.row + 0.5);
            cluster.tot_energy += inverted;
            cluster.tot_x      += inverted * (hit.col + 0.5);
            cluster.tot_y      += inverted * (hit.row + 0.5);
            ++cluster.pixels;
        }
    }
    std::vector<std::string> truth;
    truth.push_back("# cluster chip kind time_fine pixels energy_kev x y tot_energy_kev tot_x tot_y");
    for (size_t index = 0; index < truth_clusters.size(); ++index) {
        const Sums& cluster = sums[index];
        if (cluster.pixels == 0)
            continue;
        const TruthCluster& origin = truth_clusters[index];
        truth.push_back(format("%zu %d %s %llu %d %.9f %.9f %.9f %.9f %.9f %.9f", index, origin.chip,
                               cluster_kind_name(origin.kind), static_cast<unsigned long long>(origin.time),
                               cluster.pixels, cluster.energy, cluster.x / cluster.energy,
                               cluster.y / cluster.energy, cluster.tot_energy, cluster.tot_x / cluster.tot_energy,
                               cluster.tot_y / cluster.tot_energy));
        ++summary.clusters;
    }
    write_lines(prefix + "truth.txt", truth);

    // Triggers
    std::vector<uint64_t> triggers = make_triggers(scenario, start_us, end_us);
    std::vector<std::string> trigger_lines;
    for (uint64_t trigger : triggers)
        trigger_lines.push_back(std::to_string(trigger));
    write_lines(prefix + "triggers.txt", trigger_lines);
    summary.triggers = triggers.size();

    // Register writes
    std::vector<std::string> config;
    config.push_back(format("%04x %08x", kRegisterMode, registers.mode));
    config.push_back(format("%04x %08x", kRegisterReleaseDelay, registers.release_delay));
    config.push_back(format("%04x %08x", kRegisterJoinTime, registers.join_time));
    config.push_back(format("%04x %08x", kRegisterWindowPre, registers.window_pre));
    config.push_back(format("%04x %08x", kRegisterWindowWidth, registers.window_width));
    config.push_back(format("%04x %08x", kRegisterTriggerRetain, registers.trigger_retain));
    config.push_back(format("%04x %08x", kRegisterBusyOrderHigh, registers.busy_order_high));
    config.push_back(format("%04x %08x", kRegisterBusyOrderLow, registers.busy_order_low));
    for (int chip = 0; chip < kChips; ++chip)
        config.push_back(format("%04x %08x", kRegisterThreshold + 4 * chip, registers.threshold[chip]));
    for (const RegisterWrite& write : scenario.registers) {
        bool known = false;
        for (uint32_t address : {kRegisterMode, kRegisterReleaseDelay, kRegisterJoinTime, kRegisterWindowPre,
                                 kRegisterWindowWidth, kRegisterTriggerRetain, kRegisterBusyOrderHigh,
                                 kRegisterBusyOrderLow})
            known |= write.address == address;
        known |= write.address >= kRegisterThreshold && write.address < kRegisterThreshold + 32;
        if (!known)
            config.push_back(format("%04x %08x", write.address, write.data));
    }
    write_lines(prefix + "config.txt", config);

    // Testbench actions
    std::vector<ScenarioAction> actions = scenario.actions;
    std::stable_sort(actions.begin(), actions.end(),
                     [](const ScenarioAction& a, const ScenarioAction& b) { return a.time_us < b.time_us; });
    std::vector<std::string> events;
    for (const ScenarioAction& action : actions) {
        auto ns = [](double us) { return static_cast<unsigned long long>(std::llround(us * 1000.0)); };
        if (action.kind == "drop")
            events.push_back(format("%llu drop %d %llu", ns(action.time_us), action.pair,
                                    ns(action.time_us + action.duration_us)));
        else if (action.kind == "t0_soft" || action.kind == "t0_pulse")
            events.push_back(format("%llu %s", ns(action.time_us), action.kind.c_str()));
        else if (action.kind == "refloss")
            events.push_back(format("%llu refloss %llu", ns(action.time_us), ns(action.time_us + action.duration_us)));
        else
            events.push_back(format("%llu reset %s", ns(action.time_us), action.domain.c_str()));
    }
    write_lines(prefix + "events.txt", events);
    return summary;
}

}  // namespace mfx
