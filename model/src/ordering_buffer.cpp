// ===========================================================================
// ordering_buffer.cpp
// Per-chip hit ordering buffer in time buckets
// ===========================================================================

#include "ordering_buffer.h"

namespace mfx {

OrderingBuffer::OrderingBuffer(uint32_t release_delay, uint32_t first_bucket, size_t capacity)
    : delay_(release_delay), next_bucket_(first_bucket & kBucketMask), capacity_(capacity) {}

OrderingBuffer::Insert OrderingBuffer::insert(int list, const OrderedItem& hit,
                                              std::vector<OrderedItem>& out) {
    uint32_t tick   = uint32_t(hit.time >> 4);
    uint32_t bucket = (tick >> 6) & kBucketMask;

    // Bucket numbers compared modulo 2^26
    uint32_t ahead = (bucket - next_bucket_) & kBucketMask;
    if (ahead & (1u << 25)) {
        OrderedItem late = hit;
        late.flags |= kFlagLate;
        out.push_back(late);
        return Insert::Late;
    }

    if (held_ >= capacity_)
        return Insert::Overflow;

    lists_[bucket % kBuckets][list & 1].push_back(hit);
    ++held_;
    return Insert::Held;
}

void OrderingBuffer::restart(uint32_t now) {
    int64_t first = int64_t(int32_t(now)) - int64_t(kBucketTicks) - int64_t(delay_);
    int64_t bucket = first >= 0 ? (first + kBucketTicks - 1) / kBucketTicks : -(-first / kBucketTicks);
    next_bucket_ = uint32_t(bucket) & kBucketMask;
}

uint32_t OrderingBuffer::next_release_tick() const {
    return next_bucket_ * uint32_t(kBucketTicks) + uint32_t(kBucketTicks) + delay_;
}

bool OrderingBuffer::release_due(uint32_t now) const {
    return int32_t(now - next_release_tick()) >= 0;
}

void OrderingBuffer::release(std::vector<OrderedItem>& out) {
    auto& bucket = lists_[next_bucket_ % kBuckets];
    for (auto& list : bucket) {
        for (const OrderedItem& hit : list)
            out.push_back(hit);
        held_ -= list.size();
        list.clear();
    }

    OrderedItem marker;
    marker.marker = true;
    marker.time   = uint64_t(next_bucket_ * uint32_t(kBucketTicks) + uint32_t(kBucketTicks)) << 4;
    out.push_back(marker);

    next_bucket_ = (next_bucket_ + 1) & kBucketMask;
}

}  // namespace mfx
