// ===========================================================================
// ordering_buffer.h
// Per-chip hit ordering buffer in time buckets
// ===========================================================================

#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

#include "stream.h"

namespace mfx {

class OrderingBuffer {
public:
    static constexpr int      kBuckets      = 128;
    static constexpr int      kBucketTicks  = 64;
    static constexpr size_t   kCapacity     = 2048;
    static constexpr uint32_t kBucketMask   = (1u << 26) - 1;

    enum class Insert { Held, Late, Overflow };

    explicit OrderingBuffer(uint32_t release_delay, uint32_t first_bucket = 0,
                            size_t capacity = kCapacity);

    // A late hit goes to out at once with the late flag.
    Insert insert(int list, const OrderedItem& hit, std::vector<OrderedItem>& out);

    // After a jump of time, closing goes on from the first bucket not yet
    // due at the new time.
    void restart(uint32_t now);

    uint32_t next_release_tick() const;
    bool release_due(uint32_t now) const;
    void release(std::vector<OrderedItem>& out);

    size_t held() const { return held_; }
    uint32_t next_bucket() const { return next_bucket_; }

private:
    uint32_t delay_;
    uint32_t next_bucket_;
    size_t   capacity_;
    size_t   held_ = 0;
    std::array<std::array<std::vector<OrderedItem>, 2>, kBuckets> lists_;
};

}  // namespace mfx
