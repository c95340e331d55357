// ===========================================================================
// pair_receiver.cpp
// Character framing, word checks and loss of one pair
// ===========================================================================

#include "pair_receiver.h"

#include "hit_word.h"

namespace mfx {

void PairReceiver::character(uint64_t time, uint16_t value, std::vector<ReceiverEvent>& events) {
    ++index_;

    // Line code
    bool      error = value >= kCharacterError;
    Character character{(value & 0x100u) != 0, uint8_t(value)};
    if (!error) {
        uint16_t code = 0;
        if (encoder_.encode(character, code)) {
            Decoded decoded = decoder_.decode(code);
            error     = decoded.status != DecodeStatus::Ok;
            character = decoded.character;
        } else {
            error = true;
        }
    }

    // Alignment on commas
    if (!aligned_) {
        bool comma = !error && character.k && character.byte == 0xBC;
        comma_run_ = comma ? comma_run_ + 1 : 0;
        if (comma_run_ >= kAlignCommas) {
            aligned_  = true;
            position_ = 0;
            bad_run_  = 0;
            error_at_.clear();
            events.push_back(ReceiverEvent{ReceiverEvent::Kind::Aligned, time, 0});
        }
        return;
    }

    // An errored character takes a data position, so that hit framing holds at
    // peak, where no K character follows for a long time.
    if (error) {
        ++counters_.code_errors;
        ++bad_run_;
        error_at_.push_back(index_);
        while (!error_at_.empty() && index_ - error_at_.front() >= uint64_t(kErrorSpan))
            error_at_.pop_front();
        if (int(error_at_.size()) >= kErrorLimit || bad_run_ >= kBadCharLimit) {
            declare_loss(time, events);
            return;
        }
        data_character(time, 0, true, events);
        return;
    }
    bad_run_ = 0;

    // Framing
    if (character.k) {
        if (position_ >= 1 && position_ <= 7) {
            ++counters_.frame_errors;
            declare_loss(time, events);
            return;
        }
        position_ = 0;
        return;
    }
    data_character(time, character.byte, false, events);
}

void PairReceiver::data_character(uint64_t time, uint8_t byte, bool error,
                                  std::vector<ReceiverEvent>& events) {
    if (position_ == 0 || position_ == 8) {
        word_       = 0;
        word_error_ = false;
        position_   = 0;
    }
    word_ = (word_ << 8) | byte;
    word_error_ |= error;
    ++position_;
    if (position_ == 8)
        complete_word(time, events);
}

void PairReceiver::complete_word(uint64_t time, std::vector<ReceiverEvent>& events) {
    if (word_error_) {
        events.push_back(ReceiverEvent{ReceiverEvent::Kind::DroppedWord, time, word_});
        return;
    }

    switch (classify_word(word_)) {
    case WordClass::Hit:
        ++counters_.hits;
        events.push_back(ReceiverEvent{ReceiverEvent::Kind::Hit, time, word_});
        break;
    case WordClass::Status:
        ++counters_.status_words;
        counters_.chip_dropped += unpack_status(word_).dropped;
        events.push_back(ReceiverEvent{ReceiverEvent::Kind::Status, time, word_});
        break;
    case WordClass::BadCrc:
    case WordClass::BadKind:
        ++counters_.crc_errors;
        events.push_back(ReceiverEvent{ReceiverEvent::Kind::DroppedWord, time, word_});
        break;
    }
}

void PairReceiver::gap(uint64_t time, std::vector<ReceiverEvent>& events) {
    comma_run_ = 0;
    if (aligned_)
        declare_loss(time, events);
}

void PairReceiver::declare_loss(uint64_t time, std::vector<ReceiverEvent>& events) {
    ++counters_.losses;
    if (position_ >= 1 && position_ <= 7)
        events.push_back(ReceiverEvent{ReceiverEvent::Kind::DroppedWord, time, word_});
    aligned_   = false;
    comma_run_ = 0;
    position_  = 0;
    events.push_back(ReceiverEvent{ReceiverEvent::Kind::Loss, time, 0});
}

}  // namespace mfx
