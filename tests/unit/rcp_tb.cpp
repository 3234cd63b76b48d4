// Reciprocal unit testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>

#include "Viue_rcp.h"
#include "iue_fp.h"
#include "verilated.h"

#ifndef RCP_LATENCY
#error "RCP_LATENCY must be defined"
#endif

namespace {

struct Request {
    uint32_t operand;
    int rsqrt;
};

struct Pending {
    Request request;
    uint32_t expected;
    uint32_t tag;
    uint64_t due;
};

uint64_t random_state = 0xD1B54A32D192ED03ull;

uint32_t next_random() {
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return static_cast<uint32_t>(random_state >> 16);
}

class Bench {
  public:
    Bench() {
        dut_.clk = 0;
        dut_.rst_n = 0;
        dut_.in_valid = 0;
        for (int i = 0; i < 4; i++)
            tick();
        dut_.rst_n = 1;
    }

    // Issue one request in this cycle, or an idle cycle
    void issue(const Request *request) {
        dut_.in_valid = request != nullptr;
        dut_.in_tag = tag_ & 0xFF;
        dut_.in_rsqrt = request ? request->rsqrt : 0;
        dut_.in_operand = request ? request->operand : 0;
        if (request) {
            uint32_t expected = request->rsqrt ? iue_rsqrt(request->operand) : iue_rcp(request->operand);
            pending_.push_back({*request, expected, tag_ & 0xFF, cycle_ + RCP_LATENCY});
        }
        tag_++;
        tick();
    }

    void drain() {
        while (!pending_.empty())
            issue(nullptr);
    }

    uint64_t checked() const { return checked_; }
    uint64_t failures() const { return failures_; }
    void final() { dut_.final(); }

  private:
    void tick() {
        dut_.clk = 1;
        dut_.eval();
        cycle_++;
        if (dut_.rst_n)
            compare();
        dut_.clk = 0;
        dut_.eval();
    }

    void compare() {
        bool expect = !pending_.empty() && pending_.front().due == cycle_;
        if (dut_.out_valid != expect) {
            failures_++;
            if (failures_ <= 10)
                std::printf("FAIL cycle %llu: out_valid %d, expected %d\n", static_cast<unsigned long long>(cycle_),
                            dut_.out_valid, expect);
        }
        if (!expect)
            return;
        const Pending &p = pending_.front();
        if (dut_.out_result != p.expected || dut_.out_tag != p.tag) {
            failures_++;
            if (failures_ <= 10)
                std::printf("FAIL %s(%08x): rtl %08x tag %02x, model %08x tag %02x\n",
                            p.request.rsqrt ? "rsqrt" : "rcp", p.request.operand, dut_.out_result, dut_.out_tag,
                            p.expected, p.tag);
        }
        pending_.pop_front();
        checked_++;
        if (checked_ % 4000000 == 0) {
            std::printf("rcp_tb: %llu operands checked\n", static_cast<unsigned long long>(checked_));
            std::fflush(stdout);
        }
    }

    Viue_rcp dut_;
    std::deque<Pending> pending_;
    uint64_t cycle_ = 0;
    uint64_t checked_ = 0;
    uint64_t failures_ = 0;
    uint32_t tag_ = 0;
};

uint32_t make_fp(uint32_t sign, uint32_t exponent, uint32_t fraction) {
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF);
}

}  // namespace

int main(int argc, char **argv) {
    uint64_t random_count = 2000000;
    int sweep = 1;
    if (argc > 1)
        random_count = std::strtoull(argv[1], nullptr, 10);
    if (argc > 2)
        sweep = std::atoi(argv[2]);

    Verilated::commandArgs(argc, argv);
    Bench bench;
    Request request;

    std::printf("rcp_tb: latency %d, %llu random operands, significand sweep %s\n", RCP_LATENCY,
                static_cast<unsigned long long>(random_count), sweep ? "on" : "off");
    std::fflush(stdout);

    // Special operands for both functions
    static const uint32_t specials[] = {0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
                                        0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x00800000, 0x80800000,
                                        0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7E800000, 0x7E800001,
                                        0xFE800000, 0x7E7FFFFF, 0x7F000000, 0x7F000001, 0x3F000000, 0x3E800000};
    for (uint32_t value : specials) {
        for (int rsqrt = 0; rsqrt < 2; rsqrt++) {
            request = {value, rsqrt};
            bench.issue(&request);
        }
    }

    // Every table address: both ends and the middle of each segment, at several exponents
    for (uint32_t address = 128; address < 512; address++) {
        static const uint32_t fractions[] = {0x0000, 0x0001, 0x7FF0, 0x8000, 0xFFF0, 0xFFFF};
        for (uint32_t low : fractions) {
            uint32_t scaled = (address << 16) | low;
            for (int exponent_step = 0; exponent_step < 4; exponent_step++) {
                uint32_t exponent;
                uint32_t fraction;
                if (address >= 256) {
                    // u = M / 2: the reciprocal at any exponent, the square root at even exponents
                    fraction = (scaled >> 1) & 0x7FFFFF;
                    exponent = 2 + 2 * (next_random() % 126);
                    request = {make_fp(0, exponent, fraction), 1};
                    bench.issue(&request);
                    request = {make_fp(next_random() & 1, 1 + next_random() % 254, fraction), 0};
                    bench.issue(&request);
                } else {
                    // u = M / 4: the square root at odd exponents
                    fraction = scaled & 0x7FFFFF;
                    exponent = 1 + 2 * (next_random() % 127);
                    request = {make_fp(0, exponent, fraction), 1};
                    bench.issue(&request);
                }
            }
        }
    }
    std::printf("rcp_tb: table addresses done\n");
    std::fflush(stdout);

    // Every significand for both exponent parities
    if (sweep) {
        for (uint32_t fraction = 0; fraction < 0x800000u; fraction++) {
            request = {make_fp(0, 127, fraction), 1};
            bench.issue(&request);
            request = {make_fp(0, 128, fraction), 1};
            bench.issue(&request);
            request = {make_fp(fraction & 1, 127 + (fraction & 1), fraction), 0};
            bench.issue(&request);
        }
        std::printf("rcp_tb: significand sweep done\n");
        std::fflush(stdout);
    }

    // Random operands with idle cycles
    for (uint64_t i = 0; i < random_count; i++) {
        if ((next_random() % 8) == 0)
            bench.issue(nullptr);
        uint32_t operand = next_random();
        if (i & 1)
            operand = make_fp(operand >> 31, 1 + next_random() % 254, operand);
        request = {operand, static_cast<int>(next_random() & 1)};
        bench.issue(&request);
    }
    bench.drain();
    bench.final();

    std::printf("rcp_tb: %llu operands checked, %llu mismatches\n", static_cast<unsigned long long>(bench.checked()),
                static_cast<unsigned long long>(bench.failures()));
    return bench.failures() != 0;
}
