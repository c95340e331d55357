// ===========================================================================
// test_chain.cpp
// Pair receiver and the whole chain on short streams
// ===========================================================================

#include <string>
#include <vector>

#include "chain.h"
#include "check.h"
#include "code8b10b.h"
#include "hit_word.h"
#include "pair_receiver.h"
#include "record.h"
#include "stream.h"
#include "time36.h"

using namespace mfx;

namespace {

uint64_t hit_word(int col, int row, uint32_t tick, int tot, unsigned fine = 0) {
    HitFields fields;
    fields.col  = uint8_t(col);
    fields.row  = uint8_t(row);
    fields.toa  = uint16_t(tick);
    fields.fine = uint8_t(fine);
    fields.tot  = uint16_t(tot);
    return pack_hit(fields);
}

void feed_word(PairReceiver& receiver, uint64_t word, std::vector<ReceiverEvent>& events) {
    for (int index = 7; index >= 0; --index)
        receiver.character(0, uint16_t((word >> (8 * index)) & 0xFF), events);
}

void feed_commas(PairReceiver& receiver, int count, std::vector<ReceiverEvent>& events) {
    for (int index = 0; index < count; ++index)
        receiver.character(0, kK28_5, events);
}

// Every pixel gets the nominal coefficients: 20.24 keV at ToT 50
std::vector<SramWord> nominal_sram() {
    Coefficients coefficients;
    coefficients.b  = 1280;
    coefficients.at = 358;
    coefficients.k  = 16384;
    coefficients.r  = 81920;
    std::vector<SramWord> words(kSramWords);
    for (uint32_t address = 0; address < kSramWords; ++address)
        words[address] = pack_sram_word_for(address, coefficients);
    return words;
}

const std::vector<SramWord>& sram() {
    static const std::vector<SramWord> words = nominal_sram();
    return words;
}

void place(std::vector<PairCharacter>& characters, uint64_t slot, uint64_t word) {
    for (int index = 0; index < 8; ++index)
        characters[slot + uint64_t(index)].value = uint16_t((word >> (8 * (7 - index))) & 0xFF);
}

ModelInput idle_input(uint64_t slots) {
    ModelInput input;
    input.sram = sram();
    for (auto& characters : input.pairs) {
        characters.resize(slots);
        for (uint64_t slot = 0; slot < slots; ++slot)
            characters[slot] = PairCharacter{slot, kK28_5};
    }
    return input;
}

uint64_t counter(const ModelOutput& output, const std::string& name) {
    for (const auto& entry : output.counters)
        if (entry.first == name)
            return entry.second;
    return ~uint64_t(0);
}

}  // namespace

// ---------------------------------------------------------------------------
// Pair receiver
// ---------------------------------------------------------------------------
TEST(receiver_alignment_and_hit) {
    PairReceiver receiver;
    std::vector<ReceiverEvent> events;
    feed_commas(receiver, 15, events);
    CHECK(!receiver.aligned());
    feed_commas(receiver, 1, events);
    CHECK(receiver.aligned());

    uint64_t word = hit_word(1, 2, 3, 4);
    feed_word(receiver, word, events);
    feed_word(receiver, word, events);
    CHECK_EQ(events.size(), size_t(3));
    CHECK(events[1].kind == ReceiverEvent::Kind::Hit && events[1].word == word);
    CHECK_EQ(receiver.counters().hits, uint64_t(2));
}

TEST(receiver_framing_error) {
    PairReceiver receiver;
    std::vector<ReceiverEvent> events;
    feed_commas(receiver, 16, events);
    uint64_t word = hit_word(1, 2, 3, 4);
    for (int index = 7; index >= 5; --index)
        receiver.character(0, uint16_t((word >> (8 * index)) & 0xFF), events);
    receiver.character(0, kK28_5, events);

    CHECK_EQ(receiver.counters().frame_errors, uint64_t(1));
    CHECK(!receiver.aligned());
    CHECK(events.back().kind == ReceiverEvent::Kind::Loss);

    // Data before the next 16 commas is ignored
    feed_word(receiver, word, events);
    CHECK_EQ(receiver.counters().hits, uint64_t(0));
    feed_commas(receiver, 16, events);
    feed_word(receiver, word, events);
    CHECK_EQ(receiver.counters().hits, uint64_t(1));
}

