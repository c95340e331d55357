// ===========================================================================
// mfx_model.cpp
// Runs the fixed-point chain on a directory of inputs
// ===========================================================================

#include <cstdio>
#include <exception>
#include <string>
#include <vector>

#include "chain.h"
#include "file_io.h"

using namespace mfx;

int main(int argc, char** argv) {
    if (argc != 3) {
        std::fprintf(stderr, "usage: mfx_model INDIR OUT\n");
        return 2;
    }
    const std::string directory = std::string(argv[1]) + "/";
    const std::string out       = argv[2];

    try {
        ModelInput input;

        // Inputs
        for (const RegisterWrite& write : read_config_file(directory + "config.txt"))
            input.registers.write(write.address, write.data);
        input.sram = read_sram_file(directory + "sram.hex");
        for (int pair = 0; pair < kPairs; ++pair)
            input.pairs[pair] = read_pair_file(directory + pair_file_name(pair));
        input.triggers = read_trigger_file(directory + "triggers.txt");
        if (file_exists(directory + "events.txt"))
            input.time_zeros = read_time_zeros(directory + "events.txt");
        if (file_exists(directory + "flag_events.txt")) {
            input.flag_edges       = read_flag_file(directory + "flag_events.txt");
            input.flag_edges_given = true;
        }

        ModelOutput output = run_model(input);

        // Cluster records chip by chip, in close order
        std::vector<Bits160> records;
        for (const auto& chip_records : output.clusters)
            records.insert(records.end(), chip_records.begin(), chip_records.end());
        write_records(out, records);
        write_records(out + ".events", output.events);
        write_counters(out + ".counters", output.counters);

        std::printf("mfx_model: %zu cluster records, %zu event records, %.1f us of input\n",
                    records.size(), output.events.size(), double(output.end_time) * 1.5625e-3);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "mfx_model: %s\n", error.what());
        return 1;
    }
    return 0;
}
