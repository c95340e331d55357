// ===========================================================================
// model_driver.cpp
// Runs the model's cluster builder on a bench item file
// ===========================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <vector>

#include "cluster_builder.h"

namespace {

// Hex digits to a little-endian array of 64-bit words
std::vector<uint64_t> parse_hex(const std::string& text) {
    std::vector<uint64_t> words((text.size() * 4 + 63) / 64, 0);
    int bit = 0;
    for (auto it = text.rbegin(); it != text.rend(); ++it, bit += 4) {
        char c = *it;
        uint64_t nibble = c <= '9' ? uint64_t(c - '0') : uint64_t((c | 0x20) - 'a' + 10);
        words[bit / 64] |= nibble << (bit % 64);
    }
    return words;
}

uint64_t field(const std::vector<uint64_t>& words, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
        int bit = low + i;
        value |= ((words[bit / 64] >> (bit % 64)) & 1u) << i;
    }
    return value;
}

// Packing of the closed-cluster stream, most significant field first
void put(std::vector<int>& bits, uint64_t value, int width) {
    for (int i = width - 1; i >= 0; --i)
        bits.push_back(int((value >> i) & 1u));
}

std::string pack(const mfx::ClusterSums& sums) {
    std::vector<int> bits = {0, 0};
    put(bits, sums.flags, 8);
    put(bits, sums.count, 11);
    put(bits, sums.col0, 8);
    put(bits, sums.row0, 8);
    put(bits, sums.first, 36);
    put(bits, uint64_t(sums.s0), 31);
    put(bits, uint64_t(sums.sx), 40);
    put(bits, uint64_t(sums.sy), 40);
    put(bits, uint64_t(sums.sxx), 48);
    put(bits, uint64_t(sums.syy), 48);
    put(bits, uint64_t(sums.sxy), 48);
    std::string text;
    for (size_t i = 0; i < bits.size(); i += 4) {
        int nibble = bits[i] * 8 + bits[i + 1] * 4 + bits[i + 2] * 2 + bits[i + 3];
        text += "0123456789abcdef"[nibble];
    }
    return text;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 4) {
        std::fprintf(stderr, "usage: model_driver JOIN ITEMS OUT\n");
        return 2;
    }
    mfx::ClusterBuilder builder(uint32_t(std::strtoul(argv[1], nullptr, 10)));
    std::ifstream items(argv[2]);
    std::ofstream out(argv[3]);
    if (!items || !out) {
        std::fprintf(stderr, "model_driver: cannot open files\n");
        return 2;
    }

    std::string line;
    std::vector<mfx::ClusterSums> closed;
    while (std::getline(items, line)) {
        if (line.empty())
            continue;
        std::vector<uint64_t> words = parse_hex(line);
        mfx::CalibratedItem item;
        item.marker = field(words, 80, 1) != 0;
        item.flags  = uint8_t(field(words, 72, 8));
        item.col    = uint8_t(field(words, 64, 8));
        item.row    = uint8_t(field(words, 56, 8));
        item.time   = field(words, 20, 36);
        item.energy = uint32_t(field(words, 0, 20));
        builder.process(item, closed);
    }
    for (const auto& sums : closed)
        out << pack(sums) << "\n";
    return 0;
}
