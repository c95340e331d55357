// ===========================================================================
// gen_chip.cpp
// Chip readout queue and the characters of its two pairs
// ===========================================================================

#include "gen_chip.h"

#include <algorithm>
#include <deque>

#include "code8b10b.h"
#include "hit_word.h"
#include "time36.h"

namespace mfx {

namespace {

void place_word(std::vector<uint16_t>& characters, uint64_t slot, uint64_t word) {
    pad_pair(characters, slot + 8);
    for (int index = 0; index < 8; ++index)
        characters[slot + uint64_t(index)] = uint16_t((word >> (8 * (7 - index))) & 0xFF);
}

}  // namespace

void pad_pair(std::vector<uint16_t>& characters, uint64_t slots) {
    if (characters.size() < slots)
        characters.resize(slots, kK28_5);
}

ChipEmission emit_chip(std::vector<ChipHit>& hits, uint64_t first_slot, size_t queue_depth) {
    ChipEmission emission;
    for (auto& characters : emission.pairs)
        pad_pair(characters, first_slot);

    std::stable_sort(hits.begin(), hits.end(),
                     [](const ChipHit& a, const ChipHit& b) { return a.readout < b.readout; });

    std::deque<size_t> queue;
    uint64_t free_slot[2] = {first_slot, first_slot};
    size_t   next_hit     = 0;

    while (next_hit < hits.size() || !queue.empty()) {
        int      pair = free_slot[1] < free_slot[0] ? 1 : 0;
        uint64_t slot = free_slot[pair];

        // Hits read out by the start of this slot join the queue
        while (next_hit < hits.size() && hits[next_hit].readout <= slot * kFinePerSlot) {
            if (queue.size() >= queue_depth) {
                hits[next_hit].dropped = true;
                ++emission.dropped;
            } else {
                queue.push_back(next_hit);
            }
            ++next_hit;
        }

        if (queue.empty()) {
            uint64_t ready = (hits[next_hit].readout + kFinePerSlot - 1) / kFinePerSlot;
            free_slot[pair] = std::max(slot + 1, ready);
            continue;
        }

        // A hit held to one pair lets the other pair's slots go by
        ChipHit& hit = hits[queue.front()];
        if (hit.only >= 0 && hit.only != pair) {
            if (free_slot[hit.only] > slot) {
                free_slot[pair] = free_slot[hit.only];
                continue;
            }
            pair = hit.only;
        }
        queue.pop_front();
        HitFields fields;
        fields.col  = uint8_t(hit.col);
        fields.row  = uint8_t(hit.row);
        uint64_t stamp = hit.toa - hit.zero;
        fields.toa  = uint16_t((stamp >> 4) & 0xFFFF);
        fields.fine = uint8_t(stamp & 15);
        fields.tot  = uint16_t(hit.tot);
        place_word(emission.pairs[pair], slot, pack_hit(fields));
        hit.pair = pair;
        hit.slot = slot;
        free_slot[pair] = slot + 8;
    }
    return emission;
}

}  // namespace mfx
