// ===========================================================================
// test_builder.cpp
// Cluster builder cases worked by hand
// ===========================================================================

#include <vector>

#include "check.h"
#include "cluster_builder.h"
#include "time36.h"

using namespace mfx;

namespace {

constexpr uint32_t kJoin = 320;

CalibratedItem hit(int col, int row, uint32_t energy, uint64_t time = 1000) {
    CalibratedItem item;
    item.col    = uint8_t(col);
    item.row    = uint8_t(row);
    item.energy = energy;
    item.time   = time_wrap(time);
    return item;
}

}  // namespace

// ---------------------------------------------------------------------------
// Joining and merging
// ---------------------------------------------------------------------------
TEST(builder_l_shape) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    builder.add_hit(hit(10, 20, 1000, 5000), closed);
    builder.add_hit(hit(11, 20, 1000, 5010), closed);
    builder.add_hit(hit(10, 21, 2000, 4990), closed);
    CHECK_EQ(builder.open_roots(), 1);
    builder.marker(5010 + kJoin + 1, closed);

    CHECK_EQ(closed.size(), size_t(1));
    const ClusterSums& sums = closed[0];
    CHECK_EQ(sums.count, 3);
    CHECK_EQ(sums.col0, 10);
    CHECK_EQ(sums.row0, 20);
    CHECK_EQ(sums.s0, int64_t(4000));
    CHECK_EQ(sums.sx, int64_t(1000));
    CHECK_EQ(sums.sy, int64_t(2000));
    CHECK_EQ(sums.sxx, int64_t(1000));
    CHECK_EQ(sums.syy, int64_t(2000));
    CHECK_EQ(sums.sxy, int64_t(0));
    CHECK_EQ(sums.first, uint64_t(4990));
    CHECK_EQ(sums.last, uint64_t(5010));
    CHECK_EQ(sums.flags, 0);
}

// Target to the right of the merged root: dx = -2, dy = 2
TEST(builder_merge_by_bridging_hit) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    builder.add_hit(hit(12, 10, 100), closed);
    builder.add_hit(hit(10, 12, 200), closed);
    CHECK_EQ(builder.open_roots(), 2);

    builder.add_hit(hit(11, 11, 300), closed);
    CHECK_EQ(builder.open_roots(), 1);
    CHECK_EQ(builder.live_root_at(10, 12), 0);
    CHECK_EQ(builder.live_root_at(12, 10), 0);

    builder.marker(1000 + kJoin + 1, closed);
    CHECK_EQ(closed.size(), size_t(1));
    const ClusterSums& sums = closed[0];
    CHECK_EQ(sums.col0, 12);
    CHECK_EQ(sums.row0, 10);
    CHECK_EQ(sums.count, 3);
    CHECK_EQ(sums.s0, int64_t(600));
    CHECK_EQ(sums.sx, int64_t(-700));
    CHECK_EQ(sums.sy, int64_t(700));
    CHECK_EQ(sums.sxx, int64_t(1100));
    CHECK_EQ(sums.syy, int64_t(1100));
    CHECK_EQ(sums.sxy, int64_t(-1100));

    // Root and alias are free again, generations advanced
    CHECK_EQ(builder.free_slots(), 256);
    CHECK_EQ(builder.generation(0), 1);
    CHECK_EQ(builder.generation(1), 1);
}

TEST(builder_join_time_limit) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    builder.add_hit(hit(50, 50, 100, 1000), closed);
    builder.add_hit(hit(51, 50, 100, 1000 + kJoin), closed);
    CHECK_EQ(builder.open_roots(), 1);
    builder.add_hit(hit(52, 50, 100, 1000 + 2 * kJoin + 1), closed);
    CHECK_EQ(builder.open_roots(), 2);
}

TEST(builder_free_list_in_freed_order) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    builder.add_hit(hit(10, 10, 100, 1000), closed);
    builder.add_hit(hit(20, 10, 100, 2000), closed);
    builder.add_hit(hit(30, 10, 100, 3000), closed);
    builder.marker(1000 + kJoin + 1, closed);
    CHECK_EQ(closed.size(), size_t(1));
    builder.add_hit(hit(40, 10, 100, 3000), closed);
    CHECK_EQ(builder.live_root_at(40, 10), 3);
    CHECK_EQ(builder.free_slots(), 256 - 3);
}

// ---------------------------------------------------------------------------
// Overflow of store and slots
// ---------------------------------------------------------------------------
// Way 0 of (100, 10) and (55, 11) share index (100 + 45 x 10) mod 512 = 38,
// so the second pixel goes to way 1. Once the first cluster has closed, its
// entry is no longer live and (145, 9), also at 38, takes way 0.
TEST(builder_skewed_ways) {
    CHECK_EQ(ClusterBuilder::index_of(100, 10, 0), 38);
    CHECK_EQ(ClusterBuilder::index_of(55, 11, 0), 38);
    CHECK_EQ(ClusterBuilder::index_of(55, 11, 1), (55 + 83 * 11) % 512);
    CHECK_EQ(ClusterBuilder::index_of(145, 9, 0), 38);

    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    builder.add_hit(hit(100, 10, 100, 1000), closed);
    builder.add_hit(hit(55, 11, 100, 1000), closed);
    CHECK_EQ(builder.live_way_at(100, 10), 0);
    CHECK_EQ(builder.live_way_at(55, 11), 1);
    CHECK_EQ(builder.open_roots(), 2);

    builder.marker(1000 + kJoin + 1, closed);
    CHECK_EQ(closed.size(), size_t(2));
    builder.add_hit(hit(145, 9, 100, 5000), closed);
    CHECK_EQ(builder.live_way_at(145, 9), 0);
    CHECK_EQ(builder.live_way_at(100, 10), -1);
    CHECK_EQ(builder.lost_entries(), uint64_t(0));
}