TEST(receiver_crc_status_and_errors) {
    PairReceiver receiver;
    std::vector<ReceiverEvent> events;
    feed_commas(receiver, 16, events);

    feed_word(receiver, hit_word(1, 2, 3, 4) ^ 1, events);
    CHECK_EQ(receiver.counters().crc_errors, uint64_t(1));
    CHECK(events.back().kind == ReceiverEvent::Kind::DroppedWord);

    StatusFields status;
    status.dropped = 77;
    feed_word(receiver, pack_status(status), events);
    CHECK_EQ(receiver.counters().status_words, uint64_t(1));
    CHECK_EQ(receiver.counters().chip_dropped, uint64_t(77));

    // An errored character takes a data position, so its word is dropped and
    // framing holds. Three errors keep the lock, a fourth within 256 loses it.
    uint64_t word = hit_word(1, 2, 3, 4);
    for (int index = 0; index < 3; ++index) {
        for (int position = 7; position >= 0; --position)
            receiver.character(0, position == 3 ? kCharacterError : uint16_t((word >> (8 * position)) & 0xFF),
                               events);
        feed_word(receiver, word, events);
        feed_commas(receiver, 40, events);
    }
    CHECK(receiver.aligned());
    CHECK_EQ(receiver.counters().code_errors, uint64_t(3));
    CHECK_EQ(receiver.counters().hits, uint64_t(3));
    CHECK_EQ(receiver.counters().frame_errors, uint64_t(0));
    receiver.character(0, kCharacterError, events);
    CHECK(!receiver.aligned());

    // Between commas an errored character starts a word, so the next K is a framing error
    feed_commas(receiver, 16, events);
    receiver.character(0, kCharacterError, events);
    receiver.character(0, kK28_5, events);
    CHECK_EQ(receiver.counters().frame_errors, uint64_t(1));
    CHECK(!receiver.aligned());

    feed_commas(receiver, 16, events);
    receiver.gap(0, events);
    CHECK(!receiver.aligned());
    CHECK_EQ(receiver.counters().losses, uint64_t(3));
}

// ---------------------------------------------------------------------------
// Whole chain
// ---------------------------------------------------------------------------
// Two hits of pixels (10,20) and (11,20) at tick 1000, one on each pair of chip 0
TEST(chain_two_pair_cluster) {
    ModelInput input = idle_input(6000);
    place(input.pairs[0], 2048, hit_word(10, 20, 1000, 50));
    place(input.pairs[1], 2100, hit_word(11, 20, 1000, 50, 3));
    ModelOutput output = run_model(input);

    CHECK_EQ(output.clusters[0].size(), size_t(1));
    ClusterRecord record = unpack_cluster_record(output.clusters[0][0]);
    CHECK_EQ(record.chip, 0);
    CHECK_EQ(record.count, 2);
    CHECK_EQ(record.energy, 2591u);
    CHECK_EQ(record.x, 2816);
    CHECK_EQ(record.y, 20 * 256 + 128);
    CHECK_EQ(record.time, uint64_t(16000));
    CHECK_EQ(record.flags, 0);
    CHECK_EQ(record.event, 0);
    CHECK_EQ(counter(output, "HITS_PAIR_00"), uint64_t(1));
    CHECK_EQ(counter(output, "HITS_PAIR_01"), uint64_t(1));
    CHECK_EQ(counter(output, "CLUSTERS_CHIP_0"), uint64_t(1));
    CHECK_EQ(output.events.size(), size_t(0));
}

// Released at tick 6400; a hit arriving at tick 6501 is late
TEST(chain_late_hit) {
    ModelInput input = idle_input(6000);
    place(input.pairs[2], 2048, hit_word(10, 20, 1000, 50));
    place(input.pairs[2], 5193, hit_word(50, 50, 1000, 50));
    ModelOutput output = run_model(input);

    CHECK_EQ(counter(output, "LATE_HITS_CHIP_1"), uint64_t(1));
    CHECK_EQ(output.clusters[1].size(), size_t(2));
    CHECK_EQ(unpack_cluster_record(output.clusters[1][1]).flags, kFlagLate);
    CHECK_EQ(unpack_cluster_record(output.clusters[1][0]).flags, 0);
}

