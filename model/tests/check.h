// ===========================================================================
// check.h
// Test registration and expectation checks
// ===========================================================================

#pragma once

#include <cstdint>
#include <sstream>
#include <string>
#include <type_traits>

namespace check {

using TestFunction = void (*)();

struct Registrar {
    Registrar(const char* name, TestFunction function);
};

void record(bool passed, const char* file, int line, const std::string& text);

// A perturbed test sees its first expectation changed, so it must fail.
bool perturb_next();

template <typename T>
T perturbed(T expected) {
    if (!perturb_next())
        return expected;
    if constexpr (std::is_same_v<T, bool>)
        return !expected;
    else if constexpr (std::is_arithmetic_v<T>)
        return T(expected + 1);
    else
        return expected + T("?");
}

template <typename A, typename E>
void equal(const A& actual, const E& expected_in, const char* actual_text, const char* file, int line) {
    E expected = perturbed(expected_in);
    bool passed = actual == expected;
    std::ostringstream text;
    if (!passed) {
        text << actual_text << " is ";
        if constexpr (std::is_integral_v<A> && sizeof(A) > 1)
            text << static_cast<long long>(actual) << " (0x" << std::hex << static_cast<unsigned long long>(actual)
                 << std::dec << ")";
        else if constexpr (std::is_integral_v<A>)
            text << static_cast<int>(actual);
        else
            text << actual;
        text << ", expected ";
        if constexpr (std::is_integral_v<E> && sizeof(E) > 1)
            text << static_cast<long long>(expected) << " (0x" << std::hex
                 << static_cast<unsigned long long>(expected) << std::dec << ")";
        else if constexpr (std::is_integral_v<E>)
            text << static_cast<int>(expected);
        else
            text << expected;
    }
    record(passed, file, line, text.str());
}

}  // namespace check

#define TEST(name)                                                   \
    static void test_##name();                                       \
    static check::Registrar registrar_##name(#name, &test_##name);   \
    static void test_##name()

#define CHECK_EQ(actual, expected) check::equal((actual), (expected), #actual, __FILE__, __LINE__)
#define CHECK(condition) check::equal(bool(condition), true, #condition, __FILE__, __LINE__)
