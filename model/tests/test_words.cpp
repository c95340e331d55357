// ===========================================================================
// test_words.cpp
// Hit, status, SRAM and record words
// ===========================================================================

#include <vector>

#include "check.h"
#include "crc8.h"
#include "datagram.h"
#include "hit_word.h"
#include "record.h"
#include "sram_word.h"
#include "time_extension.h"

using namespace mfx;

TEST(hit_word_pack_and_unpack) {
    HitFields hit;
    hit.col  = 0x12;
    hit.row  = 0x34;
    hit.toa  = 0x5678;
    hit.fine = 9;
    hit.tot  = 0xABC;
    uint64_t word = pack_hit(hit);
    CHECK_EQ(word, 0x448d159e26af00b6ull);
    CHECK(classify_word(word) == WordClass::Hit);

    HitFields back = unpack_hit(word);
    CHECK_EQ(back.col, 0x12);
    CHECK_EQ(back.row, 0x34);
    CHECK_EQ(back.toa, 0x5678);
    CHECK_EQ(back.fine, 9);
    CHECK_EQ(back.tot, 0xABC);

    CHECK(classify_word(word ^ (uint64_t(1) << 40)) == WordClass::BadCrc);
}

TEST(status_word_and_bad_kind) {
    StatusFields status;
    status.chip    = 5;
    status.pair    = 1;
    status.dropped = 0x1234;
    status.time    = 0xBEEF;
    uint64_t word = pack_status(status);
    CHECK_EQ(word, 0xac48d2fbbc0000bdull);
    CHECK(classify_word(word) == WordClass::Status);
    CHECK_EQ(unpack_status(word).dropped, 0x1234);

    // Kind 11 with its own good CRC
    uint64_t invalid = (word | (uint64_t(3) << 62)) & ~uint64_t(0xFF);
    invalid |= crc8_bits(invalid >> 8, 56);
    CHECK(classify_word(invalid) == WordClass::BadKind);
}

TEST(time_extension_cases) {
    CHECK_EQ(extend_tick(0x00012345u, 0x2340), 0x00012340u);
    CHECK_EQ(extend_tick(0x00020005u, 0xFFF0), 0x0001FFF0u);
    CHECK_EQ(extend_tick(0x00012345u, 0x2345), 0x00012345u);
    CHECK_EQ(extend_tick(0x00000010u, 0xFFF0), 0xFFFFFFF0u);
    CHECK_EQ(extend_time(0x00012345u, 0x2340, 7), (uint64_t(0x00012340u) << 4) | 7);
}

TEST(sram_word_layout) {
    Coefficients coefficients;
    coefficients.mask = true;
    coefficients.b    = 0xFFFF;
    coefficients.at   = 0x123;
    coefficients.k    = 0x1ABCD;
    coefficients.r    = 0x2BEEF;
    SramWord word = pack_sram_word(0xA5, coefficients);
    CHECK_EQ(sram_word_hex(word), std::string("a5ffff891eaf36beef"));

    SramWord parsed;
    CHECK(parse_sram_word("a5ffff891eaf36beef", parsed));
    Coefficients back = unpack_sram_word(parsed);
    CHECK(back.mask);
    CHECK_EQ(back.b, 0xFFFFu);
    CHECK_EQ(back.at, 0x123u);
    CHECK_EQ(back.k, 0x1ABCDu);
    CHECK_EQ(back.r, 0x2BEEFu);

    CHECK_EQ(sram_address(7, 0xFF, 0x01), 0x7FF01u);
    CHECK(sram_word_matches(1, pack_sram_word(0x07, coefficients)));
    CHECK(!sram_word_matches(2, pack_sram_word(0x07, coefficients)));
}

TEST(cluster_record_layout) {
    ClusterRecord record;
    record.chip   = 5;
    record.flags  = 0xA5;
    record.count  = 1234;
    record.x      = 0x1234;
    record.y      = 0xBEEF;
    record.energy = 0x123456;
    record.time   = 0x987654321ull;
    record.major  = 0xABC;
    record.minor  = 0x123;
    record.angle  = 0x3FF;
    record.event  = 0x555;
    Bits160 bits = pack_cluster_record(record);
    CHECK_EQ(bits.hex(), std::string("5a59a424697dde2468ad30eca8643578247ffd55"));
    CHECK(!is_event_record(bits));

    ClusterRecord back = unpack_cluster_record(bits);
    CHECK_EQ(back.time, 0x987654321ull);
    CHECK_EQ(back.energy, 0x123456u);
    CHECK_EQ(back.event, 0x555);

    uint8_t bytes[20];
    bits.bytes(bytes);
    CHECK_EQ(bytes[0], 0x5A);
    CHECK_EQ(bytes[19], 0x55);
}

TEST(event_record_layout) {
    EventRecord record;
    record.flags   = 0x93;
    record.event   = 0xDEADBEEF;
    record.time    = 0x123456789ull;
    record.time_hi = 0xCAFE;
    Bits160 bits = pack_event_record(record);
    CHECK_EQ(bits.hex(), std::string("893deadbeef123456789cafe0000000000000000"));
    CHECK(is_event_record(bits));
    CHECK_EQ(unpack_event_record(bits).event, 0xDEADBEEFu);
}

TEST(datagram_framing) {
    std::vector<Bits160> records;
    for (int index = 0; index < 73; ++index) {
        ClusterRecord record;
        record.count = uint16_t(index);
        records.push_back(pack_cluster_record(record));
    }
    auto datagrams = frame_records(records, 41, kStatusTriggered, 0x12345678);
    CHECK_EQ(datagrams.size(), size_t(2));
    CHECK_EQ(datagrams[0].size(), size_t(16 + 72 * 20));
    CHECK_EQ(datagrams[1].size(), size_t(36));

    const std::vector<uint8_t> header = {0x4D, 0x46, 0x01, 0x01, 0x00, 0x00, 0x00, 0x29,
                                         0x00, 0x48, 0x00, 0x04, 0x12, 0x34, 0x56, 0x78};
    CHECK(std::vector<uint8_t>(datagrams[0].begin(), datagrams[0].begin() + 16) == header);

    DatagramHeader       parsed;
    std::vector<Bits160> back;
    CHECK(parse_datagram(datagrams[1], parsed, back));
    CHECK_EQ(parsed.sequence, 42u);
    CHECK_EQ(parsed.count, 1);
    CHECK(back.size() == 1 && back[0] == records[72]);

    std::vector<uint8_t> broken = datagrams[1];
    broken.pop_back();
    CHECK(!parse_datagram(broken, parsed, back));
}
