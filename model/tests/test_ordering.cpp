// ===========================================================================
// test_ordering.cpp
// Ordering buffer, flag intervals and trigger windows
// ===========================================================================

#include <vector>

#include "check.h"
#include "flag_intervals.h"
#include "ordering_buffer.h"
#include "stream.h"
#include "time36.h"
#include "trigger_filter.h"

using namespace mfx;

namespace {

constexpr uint32_t kDelay = 5376;

OrderedItem at_tick(uint32_t tick, uint8_t col, unsigned fine = 0) {
    OrderedItem item;
    item.col  = col;
    item.time = time_from_tick(tick, fine);
    return item;
}

}  // namespace

// ---------------------------------------------------------------------------
// Ordering buffer
// ---------------------------------------------------------------------------
TEST(ordering_two_pairs_in_one_bucket) {
    OrderingBuffer buffer(kDelay);
    std::vector<OrderedItem> out;
    CHECK(buffer.insert(1, at_tick(10, 1), out) == OrderingBuffer::Insert::Held);
    buffer.insert(0, at_tick(50, 2), out);
    buffer.insert(1, at_tick(3, 3), out);
    buffer.insert(0, at_tick(20, 4), out);
    buffer.insert(0, at_tick(64, 5), out);
    CHECK_EQ(out.size(), size_t(0));
    CHECK_EQ(buffer.held(), size_t(5));

    CHECK_EQ(buffer.next_release_tick(), 64u + kDelay);
    CHECK(!buffer.release_due(64 + kDelay - 1));
    CHECK(buffer.release_due(64 + kDelay));
    buffer.release(out);

    CHECK_EQ(out.size(), size_t(5));
    CHECK_EQ(out[0].col, 2);
    CHECK_EQ(out[1].col, 4);
    CHECK_EQ(out[2].col, 1);
    CHECK_EQ(out[3].col, 3);
    CHECK(out[4].marker);
    CHECK_EQ(out[4].time, uint64_t(64) << 4);
    CHECK_EQ(buffer.held(), size_t(1));
}

TEST(ordering_empty_bucket_marker) {
    OrderingBuffer buffer(kDelay);
    std::vector<OrderedItem> out;
    buffer.release(out);
    buffer.release(out);
    CHECK_EQ(out.size(), size_t(2));
    CHECK_EQ(out[1].time, uint64_t(128) << 4);
}

TEST(ordering_late_hit) {
    OrderingBuffer buffer(kDelay);
    std::vector<OrderedItem> out;
    buffer.release(out);
    out.clear();

    CHECK(buffer.insert(0, at_tick(63, 7, 15), out) == OrderingBuffer::Insert::Late);
    CHECK_EQ(out.size(), size_t(1));
    CHECK_EQ(out[0].flags, kFlagLate);
    CHECK_EQ(buffer.held(), size_t(0));

    CHECK(buffer.insert(0, at_tick(64, 8), out) == OrderingBuffer::Insert::Held);
    CHECK_EQ(out.size(), size_t(1));
}

TEST(ordering_overflow) {
    OrderingBuffer buffer(kDelay, 0, 3);
    std::vector<OrderedItem> out;
    for (int index = 0; index < 3; ++index)
        CHECK(buffer.insert(0, at_tick(5, 1), out) == OrderingBuffer::Insert::Held);
    CHECK(buffer.insert(1, at_tick(5, 1), out) == OrderingBuffer::Insert::Overflow);
    CHECK_EQ(buffer.held(), size_t(3));
}

TEST(ordering_time_wrap) {
    OrderingBuffer buffer(kDelay, OrderingBuffer::kBucketMask);
    std::vector<OrderedItem> out;
    CHECK(buffer.insert(0, at_tick(0xFFFFFFC5u, 1), out) == OrderingBuffer::Insert::Held);
    CHECK(buffer.insert(0, at_tick(0x00000005u, 2), out) == OrderingBuffer::Insert::Held);

    CHECK_EQ(buffer.next_release_tick(), kDelay);
    CHECK(!buffer.release_due(0xFFFFFFF0u));
    CHECK(buffer.release_due(kDelay));

    buffer.release(out);
    CHECK_EQ(out.size(), size_t(2));
    CHECK_EQ(out[0].col, 1);
    CHECK_EQ(out[1].time, uint64_t(0));
    buffer.release(out);
    CHECK_EQ(out[2].col, 2);
    CHECK_EQ(out[3].time, uint64_t(64) << 4);
}