TEST(chain_triggered_events) {
    ModelInput input = idle_input(6000);
    input.registers.mode = 1;
    place(input.pairs[0], 2048, hit_word(10, 20, 1000, 50));
    input.triggers = {16000 + 320, 50000};
    ModelOutput output = run_model(input);

    CHECK_EQ(output.events.size(), size_t(2));
    EventRecord first = unpack_event_record(output.events[0]);
    CHECK_EQ(first.event, 0u);
    CHECK_EQ(first.time, uint64_t(16320));
    CHECK_EQ(first.flags, 0);
    CHECK_EQ(unpack_event_record(output.events[1]).event, 1u);

    CHECK_EQ(output.clusters[0].size(), size_t(1));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][0]).event, 0);

    input.triggers = {16000 + 321};
    output = run_model(input);
    CHECK_EQ(output.clusters[0].size(), size_t(0));
    CHECK_EQ(counter(output, "UNSELECTED_CLUSTERS_CHIP_0"), uint64_t(1));
}

// A trigger that finds all 256 places held is lost: no event record, no
// event number, and the triggers after it are numbered on.
TEST(chain_full_trigger_table) {
    ModelInput input = idle_input(16000);
    input.registers.mode = 1;
    for (uint64_t index = 0; index < 258; ++index)
        input.triggers.push_back(16000 + 1000 * index);
    ModelOutput output = run_model(input);

    CHECK_EQ(output.events.size(), size_t(256));
    CHECK_EQ(counter(output, "TRIGGERS"), uint64_t(258));
    CHECK_EQ(counter(output, "TRIGGERS_LOST"), uint64_t(2));
    CHECK_EQ(unpack_event_record(output.events[255]).event, 255u);
    CHECK_EQ(unpack_event_record(output.events[255]).time, uint64_t(16000 + 1000 * 255));
}

// Edges as observed: a loss on pair 1 flags chip 0 back to the edge less D and J.
// Intervals apply per bucket, so the data loss on chip 2 starting at the next
// bucket (tick 1024) leaves the hit at tick 1000 unflagged. An event record
// takes the intervals known when its trigger is taken.
TEST(chain_flag_edges) {
    ModelInput input = idle_input(6000);
    input.registers.mode = 1;
    place(input.pairs[0], 2048, hit_word(10, 20, 1000, 50));
    place(input.pairs[4], 2048, hit_word(10, 20, 1000, 50));
    const uint64_t margin = 5440 * 16 + 128;
    input.flag_edges_given = true;
    input.flag_edges = {
        {16000 + margin, FlagEdge::Kind::LossOpen, 1},
        {16000 + margin + 100, FlagEdge::Kind::LossClose, 1},
        {16384 + margin, FlagEdge::Kind::DataLoss, 4},
    };
    input.triggers = {16000, 16000 + margin + 200};
    ModelOutput output = run_model(input);

    CHECK_EQ(unpack_cluster_record(output.clusters[0][0]).flags, kFlagLinkLoss);
    CHECK_EQ(unpack_cluster_record(output.clusters[2][0]).flags, 0);
    CHECK_EQ(unpack_event_record(output.events[0]).flags, 0);
    CHECK_EQ(unpack_event_record(output.events[1]).flags, uint8_t(kFlagLinkLoss));
}

// A reference flag already set at T0 is an edge at time zero, so its interval
// starts D and J before T0. The hit at tick 1000 carries R, and the one at tick
// 4000, whose bucket starts after the close at tick 1500 plus D and J, does not.
TEST(chain_reference_flag_at_t0) {
    ModelInput input = idle_input(12000);
    input.registers.release_delay = 1024;
    place(input.pairs[0], 1500, hit_word(10, 20, 1000, 50));
    place(input.pairs[0], 3200, hit_word(40, 20, 4000, 50));
    input.flag_edges_given = true;
    input.flag_edges = {
        {0, FlagEdge::Kind::ReferenceOpen, 0},
        {24000, FlagEdge::Kind::ReferenceClose, 0},
    };
    ModelOutput output = run_model(input);

    CHECK_EQ(output.clusters[0].size(), size_t(2));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][0]).flags, uint8_t(kFlagReference));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][1]).flags, 0);

    input.registers.mode = 1;
    input.triggers = {16000 + 320, 64000 + 320};
    output = run_model(input);
    CHECK_EQ(output.events.size(), size_t(2));
    CHECK_EQ(unpack_event_record(output.events[0]).flags, uint8_t(kFlagReference));
    CHECK_EQ(unpack_event_record(output.events[1]).flags, 0);
    CHECK_EQ(output.clusters[0].size(), size_t(2));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][0]).flags, uint8_t(kFlagReference));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][1]).flags, 0);
}

