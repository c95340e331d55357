// ===========================================================================
// chain.cpp
// Fixed-point chain from pair characters to records
// ===========================================================================

#include "chain.h"

#include <algorithm>
#include <cstdio>
#include <deque>
#include <limits>
#include <memory>

#include "cluster_builder.h"
#include "feature_solver.h"
#include "flag_intervals.h"
#include "hit_word.h"
#include "inversion.h"
#include "ordering_buffer.h"
#include "pair_receiver.h"
#include "time36.h"
#include "time_extension.h"
#include "trigger_filter.h"

namespace mfx {

namespace {

constexpr uint64_t kNever = std::numeric_limits<uint64_t>::max();

struct ChipCounters {
    uint64_t late_hits       = 0;
    uint64_t order_overflows = 0;
    uint64_t masked          = 0;
    uint64_t below_threshold = 0;
    uint64_t mismatches      = 0;
    uint64_t clusters        = 0;
    uint64_t split           = 0;
    uint64_t records         = 0;
    uint64_t unselected      = 0;
    uint64_t most_held       = 0;
};

struct PendingCluster {
    int         chip = 0;
    ClusterSums sums;
};

class Chain {
public:
    explicit Chain(const ModelInput& input);
    ModelOutput run();

private:
    uint64_t pair_next_time(int pair) const;
    void pair_step(int pair, uint64_t now);
    void receiver_event(int pair, const ReceiverEvent& event);
    void flag_edge(const FlagEdge& edge);
    void trigger(uint64_t now);
    void release(uint64_t now);
    void jump_of_time(uint64_t now);
    uint64_t image_time(uint64_t now) const { return time_wrap(now - zero_); }
    void pass_ordered(int chip, std::vector<OrderedItem>& items);
    void closed_clusters(int chip, std::vector<ClusterSums>& closed);
    void emit_record(int chip, const ClusterSums& sums, uint32_t event);
    void drain_pending(uint64_t now);
    void update_busy();

    const ModelInput& input_;
    const Registers&  registers_;
    uint64_t          margin_;

    std::array<PairReceiver, kPairs>                        receivers_;
    std::array<size_t, kPairs>                              next_index_{};
    std::array<uint64_t, kPairs>                            expected_slot_{};
    std::vector<std::unique_ptr<OrderingBuffer>>            buffers_;
    std::vector<std::unique_ptr<ClusterBuilder>>            builders_;
    std::array<ChipIntervals, kChips>                       intervals_;
    TriggerFilter                                           filter_;
    std::deque<PendingCluster>                              pending_;

    size_t   next_trigger_ = 0;
    size_t   next_edge_    = 0;
    size_t   next_zero_    = 0;
    uint64_t zero_         = 0;
    uint64_t releases_     = 0;
    bool     busy_         = false;
    uint32_t event_number_ = 0;

    std::array<ChipCounters, kChips> chip_counters_{};
    uint64_t triggers_while_busy_ = 0;
    uint64_t late_clusters_       = 0;
    uint64_t triggers_            = 0;
    uint64_t triggers_lost_       = 0;

