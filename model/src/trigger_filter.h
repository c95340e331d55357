// ===========================================================================
// trigger_filter.h
// Trigger windows held for cluster selection
// ===========================================================================

#pragma once

#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

namespace mfx {

struct HeldTrigger {
    uint64_t time  = 0;
    uint32_t event = 0;
};

class TriggerFilter {
public:
    static constexpr size_t kCapacity = 256;

    TriggerFilter(uint32_t window_pre, uint32_t window_width, uint32_t retain_ticks);

    // Returns false, holding nothing, when every place is taken.
    bool take(uint64_t time, uint32_t event);
    bool full() const { return held_.size() >= kCapacity; }

    void match(uint64_t first, std::vector<uint32_t>& events) const;
    bool precedes_oldest(uint64_t first) const;
    void retire(uint64_t marker_time);

    uint64_t window_start(uint64_t trigger_time) const;
    uint64_t window_last(uint64_t trigger_time) const;
    size_t held() const { return held_.size(); }

private:
    uint32_t pre_;
    uint32_t width_;
    uint64_t retain_fine_;
    std::deque<HeldTrigger> held_;
};

}  // namespace mfx
