// ===========================================================================
// test_files.cpp
// Exchange file readers
// ===========================================================================

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <stdexcept>
#include <string>
#include <unistd.h>

#include "check.h"
#include "code8b10b.h"
#include "file_io.h"
#include "gen_scenario.h"
#include "hit_word.h"

using namespace mfx;

namespace {

std::string temporary_file(const std::string& text) {
    char path[] = "/tmp/mfx_test_XXXXXX";
    int  handle = mkstemp(path);
    if (handle >= 0)
        close(handle);
    std::ofstream stream(path);
    stream << text;
    return path;
}

template <typename Reader>
bool rejects(Reader reader, const std::string& text) {
    std::string path = temporary_file(text);
    bool        thrown = false;
    try {
        reader(path);
    } catch (const std::runtime_error&) {
        thrown = true;
    }
    std::remove(path.c_str());
    return thrown;
}

}  // namespace

TEST(pair_file_both_forms) {
    std::string plain = temporary_file("1bc\n0a5\n1bc\n");
    auto characters = read_pair_file(plain);
    std::remove(plain.c_str());
    CHECK_EQ(characters.size(), size_t(3));
    CHECK_EQ(characters[1].slot, uint64_t(1));
    CHECK_EQ(characters[1].value, 0x0A5);

    std::string slotted = temporary_file("0 1bc\n1 1bc\n7 012\n8 2ff\n");
    characters = read_pair_file(slotted);
    std::remove(slotted.c_str());
    CHECK_EQ(characters.size(), size_t(4));
    CHECK_EQ(characters[2].slot, uint64_t(7));
    CHECK_EQ(characters[3].value, 0x2FF);

    CHECK(rejects(read_pair_file, "5 1bc\n4 1bc\n"));
    CHECK(rejects(read_pair_file, "1bcx\n"));
    CHECK(rejects(read_pair_file, "400\n"));
}

TEST(flag_and_config_files) {
    std::string flags = temporary_file("100 loss_open 3\n200 loss_close 3\n300 data_loss 15\n400 ref_open\n500 ref_close\n");
    auto edges = read_flag_file(flags);
    std::remove(flags.c_str());
    CHECK_EQ(edges.size(), size_t(5));
    CHECK(edges[0].kind == FlagEdge::Kind::LossOpen && edges[0].argument == 3);
    CHECK(edges[2].kind == FlagEdge::Kind::DataLoss && edges[2].argument == 15);
    CHECK(edges[3].kind == FlagEdge::Kind::ReferenceOpen);
    CHECK(rejects(read_flag_file, "100 loss_open\n"));
    CHECK(rejects(read_flag_file, "100 loss_open 16\n"));
    CHECK(rejects(read_flag_file, "100 lost 1\n"));

    std::string config = temporary_file("0010 00000001\n0x0064 0x200\n");
    auto writes = read_config_file(config);
    std::remove(config.c_str());
    CHECK_EQ(writes.size(), size_t(2));
    CHECK_EQ(writes[1].address, 0x64u);
    CHECK_EQ(writes[1].data, 0x200u);
    CHECK(rejects(read_config_file, "0010\n"));

    std::string triggers = temporary_file("1000\n2004\n");
    auto times = read_trigger_file(triggers);
    std::remove(triggers.c_str());
    CHECK(times.size() == 2 && times[1] == 2004);
    CHECK(rejects(read_trigger_file, "12a\n"));
    CHECK(rejects(read_sram_file, "00112233445566778899\n"));
}

TEST(scenario_lead) {
    std::string scenario_path = temporary_file("chips = 1\nduration_us = 4\nlead_us = 3\noccupancy = 4\n");
    Scenario    scenario      = read_scenario(scenario_path);
    std::remove(scenario_path.c_str());
    CHECK(scenario.lead_us == 3.0);

    char directory[] = "/tmp/mfx_lead_XXXXXX";
    CHECK(mkdtemp(directory) != nullptr);
    generate_scenario(scenario, directory);
    auto characters = read_pair_file(std::string(directory) + "/" + pair_file_name(0));
    size_t first_data = characters.size();
    for (size_t index = 0; index < characters.size() && first_data == characters.size(); ++index)
        if (!(characters[index].value & 0x100))
            first_data = index;
    CHECK(first_data >= 96 && first_data < 400);
    std::system((std::string("rm -rf ") + directory).c_str());

    CHECK(rejects(read_scenario, "lead_us = 0.5\n"));
}

TEST(scenario_beam_phase) {
    std::string scenario_path = temporary_file(
        "chips = 1\nlead_us = 1\nduration_us = 30\noccupancy = 4\nmode = triggered\n"
        "beam_period_us = 10\nbeam_width_us = 0.4\nbeam_phase_us = 1.8\nbeam_trigger = 1\n");
    Scenario scenario = read_scenario(scenario_path);
    std::remove(scenario_path.c_str());

    char directory[] = "/tmp/mfx_phase_XXXXXX";
    CHECK(mkdtemp(directory) != nullptr);
    generate_scenario(scenario, directory);
    auto triggers = read_trigger_file(std::string(directory) + "/triggers.txt");
    std::system((std::string("rm -rf ") + directory).c_str());
    CHECK_EQ(triggers.size(), size_t(3));
    CHECK(triggers.size() == 3 && triggers[0] == 1280 && triggers[1] == 7680 && triggers[2] == 14080);

    CHECK(rejects(read_scenario, "beam_phase_us = -1\n"));
}

