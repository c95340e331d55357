// ===========================================================================
// record.h
// Cluster and event record packing
// ===========================================================================

#pragma once

#include <cstdint>
#include <string>

namespace mfx {

class Bits160 {
public:
    void set(int lsb, int width, uint64_t value);
    uint64_t get(int lsb, int width) const;
    std::string hex() const;
    bool parse_hex(const std::string& text);
    void bytes(uint8_t* out) const;
    void from_bytes(const uint8_t* in);

    bool operator==(const Bits160& other) const;
    bool operator!=(const Bits160& other) const { return !(*this == other); }

private:
    uint64_t words_[3] = {0, 0, 0};
};

struct ClusterRecord {
    uint8_t  chip   = 0;
    uint8_t  flags  = 0;
    uint16_t count  = 0;
    uint16_t x      = 0;
    uint16_t y      = 0;
    uint32_t energy = 0;
    uint64_t time   = 0;
    uint16_t major  = 0;
    uint16_t minor  = 0;
    uint16_t angle  = 0;
    uint16_t event  = 0;
};

struct EventRecord {
    uint8_t  flags   = 0;
    uint32_t event   = 0;
    uint64_t time    = 0;
    uint16_t time_hi = 0;
};

constexpr uint8_t kEventFlagBusy = 1u << 7;

Bits160 pack_cluster_record(const ClusterRecord& record);
ClusterRecord unpack_cluster_record(const Bits160& bits);
Bits160 pack_event_record(const EventRecord& record);
EventRecord unpack_event_record(const Bits160& bits);
bool is_event_record(const Bits160& bits);

}  // namespace mfx