// T0_SOFT at tick 1100 finds the hit of tick 1000 in bucket 15, due at tick
// 1424, so the flush sends it. It carries R like the hit stamped 100 ticks
// after the T0, which is judged by the new time and is not late.
TEST(chain_jump_of_time) {
    ModelInput input = idle_input(2000);
    input.registers.release_delay = 400;
    place(input.pairs[0], 800, hit_word(10, 20, 1000, 50));
    place(input.pairs[0], 960, hit_word(40, 20, 100, 50));
    input.time_zeros       = {1100 * 16};
    input.flag_edges_given = true;
    input.flag_edges       = {{0, FlagEdge::Kind::ReferenceOpen, 0}};
    ModelOutput output = run_model(input);

    CHECK_EQ(output.clusters[0].size(), size_t(2));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][0]).time, uint64_t(16000));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][0]).flags, uint8_t(kFlagReference));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][1]).time, uint64_t(1600));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][1]).flags, uint8_t(kFlagReference));
    CHECK_EQ(counter(output, "LATE_HITS_CHIP_0"), uint64_t(0));

    // Without the T0 the second hit is taken as 65,536 ticks old
    input.time_zeros.clear();
    output = run_model(input);
    CHECK_EQ(counter(output, "LATE_HITS_CHIP_0"), uint64_t(1));
}

// T0 at tick 8,000 with RELEASE_DELAY 3,000 finds the hits of ticks 5,200 to
// 7,600 held. A word dropped at tick 7,810 covers their buckets, and four
// words dropped on both pairs just after the T0 open four intervals of the
// new time. Every old hit leaves with C, as the intervals stood at the T0,
// and so does the hit stamped 200 ticks after it.
TEST(chain_jump_with_new_intervals) {
    ModelInput input = idle_input(9600);
    input.registers.release_delay = 3000;
    const uint64_t bad = hit_word(0, 0, 0, 0) ^ 0xFF;
    for (uint32_t tick = 5200; tick <= 7600; tick += 600)
        place(input.pairs[0], tick * 16 / 20 + 8, hit_word(int(tick / 100), 20, tick, 50));
    place(input.pairs[0], 6240, bad);
    input.time_zeros = {8000 * 16};
    place(input.pairs[0], 6410, bad);
    place(input.pairs[0], 6418, bad);
    place(input.pairs[1], 6420, bad);
    place(input.pairs[1], 6428, bad);
    place(input.pairs[0], 6570, hit_word(90, 20, 200, 50));
    ModelOutput output = run_model(input);

    CHECK_EQ(output.clusters[0].size(), size_t(6));
    CHECK_EQ(counter(output, "CRC_ERRORS_PAIR_00") + counter(output, "CRC_ERRORS_PAIR_01"), uint64_t(5));
    for (const Bits160& record : output.clusters[0])
        CHECK_EQ(unpack_cluster_record(record).flags, uint8_t(kFlagDataLoss));
    CHECK(output.clusters[0].size() == 6 && unpack_cluster_record(output.clusters[0][5]).time == 3200);
}

// A gap in the slots is a loss, realigned by the next 16 commas
TEST(chain_gap_in_slots) {
    ModelInput input = idle_input(6000);
    place(input.pairs[0], 2048, hit_word(10, 20, 1000, 50));
    place(input.pairs[0], 2070, hit_word(30, 20, 1000, 50));
    place(input.pairs[0], 2100, hit_word(50, 20, 1000, 50));
    std::vector<PairCharacter>& characters = input.pairs[0];
    characters.erase(characters.begin() + 2052, characters.begin() + 2060);
    ModelOutput output = run_model(input);

    CHECK_EQ(counter(output, "LINK_LOSSES_PAIR_00"), uint64_t(1));
    CHECK_EQ(counter(output, "HITS_PAIR_00"), uint64_t(1));
    CHECK_EQ(output.clusters[0].size(), size_t(1));
    CHECK_EQ(unpack_cluster_record(output.clusters[0][0]).flags, uint8_t(kFlagLinkLoss | kFlagDataLoss));
}