    ModelOutput output_;
};

Chain::Chain(const ModelInput& input)
    : input_(input),
      registers_(input.registers),
      margin_(uint64_t(input.registers.release_delay) * kFinePerTick + input.registers.join_time),
      filter_(input.registers.window_pre, input.registers.window_width, input.registers.trigger_retain) {
    for (int chip = 0; chip < kChips; ++chip) {
        buffers_.push_back(std::make_unique<OrderingBuffer>(registers_.release_delay));
        builders_.push_back(std::make_unique<ClusterBuilder>(registers_.join_time));
    }
}

// ---------------------------------------------------------------------------
// Pair characters
// ---------------------------------------------------------------------------
// A character is complete at the end of its slot. A missing slot is a gap at
// the time its character would have ended.
uint64_t Chain::pair_next_time(int pair) const {
    const auto& characters = input_.pairs[pair];
    if (next_index_[pair] >= characters.size())
        return kNever;
    uint64_t slot = characters[next_index_[pair]].slot;
    if (slot > expected_slot_[pair])
        slot = expected_slot_[pair];
    return (slot + 1) * kFinePerSlot;
}

void Chain::pair_step(int pair, uint64_t now) {
    const PairCharacter& character = input_.pairs[pair][next_index_[pair]];
    std::vector<ReceiverEvent> events;
    if (character.slot > expected_slot_[pair]) {
        receivers_[pair].gap(now, events);
        expected_slot_[pair] = character.slot;
    } else {
        receivers_[pair].character(now, character.value, events);
        expected_slot_[pair] = character.slot + 1;
        ++next_index_[pair];
    }
    for (const ReceiverEvent& event : events)
        receiver_event(pair, event);
}

void Chain::receiver_event(int pair, const ReceiverEvent& event) {
    int      chip   = pair / 2;
    uint64_t now36  = image_time(event.time);
    bool     derive = !input_.flag_edges_given;

    switch (event.kind) {
    case ReceiverEvent::Kind::Hit: {
        HitFields   fields = unpack_hit(event.word);
        OrderedItem hit;
        hit.col  = fields.col;
        hit.row  = fields.row;
        hit.tot  = fields.tot;
        hit.time = extend_time(uint32_t(now36 / kFinePerTick), fields.toa, fields.fine);

        std::vector<OrderedItem> out;
        switch (buffers_[chip]->insert(pair & 1, hit, out)) {
        case OrderingBuffer::Insert::Held:
            break;
        case OrderingBuffer::Insert::Late:
            ++chip_counters_[chip].late_hits;
            pass_ordered(chip, out);
            break;
        case OrderingBuffer::Insert::Overflow:
            ++chip_counters_[chip].order_overflows;
            intervals_[chip].data_loss.add(hit.time - margin_, hit.time + margin_);
            break;
        }
        update_busy();
        break;
    }
    case ReceiverEvent::Kind::Status:
        if (derive && intervals_[chip].link_loss.is_open(unsigned(pair & 1)))
            intervals_[chip].link_loss.close(now36 + margin_, unsigned(pair & 1));
        break;
    case ReceiverEvent::Kind::DroppedWord:
        if (derive)
            intervals_[chip].data_loss.add(now36 - margin_, now36 + margin_);
        break;
    case ReceiverEvent::Kind::Loss:
        if (derive)
            intervals_[chip].link_loss.open(now36 - margin_, unsigned(pair & 1));
        break;
    case ReceiverEvent::Kind::Aligned:
        break;
    }
}

// ---------------------------------------------------------------------------
// Flag edges as observed
// ---------------------------------------------------------------------------
void Chain::flag_edge(const FlagEdge& edge) {
    uint64_t time = time_wrap(edge.time);
    int      chip = int(edge.argument / 2) % kChips;
    unsigned side = edge.argument & 1u;

    switch (edge.kind) {
    case FlagEdge::Kind::LossOpen:
        intervals_[chip].link_loss.open(time - margin_, side);
        break;
    case FlagEdge::Kind::LossClose:
        intervals_[chip].link_loss.close(time + margin_, side);
        break;
    case FlagEdge::Kind::DataLoss:
        intervals_[chip].data_loss.add(time - margin_, time + margin_);
        break;
    case FlagEdge::Kind::ReferenceOpen:
        for (ChipIntervals& chip_intervals : intervals_)
            chip_intervals.reference.open(time - margin_, 0);
        break;
    case FlagEdge::Kind::ReferenceClose:
        for (ChipIntervals& chip_intervals : intervals_)
            chip_intervals.reference.close(time + margin_, 0);
        break;
    }
}

// ---------------------------------------------------------------------------
// Triggers and events
// ---------------------------------------------------------------------------
void Chain::trigger(uint64_t now) {
    ++triggers_;
    if (filter_.full()) {
        ++triggers_lost_;
        return;
    }

    uint64_t time  = time_wrap(now);
    uint64_t from  = filter_.window_start(time);
    uint64_t to    = filter_.window_last(time);

    EventRecord record;
    for (const ChipIntervals& chip_intervals : intervals_)
        record.flags |= chip_intervals.window_flags(from, to);
    if (busy_) {
        record.flags |= kEventFlagBusy;
        ++triggers_while_busy_;
    }
    record.event   = event_number_;
    record.time    = time;
    record.time_hi = uint16_t((now / kFinePerTick) >> 32);
    output_.events.push_back(pack_event_record(record));

    filter_.take(time, event_number_);
    ++event_number_;
}

// ---------------------------------------------------------------------------
// Bucket release and the stages after it
// ---------------------------------------------------------------------------
void Chain::release(uint64_t now) {
    uint64_t marker_time = 0;
    for (int chip = 0; chip < kChips; ++chip) {
        std::vector<OrderedItem> out;
        buffers_[chip]->release(out);
        marker_time = out.back().time;
        pass_ordered(chip, out);
        intervals_[chip].retire_before(marker_time);
    }
    update_busy();
    ++releases_;

    drain_pending(now);
    filter_.retire(marker_time);
}

// Time going back to zero: the 128 buckets not yet released leave in order,
// each with the flags of the intervals that cover it, and closing goes on
// from the bucket due at the new time.
void Chain::jump_of_time(uint64_t now) {
    for (int bucket = 0; bucket < OrderingBuffer::kBuckets; ++bucket)
        release(now);
    zero_ = now;
    for (auto& buffer : buffers_)
        buffer->restart(0);
}

void Chain::pass_ordered(int chip, std::vector<OrderedItem>& items) {
    ChipCounters& counters = chip_counters_[chip];
    for (OrderedItem& item : items) {
        if (!item.marker) {
            // Intervals are applied per bucket: a hit carries the flag of every
            // interval that overlaps its 64-tick bucket.
            uint64_t from = (item.time >> 10) << 10;
            item.flags |= intervals_[chip].window_flags(from, from + (uint64_t(64) << 4) - 1);
        }

        CalibratedItem calibrated;
        uint32_t address = sram_address(unsigned(chip), item.row, item.col);
        SramWord word    = address < input_.sram.size() ? input_.sram[address] : SramWord();
        switch (calibrate(unsigned(chip), item, word, registers_.threshold[chip], calibrated)) {
        case InversionOutcome::Passed:
            break;
        case InversionOutcome::Mismatch:
            ++counters.mismatches;
            break;
        case InversionOutcome::Masked:
            ++counters.masked;
            continue;
        case InversionOutcome::BelowThreshold:
            ++counters.below_threshold;
            continue;
        }

        std::vector<ClusterSums> closed;
        builders_[chip]->process(calibrated, closed);
        closed_clusters(chip, closed);
    }
}

void Chain::closed_clusters(int chip, std::vector<ClusterSums>& closed) {
    for (const ClusterSums& sums : closed) {
        ++chip_counters_[chip].clusters;
        if (sums.flags & kFlagSplit)
            ++chip_counters_[chip].split;
        if (registers_.triggered())
            pending_.push_back(PendingCluster{chip, sums});
        else
            emit_record(chip, sums, 0);
    }
}

// A cluster waits until every trigger that can select it has been taken.
void Chain::drain_pending(uint64_t now) {
    while (!pending_.empty()) {
        const PendingCluster& cluster = pending_.front();
        uint64_t last_trigger = time_wrap(cluster.sums.first + registers_.window_pre);
        if (time_diff(time_wrap(now), last_trigger) < 0)
            break;

        if (filter_.precedes_oldest(cluster.sums.first))
            ++late_clusters_;
        std::vector<uint32_t> events;
        filter_.match(cluster.sums.first, events);
        if (events.empty())
            ++chip_counters_[cluster.chip].unselected;
        for (uint32_t event : events)
            emit_record(cluster.chip, cluster.sums, event);
        pending_.pop_front();
    }
}

void Chain::emit_record(int chip, const ClusterSums& sums, uint32_t event) {
    Features features = solve_features(sums);

    ClusterRecord record;
    record.chip   = uint8_t(chip);
    record.flags  = uint8_t(sums.flags | features.flags);
    record.count  = sums.count;
    record.x      = features.x;
    record.y      = features.y;
    record.energy = features.energy;
    record.time   = sums.first;
    record.major  = features.major;
    record.minor  = features.minor;
    record.angle  = features.angle;
    record.event  = uint16_t(event & 0x7FFu);
    output_.clusters[chip].push_back(pack_cluster_record(record));
    ++chip_counters_[chip].records;
}

void Chain::update_busy() {
    bool above = false;
    bool below = true;
    for (int chip = 0; chip < kChips; ++chip) {
        size_t held = buffers_[chip]->held();
        above |= held > registers_.busy_order_high;
        below &= held < registers_.busy_order_low;
        chip_counters_[chip].most_held = std::max<uint64_t>(chip_counters_[chip].most_held, held);
    }
    if (above)
        busy_ = true;
    else if (below)
        busy_ = false;
}

// ---------------------------------------------------------------------------
// Event loop
// ---------------------------------------------------------------------------
ModelOutput Chain::run() {
    uint64_t end = 0;
    for (const auto& characters : input_.pairs)
        if (!characters.empty())
            end = std::max(end, (characters.back().slot + 1) * kFinePerSlot);
    output_.end_time = end;

    std::vector<uint64_t> triggers = input_.triggers;
    std::sort(triggers.begin(), triggers.end());
    std::vector<FlagEdge> edges = input_.flag_edges;
    std::stable_sort(edges.begin(), edges.end(),
                     [](const FlagEdge& a, const FlagEdge& b) { return a.time < b.time; });

    const bool triggered = registers_.triggered();

    std::vector<uint64_t> zeros = input_.time_zeros;
    std::sort(zeros.begin(), zeros.end());

    for (;;) {
        // Every chip's buffer releases the same bucket, one ahead of the
        // image time or little more after a jump.
        int32_t  release_tick = int32_t(buffers_[0]->next_release_tick());
        uint64_t release_time = zero_ + uint64_t(int64_t(release_tick) * int64_t(kFinePerTick));
        uint64_t now = release_time;
        if (next_zero_ < zeros.size())
            now = std::min(now, zeros[next_zero_]);
        if (next_edge_ < edges.size())
            now = std::min(now, edges[next_edge_].time);
        if (triggered && next_trigger_ < triggers.size())
            now = std::min(now, triggers[next_trigger_]);
        for (int pair = 0; pair < kPairs; ++pair)
            now = std::min(now, pair_next_time(pair));
        if (now > end)
            break;

        // Same-time order: flag edges, triggers, jump of time, release, characters
        while (next_edge_ < edges.size() && edges[next_edge_].time == now)
            flag_edge(edges[next_edge_++]);
        while (triggered && next_trigger_ < triggers.size() && triggers[next_trigger_] == now) {
            trigger(now);
            ++next_trigger_;
        }
        if (next_zero_ < zeros.size() && zeros[next_zero_] == now) {
            jump_of_time(now);
            ++next_zero_;
            continue;
        }
        if (release_time == now)
            release(now);
        for (int pair = 0; pair < kPairs; ++pair)
            if (pair_next_time(pair) == now)
                pair_step(pair, now);
        if (triggered)
            drain_pending(now);
    }

    // Counters
    auto& counters = output_.counters;
    char name[64];
    for (int pair = 0; pair < kPairs; ++pair) {
        const ReceiverCounters& receiver = receivers_[pair].counters();
        const std::pair<const char*, uint64_t> values[] = {
            {"HITS",         receiver.hits},
            {"STATUS_WORDS", receiver.status_words},
            {"CHIP_DROPPED", receiver.chip_dropped},
            {"CODE_ERRORS",  receiver.code_errors},
            {"FRAME_ERRORS", receiver.frame_errors},
            {"CRC_ERRORS",   receiver.crc_errors},
            {"LINK_LOSSES",  receiver.losses},
        };
        for (const auto& value : values) {
            std::snprintf(name, sizeof name, "%s_PAIR_%02d", value.first, pair);
            counters.emplace_back(name, value.second);
        }
    }
    for (int chip = 0; chip < kChips; ++chip) {
        const ChipCounters& chip_counters = chip_counters_[chip];
        const std::pair<const char*, uint64_t> values[] = {
            {"LATE_HITS",           chip_counters.late_hits},
            {"ORDER_OVERFLOWS",     chip_counters.order_overflows},
            {"MASKED_HITS",         chip_counters.masked},
            {"BELOW_THRESHOLD",     chip_counters.below_threshold},
            {"COEF_MISMATCH",       chip_counters.mismatches},
            {"CLUSTERS",            chip_counters.clusters},
            {"SPLIT_CLUSTERS",      chip_counters.split},
            {"EARLY_CLOSES",        builders_[chip]->early_closes()},
            {"LOST_ENTRIES",        builders_[chip]->lost_entries()},
            {"CLUSTER_RECORDS",     chip_counters.records},
            {"UNSELECTED_CLUSTERS", chip_counters.unselected},
            {"MOST_HELD",           chip_counters.most_held},
            {"DROPPED_CLUSTERS",    0},
        };
        for (const auto& value : values) {
            std::snprintf(name, sizeof name, "%s_CHIP_%d", value.first, chip);
            counters.emplace_back(name, value.second);
        }
    }
    counters.emplace_back("TRIGGERS", triggers_);
    counters.emplace_back("TRIGGERS_WHILE_BUSY", triggers_while_busy_);
    counters.emplace_back("LATE_CLUSTERS", late_clusters_);
    counters.emplace_back("TRIGGERS_LOST", triggers_lost_);
    counters.emplace_back("EVENT_RECORDS", output_.events.size());
    counters.emplace_back("MARKERS", releases_);
    counters.emplace_back("END_TIME_FINE", end);
    return output_;
}

}  // namespace

ModelOutput run_model(const ModelInput& input) {
    Chain chain(input);
    return chain.run();
}

}  // namespace mfx
