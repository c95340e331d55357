// ===========================================================================
// cluster_builder.cpp
// Per-chip cluster builder with pixel store and slots
// ===========================================================================

#include "cluster_builder.h"

#include "time36.h"

namespace mfx {

namespace {

constexpr int kOffsets[9][2] = {
    {0, 0}, {-1, -1}, {0, -1}, {1, -1}, {-1, 0}, {1, 0}, {-1, 1}, {0, 1}, {1, 1},
};

int64_t wrap_signed(int64_t value, int bits) {
    uint64_t mask = (uint64_t(1) << bits) - 1;
    uint64_t field = uint64_t(value) & mask;
    if (field & (uint64_t(1) << (bits - 1)))
        return int64_t(field) - (int64_t(1) << bits);
    return int64_t(field);
}

uint16_t add_count(uint16_t count, uint32_t added, uint8_t& flags) {
    uint32_t total = uint32_t(count) + added;
    if (total > ClusterBuilder::kCountLimit) {
        flags |= kFlagSaturation;
        return ClusterBuilder::kCountLimit;
    }
    return uint16_t(total);
}

}  // namespace

ClusterBuilder::ClusterBuilder(uint32_t join_time) : join_time_(join_time) {
    for (int slot = 0; slot < kSlots; ++slot)
        free_list_.push_back(slot);
}

// Each way has its own index, so a track that fills one way's entries along
// some direction still finds room in the other three.
int ClusterBuilder::index_of(unsigned col, unsigned row, int way) {
    return int((col + kWayMultiplier[way] * row) & unsigned(kSets - 1));
}

// ---------------------------------------------------------------------------
// Store and slot functions
// ---------------------------------------------------------------------------
bool ClusterBuilder::live(const Entry& entry) const {
    if (!entry.valid)
        return false;
    const Slot& slot = slots_[entry.slot];
    // A free slot has no root, so an entry whose generation came round again is not live.
    return slot.state != SlotState::Free && entry.generation == slot.generation;
}

int ClusterBuilder::resolve(int slot) const {
    while (slots_[slot].state == SlotState::Alias)
        slot = slots_[slot].alias_of;
    return slot;
}

int ClusterBuilder::find_live(unsigned col, unsigned row) const {
    for (int way = 0; way < kWays; ++way) {
        const Entry& entry = store_[way][index_of(col, row, way)];
        if (entry.col == col && entry.row == row && live(entry))
            return resolve(entry.slot);
    }
    return -1;
}

int ClusterBuilder::live_root_at(unsigned col, unsigned row) const { return find_live(col, row); }

int ClusterBuilder::live_way_at(unsigned col, unsigned row) const {
    for (int way = 0; way < kWays; ++way) {
        const Entry& entry = store_[way][index_of(col, row, way)];
        if (entry.col == col && entry.row == row && live(entry))
            return way;
    }
    return -1;
}

int ClusterBuilder::open_roots() const {
    int count = 0;
    for (const Slot& slot : slots_)
        count += slot.state == SlotState::Root;
    return count;
}

int ClusterBuilder::free_slots() const { return int(free_list_.size()); }

void ClusterBuilder::list_append(int slot) {
    slots_[slot].previous = list_tail_;
    slots_[slot].next     = -1;
    if (list_tail_ >= 0)
        slots_[list_tail_].next = slot;
    else
        list_head_ = slot;
    list_tail_ = slot;
}

void ClusterBuilder::list_remove(int slot) {
    Slot& entry = slots_[slot];
    if (entry.previous >= 0)
        slots_[entry.previous].next = entry.next;
    else
        list_head_ = entry.next;
    if (entry.next >= 0)
        slots_[entry.next].previous = entry.previous;
    else
        list_tail_ = entry.previous;
    entry.previous = -1;
    entry.next     = -1;
}

// ---------------------------------------------------------------------------
// Items
// ---------------------------------------------------------------------------
void ClusterBuilder::process(const CalibratedItem& item, std::vector<ClusterSums>& closed) {
    if (item.marker)
        marker(item.time, closed);
    else
        add_hit(item, closed);
}

void ClusterBuilder::add_hit(const CalibratedItem& hit, std::vector<ClusterSums>& closed) {
    // Neighbour lookup
    int candidates[9];
    int candidate_count = 0;
    for (const auto& offset : kOffsets) {
        int col = int(hit.col) + offset[0];
        int row = int(hit.row) + offset[1];
        if (col < 0 || col > 255 || row < 0 || row > 255)
            continue;
        int root = find_live(unsigned(col), unsigned(row));
        if (root < 0)
            continue;
        if (time_diff(hit.time, slots_[root].sums.last) > int64_t(join_time_))
            continue;
        bool seen = false;
        for (int index = 0; index < candidate_count; ++index)
            seen |= candidates[index] == root;
        if (!seen)
            candidates[candidate_count++] = root;
    }

    // Target and merges
    int target = candidate_count > 0 ? candidates[0] : take_slot(hit, closed);
    for (int index = 1; index < candidate_count; ++index)
        merge(target, candidates[index]);

    accumulate(target, hit);
    list_remove(target);
    list_append(target);

    write_entry(target, hit);
}

int ClusterBuilder::take_slot(const CalibratedItem& hit, std::vector<ClusterSums>& closed) {
    if (free_list_.empty())
        close_root(list_head_, true, closed);

    int slot = free_list_.front();
    free_list_.pop_front();

    Slot& root = slots_[slot];
    root.state    = SlotState::Root;
    root.alias_of = -1;
    root.members.clear();
    root.sums       = ClusterSums();
    root.sums.col0  = hit.col;
    root.sums.row0  = hit.row;
    root.sums.first = hit.time;
    root.sums.last  = hit.time;
    list_append(slot);
    return slot;
}

void ClusterBuilder::merge(int target, int merged) {
    ClusterSums&       sums  = slots_[target].sums;
    const ClusterSums& other = slots_[merged].sums;

    // Origin shift, exact in integers
    int64_t dx = int64_t(other.col0) - int64_t(sums.col0);
    int64_t dy = int64_t(other.row0) - int64_t(sums.row0);
    sums.s0  += other.s0;
    sums.sx  += other.sx + dx * other.s0;
    sums.sy  += other.sy + dy * other.s0;
    sums.sxx += other.sxx + 2 * dx * other.sx + dx * dx * other.s0;
    sums.syy += other.syy + 2 * dy * other.sy + dy * dy * other.s0;
    sums.sxy += other.sxy + dx * other.sy + dy * other.sx + dx * dy * other.s0;

    sums.flags |= other.flags;
    sums.count  = add_count(sums.count, other.count, sums.flags);
    sums.first  = time_min(sums.first, other.first);
    sums.last   = time_max(sums.last, other.last);

    Slot& alias = slots_[merged];
    list_remove(merged);
    alias.state    = SlotState::Alias;
    alias.alias_of = target;
    auto& members  = slots_[target].members;
    members.push_back(merged);
    members.insert(members.end(), alias.members.begin(), alias.members.end());
    alias.members.clear();
}

void ClusterBuilder::accumulate(int target, const CalibratedItem& hit) {
    ClusterSums& sums = slots_[target].sums;
    int64_t energy = hit.energy;
    int64_t x      = int64_t(hit.col) - int64_t(sums.col0);
    int64_t y      = int64_t(hit.row) - int64_t(sums.row0);

    sums.s0  += energy;
    sums.sx  += energy * x;
    sums.sy  += energy * y;
    sums.sxx += energy * x * x;
    sums.syy += energy * y * y;
    sums.sxy += energy * x * y;

    sums.flags |= hit.flags;
    if (hit.col == 0 || hit.col == 255 || hit.row == 0 || hit.row == 255)
        sums.flags |= kFlagEdge;
    sums.count = add_count(sums.count, 1, sums.flags);
    sums.first = time_min(sums.first, hit.time);
    sums.last  = time_max(sums.last, hit.time);
}

void ClusterBuilder::write_entry(int target, const CalibratedItem& hit) {
    Entry* ways[kWays];
    for (int index = 0; index < kWays; ++index)
        ways[index] = &store_[index][index_of(hit.col, hit.row, index)];
    int way = -1;

    for (int index = 0; index < kWays && way < 0; ++index)
        if (ways[index]->col == hit.col && ways[index]->row == hit.row && live(*ways[index]))
            way = index;

    for (int index = 0; index < kWays && way < 0; ++index)
        if (!live(*ways[index]))
            way = index;

    // A lost entry can split its cluster later, so its owner is flagged
    for (int index = 0; index < kWays && way < 0; ++index)
        if (resolve(ways[index]->slot) == target)
            way = index;
    if (way < 0)
        way = 0;
    if (live(*ways[way]) && !(ways[way]->col == hit.col && ways[way]->row == hit.row)) {
        slots_[resolve(ways[way]->slot)].sums.flags |= kFlagSplit;
        ++lost_entries_;
    }

    Entry& entry     = *ways[way];
    entry.valid      = true;
    entry.col        = hit.col;
    entry.row        = hit.row;
    entry.slot       = uint8_t(target);
    entry.generation = slots_[target].generation;
}

// ---------------------------------------------------------------------------
// Closing
// ---------------------------------------------------------------------------
void ClusterBuilder::marker(uint64_t time, std::vector<ClusterSums>& closed) {
    while (list_head_ >= 0) {
        uint64_t limit = time_wrap(slots_[list_head_].sums.last + join_time_);
        if (time_diff(time, limit) <= 0)
            break;
        close_root(list_head_, false, closed);
    }
}

void ClusterBuilder::close_root(int root, bool early, std::vector<ClusterSums>& closed) {
    Slot& slot = slots_[root];

    ClusterSums sums = slot.sums;
    if (early) {
        sums.flags |= kFlagSplit;
        ++early_closes_;
    }
    sums.s0  = int64_t(uint64_t(sums.s0) & ((uint64_t(1) << 31) - 1));
    sums.sx  = wrap_signed(sums.sx, 40);
    sums.sy  = wrap_signed(sums.sy, 40);
    sums.sxx = wrap_signed(sums.sxx, 48);
    sums.syy = wrap_signed(sums.syy, 48);
    sums.sxy = wrap_signed(sums.sxy, 48);
    closed.push_back(sums);

    list_remove(root);
    std::vector<int> released = {root};
    released.insert(released.end(), slot.members.begin(), slot.members.end());
    for (int member : released) {
        Slot& freed = slots_[member];
        freed.state      = SlotState::Free;
        freed.alias_of   = -1;
        freed.generation = uint16_t((freed.generation + 1) & kGenerationMask);
        freed.members.clear();
        free_list_.push_back(member);
    }
}

}  // namespace mfx
