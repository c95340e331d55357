// ===========================================================================
// file_io.cpp
// Reading and writing the exchange files
// ===========================================================================

#include "file_io.h"

#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <sys/stat.h>

#include "time36.h"

namespace mfx {

namespace {

[[noreturn]] void fail(const std::string& path, size_t line, const std::string& reason) {
    throw std::runtime_error(path + ":" + std::to_string(line) + ": " + reason);
}

std::ifstream open_input(const std::string& path) {
    std::ifstream stream(path);
    if (!stream)
        throw std::runtime_error(path + ": cannot open");
    return stream;
}

std::ofstream open_output(const std::string& path) {
    std::ofstream stream(path);
    if (!stream)
        throw std::runtime_error(path + ": cannot create");
    return stream;
}

bool parse_unsigned(const std::string& text, int base, uint64_t& value) {
    if (text.empty())
        return false;
    size_t start = 0;
    if (base == 16 && text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X'))
        start = 2;
    if (start >= text.size())
        return false;
    uint64_t result = 0;
    for (size_t index = start; index < text.size(); ++index) {
        char digit = text[index];
        int  part;
        if (digit >= '0' && digit <= '9')
            part = digit - '0';
        else if (base == 16 && digit >= 'a' && digit <= 'f')
            part = digit - 'a' + 10;
        else if (base == 16 && digit >= 'A' && digit <= 'F')
            part = digit - 'A' + 10;
        else
            return false;
        result = result * uint64_t(base) + uint64_t(part);
    }
    value = result;
    return true;
}

// Splits a line into words, dropping a comment after '#'
std::vector<std::string> words_of(const std::string& line) {
    std::string        text = line.substr(0, line.find('#'));
    std::istringstream stream(text);
    std::vector<std::string> words;
    std::string word;
    while (stream >> word)
        words.push_back(word);
    return words;
}

}  // namespace

bool file_exists(const std::string& path) {
    struct stat status;
    return stat(path.c_str(), &status) == 0;
}

std::string pair_file_name(int pair) {
    char name[32];
    std::snprintf(name, sizeof name, "pair_%02d.txt", pair);
    return name;
}

// ---------------------------------------------------------------------------
// Readers
// ---------------------------------------------------------------------------
std::vector<PairCharacter> read_pair_file(const std::string& path) {
    std::ifstream stream = open_input(path);
    std::vector<PairCharacter> characters;
    std::string line;
    size_t number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::vector<std::string> words = words_of(line);
        if (words.empty())
            continue;
        PairCharacter character;
        uint64_t value = 0;
        if (words.size() == 1) {
            character.slot = characters.empty() ? 0 : characters.back().slot + 1;
            if (!parse_unsigned(words[0], 16, value))
                fail(path, number, "bad character");
        } else if (words.size() == 2) {
            if (!parse_unsigned(words[0], 10, character.slot) || !parse_unsigned(words[1], 16, value))
                fail(path, number, "bad slot or character");
            if (!characters.empty() && character.slot <= characters.back().slot)
                fail(path, number, "slots out of order");
        } else {
            fail(path, number, "expected HEX or SLOT HEX");
        }
        if (value > 0x3FF)
            fail(path, number, "character out of range");
        character.value = uint16_t(value);
        characters.push_back(character);
    }
    return characters;
}

std::vector<SramWord> read_sram_file(const std::string& path) {
    std::ifstream stream = open_input(path);
    std::vector<SramWord> words;
    words.reserve(kSramWords);
    std::string line;
    size_t number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::vector<std::string> parts = words_of(line);
        if (parts.empty())
            continue;
        SramWord word;
        if (parts.size() != 1 || !parse_sram_word(parts[0], word))
            fail(path, number, "expected 18 hex digits");
        words.push_back(word);
    }
    if (words.size() != kSramWords)
        throw std::runtime_error(path + ": expected 524288 words, found " + std::to_string(words.size()));
    return words;
}

std::vector<uint64_t> read_trigger_file(const std::string& path) {
    std::ifstream stream = open_input(path);
    std::vector<uint64_t> triggers;
    std::string line;
    size_t number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::vector<std::string> words = words_of(line);
        if (words.empty())
            continue;
        uint64_t time = 0;
        if (words.size() != 1 || !parse_unsigned(words[0], 10, time))
            fail(path, number, "expected a decimal time in fine units");
        triggers.push_back(time);
    }
    return triggers;
}

