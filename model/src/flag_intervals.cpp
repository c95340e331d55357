// ===========================================================================
// flag_intervals.cpp
// Link-loss, data-loss and reference flag intervals
// ===========================================================================

#include "flag_intervals.h"

#include "stream.h"
#include "time36.h"

namespace mfx {

// ---------------------------------------------------------------------------
// Interval set
// ---------------------------------------------------------------------------
void IntervalSet::insert(const FlagInterval& interval) {
    if (intervals_.size() < kCapacity) {
        intervals_.push_back(interval);
        return;
    }

    // A fifth interval extends the newest one
    FlagInterval& newest = intervals_.back();
    newest.sources |= interval.sources;
    if (interval.open) {
        newest.open = true;
    } else if (!newest.open) {
        newest.end = time_max(newest.end, interval.end);
    }
}

void IntervalSet::open(uint64_t start, unsigned source) {
    if (is_open(source))
        return;
    FlagInterval interval;
    interval.start   = time_wrap(start);
    interval.open    = true;
    interval.sources = 1u << source;
    insert(interval);
}

void IntervalSet::close(uint64_t end, unsigned source) {
    uint32_t bit = 1u << source;
    for (auto interval = intervals_.rbegin(); interval != intervals_.rend(); ++interval) {
        if (!interval->open || !(interval->sources & bit))
            continue;
        interval->sources &= ~bit;
        if (interval->sources == 0) {
            interval->open = false;
            interval->end  = time_wrap(end);
        }
        return;
    }
}

void IntervalSet::add(uint64_t start, uint64_t end) {
    FlagInterval interval;
    interval.start = time_wrap(start);
    interval.end   = time_wrap(end);
    insert(interval);
}

bool IntervalSet::is_open(unsigned source) const {
    for (const FlagInterval& interval : intervals_)
        if (interval.open && (interval.sources & (1u << source)))
            return true;
    return false;
}

bool IntervalSet::contains(uint64_t time) const {
    for (const FlagInterval& interval : intervals_) {
        if (time_diff(time, interval.start) < 0)
            continue;
        if (interval.open || time_diff(interval.end, time) >= 0)
            return true;
    }
    return false;
}

bool IntervalSet::overlaps(uint64_t from, uint64_t to) const {
    for (const FlagInterval& interval : intervals_) {
        if (time_diff(to, interval.start) < 0)
            continue;
        if (interval.open || time_diff(interval.end, from) >= 0)
            return true;
    }
    return false;
}

void IntervalSet::retire_before(uint64_t time) {
    std::vector<FlagInterval> kept;
    for (const FlagInterval& interval : intervals_)
        if (interval.open || time_diff(interval.end, time) >= 0)
            kept.push_back(interval);
    intervals_.swap(kept);
}

// ---------------------------------------------------------------------------
// Intervals of one chip
// ---------------------------------------------------------------------------
uint8_t ChipIntervals::hit_flags(uint64_t time) const {
    uint8_t flags = 0;
    if (link_loss.contains(time))
        flags |= kFlagLinkLoss;
    if (reference.contains(time))
        flags |= kFlagReference;
    if (data_loss.contains(time))
        flags |= kFlagDataLoss;
    return flags;
}

uint8_t ChipIntervals::window_flags(uint64_t from, uint64_t to) const {
    uint8_t flags = 0;
    if (link_loss.overlaps(from, to))
        flags |= kFlagLinkLoss;
    if (reference.overlaps(from, to))
        flags |= kFlagReference;
    if (data_loss.overlaps(from, to))
        flags |= kFlagDataLoss;
    return flags;
}

void ChipIntervals::retire_before(uint64_t time) {
    link_loss.retire_before(time);
    data_loss.retire_before(time);
    reference.retire_before(time);
}

}  // namespace mfx
