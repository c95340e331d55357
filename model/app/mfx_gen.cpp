// ===========================================================================
// mfx_gen.cpp
// Writes the input directory of one scenario
// ===========================================================================

#include <cstdio>
#include <exception>
#include <string>
#include <sys/stat.h>

#include "gen_scenario.h"

using namespace mfx;

int main(int argc, char** argv) {
    if (argc != 3) {
        std::fprintf(stderr, "usage: mfx_gen SCENARIO OUTDIR\n");
        return 2;
    }

    try {
        Scenario scenario = read_scenario(argv[1]);
        mkdir(argv[2], 0755);
        GenerationSummary summary = generate_scenario(scenario, argv[2]);
        std::printf("mfx_gen: %llu clusters, %llu hits sent, %llu dropped by the chips, "
                    "%llu triggers, %llu slots per pair\n",
                    static_cast<unsigned long long>(summary.clusters),
                    static_cast<unsigned long long>(summary.hits),
                    static_cast<unsigned long long>(summary.dropped),
                    static_cast<unsigned long long>(summary.triggers),
                    static_cast<unsigned long long>(summary.slots));
    } catch (const std::exception& error) {
        std::fprintf(stderr, "mfx_gen: %s\n", error.what());
        return 1;
    }
    return 0;
}
