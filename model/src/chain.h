// ===========================================================================
// chain.h
// Fixed-point chain from pair characters to records
// ===========================================================================

#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "record.h"
#include "registers.h"
#include "sram_word.h"

namespace mfx {

constexpr int kChips = 8;
constexpr int kPairs = 16;

struct PairCharacter {
    uint64_t slot  = 0;
    uint16_t value = 0;
};

struct FlagEdge {
    enum class Kind { LossOpen, LossClose, DataLoss, ReferenceOpen, ReferenceClose };

    uint64_t time     = 0;
    Kind     kind     = Kind::DataLoss;
    unsigned argument = 0;
};

struct ModelInput {
    Registers                                  registers;
    std::vector<SramWord>                      sram;
    std::array<std::vector<PairCharacter>, kPairs> pairs;
    std::vector<uint64_t>                      triggers;
    std::vector<FlagEdge>                      flag_edges;
    bool                                       flag_edges_given = false;

    // Times in the pair streams at which the image's and the chips' time
    // restart at zero. Flag edges and triggers count from the first T0.
    std::vector<uint64_t>                      time_zeros;
};

struct ModelOutput {
    std::array<std::vector<Bits160>, kChips>      clusters;
    std::vector<Bits160>                          events;
    std::vector<std::pair<std::string, uint64_t>> counters;
    uint64_t                                      end_time = 0;
};

ModelOutput run_model(const ModelInput& input);

}  // namespace mfx
