// ===========================================================================
// file_io.h
// Reading and writing the exchange files
// ===========================================================================

#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "chain.h"
#include "record.h"
#include "sram_word.h"

namespace mfx {

struct RegisterWrite {
    uint32_t address = 0;
    uint32_t data    = 0;
};

// Every reader throws std::runtime_error with the file and line on bad input.
std::vector<PairCharacter> read_pair_file(const std::string& path);
std::vector<SramWord> read_sram_file(const std::string& path);
std::vector<uint64_t> read_trigger_file(const std::string& path);
std::vector<RegisterWrite> read_config_file(const std::string& path);
std::vector<FlagEdge> read_flag_file(const std::string& path);
// Times of the T0_SOFT and T0 pulse lines of a testbench event file, in fine units
std::vector<uint64_t> read_time_zeros(const std::string& path);
bool file_exists(const std::string& path);

void write_pair_file(const std::string& path, const std::vector<uint16_t>& characters);
void write_sram_file(const std::string& path, const std::vector<SramWord>& words);
void write_lines(const std::string& path, const std::vector<std::string>& lines);
void write_records(const std::string& path, const std::vector<Bits160>& records);
void write_counters(const std::string& path, const std::vector<std::pair<std::string, uint64_t>>& counters);

std::string pair_file_name(int pair);

}  // namespace mfx
