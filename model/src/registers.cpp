// ===========================================================================
// registers.cpp
// Configuration registers used by the chain
// ===========================================================================

#include "registers.h"

namespace mfx {

const std::vector<RegisterName>& register_names() {
    static const std::vector<RegisterName> names = {
        {"MODE",            kRegisterMode},
        {"RELEASE_DELAY",   kRegisterReleaseDelay},
        {"JOIN_TIME",       kRegisterJoinTime},
        {"WINDOW_PRE",      kRegisterWindowPre},
        {"WINDOW_WIDTH",    kRegisterWindowWidth},
        {"TRIGGER_RETAIN",  kRegisterTriggerRetain},
        {"FLUSH_TIME",      kRegisterFlushTime},
        {"RELOCK_BURST",    kRegisterRelockBurst},
        {"REF_STABLE",      kRegisterRefStable},
        {"BUSY_ORDER_HIGH", kRegisterBusyOrderHigh},
        {"BUSY_ORDER_LOW",  kRegisterBusyOrderLow},
        {"BUSY_OUT_HIGH",   kRegisterBusyOutHigh},
        {"BUSY_OUT_LOW",    kRegisterBusyOutLow},
        {"THRESHOLD0",      kRegisterThreshold + 0},
        {"THRESHOLD1",      kRegisterThreshold + 4},
        {"THRESHOLD2",      kRegisterThreshold + 8},
        {"THRESHOLD3",      kRegisterThreshold + 12},
        {"THRESHOLD4",      kRegisterThreshold + 16},
        {"THRESHOLD5",      kRegisterThreshold + 20},
        {"THRESHOLD6",      kRegisterThreshold + 24},
        {"THRESHOLD7",      kRegisterThreshold + 28},
    };
    return names;
}

bool register_address(const std::string& name, uint32_t& address) {
    for (const RegisterName& entry : register_names()) {
        if (name == entry.name) {
            address = entry.address;
            return true;
        }
    }
    return false;
}

void Registers::write(uint32_t address, uint32_t data) {
    switch (address) {
    case kRegisterMode:          mode            = data; return;
    case kRegisterReleaseDelay:  release_delay   = data; return;
    case kRegisterJoinTime:      join_time       = data; return;
    case kRegisterWindowPre:     window_pre      = data; return;
    case kRegisterWindowWidth:   window_width    = data; return;
    case kRegisterTriggerRetain: trigger_retain  = data; return;
    case kRegisterBusyOrderHigh: busy_order_high = data; return;
    case kRegisterBusyOrderLow:  busy_order_low  = data; return;
    default:                     break;
    }
    if (address >= kRegisterThreshold && address < kRegisterThreshold + 32 && (address & 3u) == 0)
        threshold[(address - kRegisterThreshold) / 4] = data;
}

}  // namespace mfx
