// ===========================================================================
// registers.h
// Configuration registers used by the chain
// ===========================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace mfx {

// ---------------------------------------------------------------------------
// Byte addresses
// ---------------------------------------------------------------------------
constexpr uint32_t kRegisterMode          = 0x0010;
constexpr uint32_t kRegisterReleaseDelay  = 0x0014;
constexpr uint32_t kRegisterJoinTime      = 0x0018;
constexpr uint32_t kRegisterWindowPre     = 0x001C;
constexpr uint32_t kRegisterWindowWidth   = 0x0020;
constexpr uint32_t kRegisterTriggerRetain = 0x0024;
constexpr uint32_t kRegisterFlushTime     = 0x0028;
constexpr uint32_t kRegisterRelockBurst   = 0x002C;
constexpr uint32_t kRegisterRefStable     = 0x0030;
constexpr uint32_t kRegisterBusyOrderHigh = 0x0034;
constexpr uint32_t kRegisterBusyOrderLow  = 0x0038;
constexpr uint32_t kRegisterBusyOutHigh   = 0x003C;
constexpr uint32_t kRegisterBusyOutLow    = 0x0040;
constexpr uint32_t kRegisterThreshold     = 0x0060;

struct RegisterName {
    const char* name;
    uint32_t    address;
};

// Names accepted in scenario files
const std::vector<RegisterName>& register_names();
bool register_address(const std::string& name, uint32_t& address);

struct Registers {
    uint32_t mode            = 0;
    uint32_t release_delay   = 5440;
    uint32_t join_time       = 128;
    uint32_t window_pre      = 320;
    uint32_t window_width    = 640;
    uint32_t trigger_retain  = 16384;
    uint32_t busy_order_high = 1280;
    uint32_t busy_order_low  = 1152;
    uint32_t threshold[8]    = {512, 512, 512, 512, 512, 512, 512, 512};

    // Unknown addresses are ignored.
    void write(uint32_t address, uint32_t data);
    bool triggered() const { return (mode & 1u) != 0; }
};

}  // namespace mfx