std::vector<RegisterWrite> read_config_file(const std::string& path) {
    std::ifstream stream = open_input(path);
    std::vector<RegisterWrite> writes;
    std::string line;
    size_t number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::vector<std::string> words = words_of(line);
        if (words.empty())
            continue;
        uint64_t address = 0;
        uint64_t data    = 0;
        if (words.size() != 2 || !parse_unsigned(words[0], 16, address) || !parse_unsigned(words[1], 16, data))
            fail(path, number, "expected ADDR DATA in hex");
        writes.push_back(RegisterWrite{uint32_t(address), uint32_t(data)});
    }
    return writes;
}

std::vector<uint64_t> read_time_zeros(const std::string& path) {
    std::ifstream stream = open_input(path);
    std::vector<uint64_t> zeros;
    std::string line;
    size_t number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::vector<std::string> words = words_of(line);
        if (words.empty())
            continue;
        uint64_t time_ns = 0;
        if (words.size() < 2 || !parse_unsigned(words[0], 10, time_ns))
            fail(path, number, "expected TIME_NS KIND ...");
        const std::string& kind = words[1];
        if (kind == "t0_soft" || kind == "t0_pulse") {
            if (time_ns % 25 != 0)
                fail(path, number, "a T0 lies on a tick, a multiple of 25 ns");
            zeros.push_back(time_ns / 25 * kFinePerTick);
        } else if (kind != "drop" && kind != "refloss" && kind != "reset") {
            fail(path, number, "unknown kind " + kind);
        }
    }
    return zeros;
}

std::vector<FlagEdge> read_flag_file(const std::string& path) {
    std::ifstream stream = open_input(path);
    std::vector<FlagEdge> edges;
    std::string line;
    size_t number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::vector<std::string> words = words_of(line);
        if (words.empty())
            continue;
        FlagEdge edge;
        if (words.size() < 2 || !parse_unsigned(words[0], 10, edge.time))
            fail(path, number, "expected TIME_FINE KIND [ARG]");

        const std::string& kind = words[1];
        bool needs_pair = true;
        if (kind == "loss_open") {
            edge.kind = FlagEdge::Kind::LossOpen;
        } else if (kind == "loss_close") {
            edge.kind = FlagEdge::Kind::LossClose;
        } else if (kind == "data_loss") {
            edge.kind = FlagEdge::Kind::DataLoss;
        } else if (kind == "ref_open") {
            edge.kind  = FlagEdge::Kind::ReferenceOpen;
            needs_pair = false;
        } else if (kind == "ref_close") {
            edge.kind  = FlagEdge::Kind::ReferenceClose;
            needs_pair = false;
        } else {
            fail(path, number, "unknown kind " + kind);
        }

        uint64_t argument = 0;
        if (needs_pair && (words.size() != 3 || !parse_unsigned(words[2], 10, argument) || argument > 15))
            fail(path, number, "expected a pair number 0 to 15");
        edge.argument = unsigned(argument);
        edges.push_back(edge);
    }
    return edges;
}

// ---------------------------------------------------------------------------
// Writers
// ---------------------------------------------------------------------------
void write_pair_file(const std::string& path, const std::vector<uint16_t>& characters) {
    std::string text;
    text.reserve(characters.size() * 4);
    static const char digits[] = "0123456789abcdef";
    for (uint16_t value : characters) {
        text += digits[(value >> 8) & 15];
        text += digits[(value >> 4) & 15];
        text += digits[value & 15];
        text += '\n';
    }
    std::ofstream stream = open_output(path);
    stream << text;
}

void write_sram_file(const std::string& path, const std::vector<SramWord>& words) {
    std::string text;
    text.reserve(words.size() * 19);
    for (const SramWord& word : words) {
        text += sram_word_hex(word);
        text += '\n';
    }
    std::ofstream stream = open_output(path);
    stream << text;
}

void write_lines(const std::string& path, const std::vector<std::string>& lines) {
    std::ofstream stream = open_output(path);
    for (const std::string& line : lines)
        stream << line << '\n';
}

void write_records(const std::string& path, const std::vector<Bits160>& records) {
    std::ofstream stream = open_output(path);
    for (const Bits160& record : records)
        stream << record.hex() << '\n';
}

void write_counters(const std::string& path, const std::vector<std::pair<std::string, uint64_t>>& counters) {
    std::ofstream stream = open_output(path);
    for (const auto& counter : counters)
        stream << counter.first << ' ' << counter.second << '\n';
}

}  // namespace mfx
