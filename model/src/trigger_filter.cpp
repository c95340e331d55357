// ===========================================================================
// trigger_filter.cpp
// Trigger windows held for cluster selection
// ===========================================================================

#include "trigger_filter.h"

#include "time36.h"

namespace mfx {

TriggerFilter::TriggerFilter(uint32_t window_pre, uint32_t window_width, uint32_t retain_ticks)
    : pre_(window_pre), width_(window_width), retain_fine_(uint64_t(retain_ticks) * kFinePerTick) {}

uint64_t TriggerFilter::window_start(uint64_t trigger_time) const {
    return time_wrap(trigger_time - pre_);
}

uint64_t TriggerFilter::window_last(uint64_t trigger_time) const {
    return time_wrap(trigger_time - pre_ + width_ - 1);
}

bool TriggerFilter::take(uint64_t time, uint32_t event) {
    if (full())
        return false;
    held_.push_back(HeldTrigger{time_wrap(time), event});
    return true;
}

void TriggerFilter::match(uint64_t first, std::vector<uint32_t>& events) const {
    for (const HeldTrigger& trigger : held_) {
        int64_t offset = time_diff(first, window_start(trigger.time));
        if (offset >= 0 && offset < int64_t(width_))
            events.push_back(trigger.event);
    }
}

bool TriggerFilter::precedes_oldest(uint64_t first) const {
    if (held_.empty())
        return false;
    return time_diff(first, window_start(held_.front().time)) < 0;
}

void TriggerFilter::retire(uint64_t marker_time) {
    while (!held_.empty()) {
        uint64_t window_end = time_wrap(held_.front().time - pre_ + width_);
        if (time_diff(marker_time, time_wrap(window_end + retain_fine_)) <= 0)
            break;
        held_.pop_front();
    }
}

}  // namespace mfx
