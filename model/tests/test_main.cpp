// ===========================================================================
// test_main.cpp
// Test runner with listing and perturbed runs
// ===========================================================================

#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "check.h"

namespace check {

namespace {

struct Test {
    const char*  name;
    TestFunction function;
};

std::vector<Test>& tests() {
    static std::vector<Test> list;
    return list;
}

int  failures_in_test = 0;
bool perturb_pending  = false;

}  // namespace

Registrar::Registrar(const char* name, TestFunction function) { tests().push_back(Test{name, function}); }

void record(bool passed, const char* file, int line, const std::string& text) {
    if (passed)
        return;
    ++failures_in_test;
    std::printf("  %s:%d: %s\n", file, line, text.c_str());
}

bool perturb_next() {
    bool perturb    = perturb_pending;
    perturb_pending = false;
    return perturb;
}

}  // namespace check

int main(int argc, char** argv) {
    const char* perturbed = nullptr;
    const char* only      = nullptr;
    for (int index = 1; index < argc; ++index) {
        if (std::strcmp(argv[index], "--list") == 0) {
            for (const auto& test : check::tests())
                std::printf("%s\n", test.name);
            return 0;
        }
        if (std::strcmp(argv[index], "--perturb") == 0 && index + 1 < argc)
            perturbed = argv[++index];
        else if (std::strcmp(argv[index], "--only") == 0 && index + 1 < argc)
            only = argv[++index];
        else {
            std::fprintf(stderr, "usage: mfx_test [--list | --only NAME | --perturb NAME]\n");
            return 2;
        }
    }

    int passed = 0;
    int failed = 0;
    for (const auto& test : check::tests()) {
        const char* selected = perturbed ? perturbed : only;
        if (selected && std::strcmp(selected, test.name) != 0)
            continue;
        check::failures_in_test = 0;
        check::perturb_pending  = perturbed != nullptr;
        test.function();
        if (check::failures_in_test == 0) {
            ++passed;
        } else {
            ++failed;
            std::printf("FAIL %s\n", test.name);
        }
    }
    if (passed + failed == 0) {
        std::printf("no test selected\n");
        return 1;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
