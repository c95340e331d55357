// ===========================================================================
// datagram.h
// Data datagram header and record framing
// ===========================================================================

#pragma once

#include <cstdint>
#include <vector>

#include "record.h"

namespace mfx {

constexpr uint16_t kDatagramMagic      = 0x4D46;
constexpr uint8_t  kDatagramVersion    = 1;
constexpr uint8_t  kDatagramData       = 1;
constexpr uint8_t  kDatagramReply      = 2;
constexpr uint8_t  kDatagramRequest    = 16;
constexpr size_t   kDatagramHeader     = 16;
constexpr size_t   kRecordsPerDatagram = 72;
constexpr size_t   kRecordBytes        = 20;

constexpr uint16_t kStatusBusy      = 1u << 0;
constexpr uint16_t kStatusReference = 1u << 1;
constexpr uint16_t kStatusTriggered = 1u << 2;

struct DatagramHeader {
    uint16_t magic    = kDatagramMagic;
    uint8_t  version  = kDatagramVersion;
    uint8_t  type     = kDatagramData;
    uint32_t sequence = 0;
    uint16_t count    = 0;
    uint16_t status   = 0;
    uint32_t time_hi  = 0;
};

std::vector<uint8_t> build_datagram(const DatagramHeader& header, const std::vector<Bits160>& records);

// Returns false on a wrong magic, version, type, count or length.
bool parse_datagram(const std::vector<uint8_t>& payload, DatagramHeader& header,
                    std::vector<Bits160>& records);

// Full datagrams of 72 records, the last one shorter
std::vector<std::vector<uint8_t>> frame_records(const std::vector<Bits160>& records, uint32_t first_sequence,
                                                uint16_t status, uint32_t time_hi);

}  // namespace mfx
