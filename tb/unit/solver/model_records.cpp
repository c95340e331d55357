// ===========================================================================
// model_records.cpp
// Records of solver jobs from the bit-exact model
// ===========================================================================

// Reads jobs.hex as written by solver_cases.py and writes one cluster record
// a line, computed by the model's solve_features and pack_cluster_record.

#include <cstdint>
#include <fstream>
#include <iostream>
#include <string>

#include "feature_solver.h"
#include "record.h"
#include "stream.h"

namespace {

// ---------------------------------------------------------------------------
// Job fields
// ---------------------------------------------------------------------------
struct Job {
    uint8_t bits[43] = {};

    bool parse(const std::string& text) {
        if (text.size() != 85)
            return false;
        for (int nibble = 0; nibble < 85; ++nibble) {
            char c = text[84 - nibble];
            int value = (c >= '0' && c <= '9') ? c - '0' : (c >= 'a' && c <= 'f') ? c - 'a' + 10 : -1;
            if (value < 0)
                return false;
            for (int bit = 0; bit < 4; ++bit) {
                int index = 4 * nibble + bit;
                if (index < 340 && ((value >> bit) & 1))
                    bits[index / 8] |= uint8_t(1u << (index % 8));
            }
        }
        return true;
    }

    uint64_t field(int msb, int lsb) const {
        uint64_t value = 0;
        for (int index = msb; index >= lsb; --index)
            value = (value << 1) | ((bits[index / 8] >> (index % 8)) & 1u);
        return value;
    }

    int64_t signed_field(int msb, int lsb) const {
        int width = msb - lsb + 1;
        uint64_t value = field(msb, lsb);
        if ((value >> (width - 1)) & 1u)
            return int64_t(value) - (int64_t(1) << width);
        return int64_t(value);
    }
};

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) {
        std::cerr << "usage: model_records JOBS_HEX\n";
        return 2;
    }
    std::ifstream input(argv[1]);
    if (!input) {
        std::cerr << "cannot read " << argv[1] << "\n";
        return 2;
    }

    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        Job job;
        if (!job.parse(line)) {
            std::cerr << "bad job line " << number << "\n";
            return 2;
        }

        mfx::ClusterSums sums;
        sums.flags = uint8_t(job.field(325, 318));
        sums.count = uint16_t(job.field(317, 307));
        sums.col0  = uint8_t(job.field(306, 299));
        sums.row0  = uint8_t(job.field(298, 291));
        sums.first = job.field(290, 255);
        sums.s0    = int64_t(job.field(254, 224));
        sums.sx    = job.signed_field(223, 184);
        sums.sy    = job.signed_field(183, 144);
        sums.sxx   = job.signed_field(143, 96);
        sums.syy   = job.signed_field(95, 48);
        sums.sxy   = job.signed_field(47, 0);

        mfx::Features features = mfx::solve_features(sums);

        mfx::ClusterRecord record;
        record.chip   = uint8_t(job.field(339, 337));
        record.flags  = uint8_t(sums.flags | features.flags);
        record.count  = sums.count;
        record.x      = features.x;
        record.y      = features.y;
        record.energy = features.energy;
        record.time   = sums.first;
        record.major  = features.major;
        record.minor  = features.minor;
        record.angle  = features.angle;
        record.event  = uint16_t(job.field(336, 326));
        std::cout << mfx::pack_cluster_record(record).hex() << "\n";
        ++number;
    }
    return 0;
}
