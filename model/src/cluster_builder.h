// ===========================================================================
// cluster_builder.h
// Per-chip cluster builder with pixel store and slots
// ===========================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "stream.h"

namespace mfx {

class ClusterBuilder {
public:
    static constexpr int      kSets           = 512;
    static constexpr int      kWays           = 4;
    static constexpr int      kSlots          = 256;
    static constexpr uint16_t kGenerationMask = 0xFFF;
    static constexpr uint16_t kCountLimit     = 2047;
    static constexpr unsigned kWayMultiplier[kWays] = {45, 83, 197, 237};

    explicit ClusterBuilder(uint32_t join_time);

    void process(const CalibratedItem& item, std::vector<ClusterSums>& closed);
    void add_hit(const CalibratedItem& hit, std::vector<ClusterSums>& closed);
    void marker(uint64_t time, std::vector<ClusterSums>& closed);

    // Inspection
    static int index_of(unsigned col, unsigned row, int way);
    int open_roots() const;
    int free_slots() const;
    uint16_t generation(int slot) const { return slots_[slot].generation; }
    int live_root_at(unsigned col, unsigned row) const;
    int live_way_at(unsigned col, unsigned row) const;
    uint64_t early_closes() const { return early_closes_; }
    uint64_t lost_entries() const { return lost_entries_; }

private:
    enum class SlotState { Free, Root, Alias };

    struct Entry {
        bool     valid      = false;
        uint8_t  col        = 0;
        uint8_t  row        = 0;
        uint8_t  slot       = 0;
        uint16_t generation = 0;
    };

    struct Slot {
        SlotState        state      = SlotState::Free;
        uint16_t         generation = 0;
        int              alias_of   = -1;
        ClusterSums      sums;
        std::vector<int> members;
        int              previous   = -1;
        int              next       = -1;
    };

    bool live(const Entry& entry) const;
    int resolve(int slot) const;
    int find_live(unsigned col, unsigned row) const;
    int take_slot(const CalibratedItem& hit, std::vector<ClusterSums>& closed);
    void merge(int target, int merged);
    void accumulate(int target, const CalibratedItem& hit);
    void write_entry(int target, const CalibratedItem& hit);
    void close_root(int root, bool early, std::vector<ClusterSums>& closed);

    void list_append(int slot);
    void list_remove(int slot);

    uint32_t join_time_;
    std::array<std::array<Entry, kSets>, kWays> store_;
    std::array<Slot, kSlots> slots_;
    std::deque<int> free_list_;
    int list_head_ = -1;
    int list_tail_ = -1;

    uint64_t early_closes_ = 0;
    uint64_t lost_entries_ = 0;
};

}  // namespace mfx