TEST(scenario_t0_pulse_and_crc_errors) {
    std::string scenario_path = temporary_file(
        "chips = 1\nlead_us = 1\nduration_us = 10\noccupancy = 0\n"
        "hit_series = 2 1 3 0 20 10 5 20 0.25\n"
        "crc_error = 2.5 1 2\nt0_pulse = 6\ncrc_error = 6.2 0 1\n");
    Scenario scenario = read_scenario(scenario_path);
    std::remove(scenario_path.c_str());
    CHECK_EQ(scenario.crc_errors.size(), size_t(2));

    char directory[] = "/tmp/mfx_crc_XXXXXX";
    CHECK(mkdtemp(directory) != nullptr);
    generate_scenario(scenario, directory);
    std::string prefix = std::string(directory) + "/";
    auto pair0 = read_pair_file(prefix + pair_file_name(0));
    auto pair1 = read_pair_file(prefix + pair_file_name(1));
    auto zeros = read_time_zeros(prefix + "events.txt");
    std::system((std::string("rm -rf ") + directory).c_str());

    // Two words from slot 80 (2.5 us) on pair 1 and one from slot 199
    // (6.2 us, rounded up) on pair 0, each a hit word of zeros with its CRC
    // inverted
    uint64_t word = pack_hit(HitFields()) ^ 0xFF;
    bool     good = pair1.size() > 96 && pair0.size() > 207;
    for (int index = 0; good && index < 16; ++index)
        good = pair1[size_t(80 + index)].value == ((word >> (8 * (7 - index % 8))) & 0xFF);
    for (int index = 0; good && index < 8; ++index)
        good = pair0[size_t(199 + index)].value == ((word >> (8 * (7 - index))) & 0xFF);
    CHECK(good);
    CHECK(pair1[79].value == kK28_5 && pair1[96].value == kK28_5 && pair0[198].value == kK28_5);
    CHECK(classify_word(word) == WordClass::BadCrc);
    CHECK_EQ(zeros.size(), size_t(1));
    CHECK(!zeros.empty() && zeros[0] == 6000 / 25 * 16);

    // A word over a hit, and a T0 off the tick
    Scenario busy = scenario;
    busy.crc_errors = {CrcErrors{2.2, 0, 1}};
    char busy_directory[] = "/tmp/mfx_crc_XXXXXX";
    CHECK(mkdtemp(busy_directory) != nullptr);
    bool thrown = false;
    try {
        generate_scenario(busy, busy_directory);
    } catch (const std::runtime_error&) {
        thrown = true;
    }
    std::system((std::string("rm -rf ") + busy_directory).c_str());
    CHECK(thrown);
    CHECK(rejects(read_scenario, "t0_pulse = 6.01\n"));
    CHECK(rejects(read_scenario, "crc_error = 6 16 1\n"));
    CHECK(rejects(read_scenario, "crc_error = 6 0 0\n"));
}

TEST(scenario_hit_series_pair) {
    // Isolated hits take pair 0 unless the series names a pair
    const std::string common = "chips = 1\nlead_us = 1\nduration_us = 10\noccupancy = 0\n";
    int data[2][2] = {{0, 0}, {0, 0}};
    const char* series[2] = {"hit_series = 2 1 3 0 20 10 5 20 0.25\n", "hit_series = 2 1 3 0 20 10 5 20 0.25 1\n"};
    for (int run = 0; run < 2; ++run) {
        std::string scenario_path = temporary_file(common + series[run]);
        Scenario scenario = read_scenario(scenario_path);
        std::remove(scenario_path.c_str());
        char directory[] = "/tmp/mfx_series_XXXXXX";
        CHECK(mkdtemp(directory) != nullptr);
        generate_scenario(scenario, directory);
        for (int pair = 0; pair < 2; ++pair)
            for (const auto& character : read_pair_file(std::string(directory) + "/" + pair_file_name(pair)))
                data[run][pair] += character.value < 0x100 ? 1 : 0;
        std::system((std::string("rm -rf ") + directory).c_str());
    }
    CHECK_EQ(data[0][0], 24);
    CHECK_EQ(data[0][1], 0);
    CHECK_EQ(data[1][0], 0);
    CHECK_EQ(data[1][1], 24);
    CHECK(rejects(read_scenario, "hit_series = 2 1 3 0 20 10 5 20 0.25 2\n"));
    CHECK(rejects(read_scenario, "hit_series = 2 1 3 0 20 10 5 20 0.25 1 0\n"));
}
