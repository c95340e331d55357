// ===========================================================================
// flag_intervals.h
// Link-loss, data-loss and reference flag intervals
// ===========================================================================

#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace mfx {

struct FlagInterval {
    uint64_t start   = 0;
    uint64_t end     = 0;
    bool     open    = false;
    uint32_t sources = 0;
};

class IntervalSet {
public:
    static constexpr size_t kCapacity = 4;

    void open(uint64_t start, unsigned source);
    void close(uint64_t end, unsigned source);
    void add(uint64_t start, uint64_t end);

    bool contains(uint64_t time) const;
    bool overlaps(uint64_t from, uint64_t to) const;
    void retire_before(uint64_t time);

    bool is_open(unsigned source) const;
    const std::vector<FlagInterval>& intervals() const { return intervals_; }

private:
    void insert(const FlagInterval& interval);

    std::vector<FlagInterval> intervals_;
};

class ChipIntervals {
public:
    IntervalSet link_loss;
    IntervalSet data_loss;
    IntervalSet reference;

    uint8_t hit_flags(uint64_t time) const;
    uint8_t window_flags(uint64_t from, uint64_t to) const;
    void retire_before(uint64_t time);
};

}  // namespace mfx