// A 48 x 48 block is one cluster of 2,304 pixels in a 2,048-entry store. At
// least 256 entries are lost, each flags the cluster, and nothing closes early.
TEST(builder_store_overflow_flags_owner) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    for (int row = 0; row < 48; ++row)
        for (int col = 0; col < 48; ++col)
            builder.add_hit(hit(100 + col, 100 + row, 1), closed);
    CHECK_EQ(closed.size(), size_t(0));
    CHECK_EQ(builder.early_closes(), uint64_t(0));
    CHECK(builder.lost_entries() >= uint64_t(256));
    builder.marker(1000 + kJoin + 1, closed);
    CHECK_EQ(closed.size(), size_t(1));
    CHECK_EQ(closed[0].count, 2047);
    CHECK_EQ(closed[0].flags, uint8_t(kFlagSplit | kFlagSaturation));
    CHECK_EQ(closed[0].s0, int64_t(2304));
}

TEST(builder_slot_overflow) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    int added = 0;
    for (int band = 0; band < 3 && added < 257; ++band)
        for (int row = 0; row < 32 && added < 257; row += 2)
            for (int col = 2; col < 16 && added < 257; col += 2, ++added)
                builder.add_hit(hit(col, 1 + row + 32 * band, 100, 1000 + uint64_t(added)), closed);
    CHECK_EQ(added, 257);

    // The root updated least recently closes early, and its slot is reused
    CHECK_EQ(closed.size(), size_t(1));
    CHECK_EQ(closed[0].col0, 2);
    CHECK_EQ(closed[0].row0, 1);
    CHECK_EQ(closed[0].flags, kFlagSplit);
    CHECK_EQ(builder.generation(0), 1);
    CHECK_EQ(builder.open_roots(), 256);
}

TEST(builder_count_saturation) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    for (int pass = 0; pass < 2; ++pass)
        for (int row = 0; row < 32; ++row)
            for (int col = 64; col < 96; ++col)
                builder.add_hit(hit(col, 100 + row, 1), closed);
    CHECK_EQ(builder.lost_entries(), uint64_t(0));
    builder.marker(1000 + kJoin + 1, closed);
    CHECK_EQ(closed.size(), size_t(1));
    CHECK_EQ(closed[0].count, 2047);
    CHECK_EQ(closed[0].flags, kFlagSaturation);
    CHECK_EQ(closed[0].s0, int64_t(2048));
}

// ---------------------------------------------------------------------------
// Flags and closing
// ---------------------------------------------------------------------------
TEST(builder_edge_flag) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    builder.add_hit(hit(0, 100, 100), closed);
    builder.add_hit(hit(255, 100, 100), closed);
    builder.add_hit(hit(100, 255, 100), closed);
    builder.add_hit(hit(100, 100, 100), closed);
    builder.add_hit(hit(1, 1, 100), closed);
    builder.marker(1000 + kJoin + 1, closed);
    CHECK_EQ(closed.size(), size_t(5));
    CHECK_EQ(closed[0].flags, kFlagEdge);
    CHECK_EQ(closed[1].flags, kFlagEdge);
    CHECK_EQ(closed[2].flags, kFlagEdge);
    CHECK_EQ(closed[3].flags, 0);
    CHECK_EQ(closed[4].flags, 0);
}

TEST(builder_marker_exact_closing) {
    const uint64_t marker = 64 * 16 * 10;
    std::vector<ClusterSums> closed;

    ClusterBuilder stays(kJoin);
    stays.add_hit(hit(10, 10, 100, marker - kJoin), closed);
    stays.marker(marker, closed);
    CHECK_EQ(closed.size(), size_t(0));
    CHECK_EQ(stays.open_roots(), 1);

    ClusterBuilder closes(kJoin);
    closes.add_hit(hit(10, 10, 100, marker - kJoin - 1), closed);
    closes.marker(marker, closed);
    CHECK_EQ(closed.size(), size_t(1));
}

// Closing stops at the first root of the close list still inside J
TEST(builder_close_list_order) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    builder.add_hit(hit(10, 10, 100, 5000), closed);
    builder.add_hit(hit(30, 10, 100, 1000), closed);
    builder.marker(1000 + kJoin + 1, closed);
    CHECK_EQ(closed.size(), size_t(0));
    builder.marker(5000 + kJoin + 1, closed);
    CHECK_EQ(closed.size(), size_t(2));
    CHECK_EQ(closed[0].col0, 10);
}

TEST(builder_time_wrap) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    builder.add_hit(hit(10, 10, 100, kTimeMask - 15), closed);
    builder.add_hit(hit(11, 10, 100, 16), closed);
    CHECK_EQ(builder.open_roots(), 1);
    builder.marker(1024, closed);
    CHECK_EQ(closed.size(), size_t(1));
    CHECK_EQ(closed[0].first, kTimeMask - 15);
    CHECK_EQ(closed[0].last, uint64_t(16));
}

TEST(builder_generation_wraps) {
    ClusterBuilder builder(kJoin);
    std::vector<ClusterSums> closed;
    for (int round = 0; round < 256 * 4096; ++round) {
        uint64_t time = 1000 + 2000 * uint64_t(round);
        builder.add_hit(hit(10, 10, 100, time), closed);
        builder.marker(time + kJoin + 1, closed);
    }
    CHECK_EQ(closed.size(), size_t(256 * 4096));
    CHECK_EQ(builder.generation(0), 0);
    CHECK_EQ(builder.generation(255), 0);
    builder.add_hit(hit(10, 10, 100, 5000), closed);
    CHECK_EQ(builder.generation(1), 0);
    CHECK_EQ(builder.live_root_at(10, 10), 0);
}
