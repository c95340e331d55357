// ===========================================================================
// datagram.cpp
// Data datagram header and record framing
// ===========================================================================

#include "datagram.h"

namespace mfx {

namespace {

void put(std::vector<uint8_t>& bytes, uint64_t value, int size) {
    for (int index = size - 1; index >= 0; --index)
        bytes.push_back(uint8_t(value >> (8 * index)));
}

uint64_t take(const std::vector<uint8_t>& bytes, size_t offset, int size) {
    uint64_t value = 0;
    for (int index = 0; index < size; ++index)
        value = (value << 8) | bytes[offset + size_t(index)];
    return value;
}

}  // namespace

std::vector<uint8_t> build_datagram(const DatagramHeader& header, const std::vector<Bits160>& records) {
    std::vector<uint8_t> bytes;
    bytes.reserve(kDatagramHeader + kRecordBytes * records.size());
    put(bytes, header.magic, 2);
    put(bytes, header.version, 1);
    put(bytes, header.type, 1);
    put(bytes, header.sequence, 4);
    put(bytes, records.size(), 2);
    put(bytes, header.status, 2);
    put(bytes, header.time_hi, 4);

    for (const Bits160& record : records) {
        uint8_t raw[kRecordBytes];
        record.bytes(raw);
        bytes.insert(bytes.end(), raw, raw + kRecordBytes);
    }
    return bytes;
}

bool parse_datagram(const std::vector<uint8_t>& payload, DatagramHeader& header,
                    std::vector<Bits160>& records) {
    if (payload.size() < kDatagramHeader)
        return false;
    header.magic    = uint16_t(take(payload, 0, 2));
    header.version  = uint8_t(take(payload, 2, 1));
    header.type     = uint8_t(take(payload, 3, 1));
    header.sequence = uint32_t(take(payload, 4, 4));
    header.count    = uint16_t(take(payload, 8, 2));
    header.status   = uint16_t(take(payload, 10, 2));
    header.time_hi  = uint32_t(take(payload, 12, 4));

    if (header.magic != kDatagramMagic || header.version != kDatagramVersion ||
        header.type != kDatagramData || header.count == 0 || header.count > kRecordsPerDatagram)
        return false;
    if (payload.size() != kDatagramHeader + kRecordBytes * header.count)
        return false;

    records.clear();
    for (size_t index = 0; index < header.count; ++index) {
        Bits160 record;
        record.from_bytes(payload.data() + kDatagramHeader + kRecordBytes * index);
        records.push_back(record);
    }
    return true;
}

std::vector<std::vector<uint8_t>> frame_records(const std::vector<Bits160>& records, uint32_t first_sequence,
                                                uint16_t status, uint32_t time_hi) {
    std::vector<std::vector<uint8_t>> datagrams;
    for (size_t start = 0; start < records.size(); start += kRecordsPerDatagram) {
        size_t end = start + kRecordsPerDatagram;
        if (end > records.size())
            end = records.size();
        DatagramHeader header;
        header.sequence = first_sequence + uint32_t(datagrams.size());
        header.status   = status;
        header.time_hi  = time_hi;
        std::vector<Bits160> part(records.begin() + long(start), records.begin() + long(end));
        datagrams.push_back(build_datagram(header, part));
    }
    return datagrams;
}

}  // namespace mfx
