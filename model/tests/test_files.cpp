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
#include "file_io.h"
#include "gen_scenario.h"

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
