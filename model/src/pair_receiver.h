// ===========================================================================
// pair_receiver.h
// Character framing, word checks and loss of one pair
// ===========================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "code8b10b.h"

namespace mfx {

// Character values of the pair files: bit 8 K, bits 7:0 data, and from
// 0x200 up a character received with a code error.
constexpr uint16_t kCharacterError = 0x200;

struct ReceiverEvent {
    enum class Kind { Hit, Status, DroppedWord, Loss, Aligned };

    Kind     kind = Kind::Hit;
    uint64_t time = 0;
    uint64_t word = 0;
};

struct ReceiverCounters {
    uint64_t hits         = 0;
    uint64_t status_words = 0;
    uint64_t chip_dropped = 0;
    uint64_t code_errors  = 0;
    uint64_t frame_errors = 0;
    uint64_t crc_errors   = 0;
    uint64_t losses       = 0;
};

class PairReceiver {
public:
    static constexpr int kAlignCommas  = 16;
    static constexpr int kErrorLimit   = 4;
    static constexpr int kErrorSpan    = 256;
    static constexpr int kBadCharLimit = 64;

    void character(uint64_t time, uint16_t value, std::vector<ReceiverEvent>& events);
    void gap(uint64_t time, std::vector<ReceiverEvent>& events);

    bool aligned() const { return aligned_; }
    const ReceiverCounters& counters() const { return counters_; }

private:
    void declare_loss(uint64_t time, std::vector<ReceiverEvent>& events);
    void data_character(uint64_t time, uint8_t byte, bool error, std::vector<ReceiverEvent>& events);
    void complete_word(uint64_t time, std::vector<ReceiverEvent>& events);

    Encoder8b10b encoder_;
    Decoder8b10b decoder_;

    bool     aligned_    = false;
    int      comma_run_  = 0;
    int      position_   = 0;
    uint64_t word_       = 0;
    bool     word_error_ = false;

    uint64_t             index_    = 0;
    int                  bad_run_  = 0;
    std::deque<uint64_t> error_at_;

    ReceiverCounters counters_;
};

}  // namespace mfx