// After time goes back to zero, closing goes on from the first bucket whose
// release tick is not yet past: bucket -7 (tick 16) at a delay of 400, and
// bucket -8 (tick 0, due at once) at 448.
TEST(ordering_restart_at_new_time) {
    OrderingBuffer buffer(400, 0x123);
    buffer.restart(0);
    CHECK_EQ(buffer.next_bucket(), (0u - 7u) & OrderingBuffer::kBucketMask);
    CHECK_EQ(buffer.next_release_tick(), 16u);

    OrderingBuffer longer(448, 0x123);
    longer.restart(0);
    CHECK_EQ(longer.next_release_tick(), 0u);
    CHECK(longer.release_due(0));
    longer.restart(1000);
    CHECK_EQ(longer.next_release_tick(), 1024u);
}

TEST(time_difference_wraps) {
    CHECK_EQ(time_diff(5, kTimeMask), int64_t(6));
    CHECK_EQ(time_diff(kTimeMask, 5), int64_t(-6));
    CHECK_EQ(time_diff(uint64_t(1) << 35, 0), -(int64_t(1) << 35));
}

// ---------------------------------------------------------------------------
// Flag intervals
// ---------------------------------------------------------------------------
TEST(flag_interval_edges) {
    ChipIntervals intervals;
    intervals.link_loss.open(1000, 1);
    CHECK_EQ(intervals.hit_flags(999), 0);
    CHECK_EQ(intervals.hit_flags(1000), kFlagLinkLoss);
    CHECK_EQ(intervals.hit_flags(1u << 30), kFlagLinkLoss);

    intervals.link_loss.close(5000, 0);
    CHECK(intervals.link_loss.is_open(1));
    intervals.link_loss.close(5000, 1);
    CHECK_EQ(intervals.hit_flags(5000), kFlagLinkLoss);
    CHECK_EQ(intervals.hit_flags(5001), 0);

    intervals.data_loss.add(kTimeMask - 10, 10);
    CHECK_EQ(intervals.hit_flags(3), kFlagDataLoss);
    CHECK_EQ(intervals.hit_flags(kTimeMask - 10), kFlagDataLoss);
    CHECK_EQ(intervals.hit_flags(kTimeMask - 11), 0);

    CHECK_EQ(intervals.window_flags(5001, 6000), 0);
    CHECK_EQ(intervals.window_flags(4000, 4500), kFlagLinkLoss);
    CHECK_EQ(intervals.window_flags(0, 999), kFlagDataLoss);
}

TEST(flag_interval_fifth_extends_newest) {
    IntervalSet set;
    for (uint64_t index = 0; index < 4; ++index)
        set.add(1000 * index, 1000 * index + 100);
    set.add(9000, 9100);
    CHECK_EQ(set.intervals().size(), size_t(4));
    CHECK_EQ(set.intervals().back().start, uint64_t(3000));
    CHECK_EQ(set.intervals().back().end, uint64_t(9100));
    CHECK(set.contains(6000));

    set.retire_before(2000);
    CHECK_EQ(set.intervals().size(), size_t(2));
    CHECK(!set.contains(50));
}

// ---------------------------------------------------------------------------
// Trigger windows
// ---------------------------------------------------------------------------
TEST(trigger_window_bounds) {
    TriggerFilter filter(320, 640, 16384);
    filter.take(10000, 0);
    filter.take(10400, 1);

    std::vector<uint32_t> events;
    filter.match(9679, events);
    CHECK_EQ(events.size(), size_t(0));
    filter.match(9680, events);
    CHECK(events.size() == 1 && events[0] == 0);

    events.clear();
    filter.match(10319, events);
    CHECK(events.size() == 2 && events[0] == 0 && events[1] == 1);
    events.clear();
    filter.match(10320, events);
    CHECK(events.size() == 1 && events[0] == 1);

    CHECK(filter.precedes_oldest(9679));
    CHECK(!filter.precedes_oldest(9680));
}

TEST(trigger_retire) {
    TriggerFilter filter(320, 640, 16384);
    filter.take(10000, 0);
    const uint64_t end = 10000 - 320 + 640;
    filter.retire(end + 16384 * 16);
    CHECK_EQ(filter.held(), size_t(1));
    filter.retire(end + 16384 * 16 + 1);
    CHECK_EQ(filter.held(), size_t(0));
}

TEST(trigger_capacity) {
    TriggerFilter filter(320, 640, 16384);
    for (uint32_t index = 0; index < 256; ++index)
        CHECK(filter.take(1000 * uint64_t(index), index));
    CHECK(filter.full());
    CHECK(!filter.take(1000000, 256));
    CHECK_EQ(filter.held(), size_t(256));

    std::vector<uint32_t> events;
    filter.match(1000000, events);
    CHECK_EQ(events.size(), size_t(0));
    filter.match(0, events);
    CHECK(events.size() == 1 && events[0] == 0);
}
