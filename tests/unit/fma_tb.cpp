// FMA unit testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <vector>

#include "Viue_fma.h"
#include "iue_fp.h"
#include "verilated.h"

#ifndef FMA_LATENCY
#error "FMA_LATENCY must be defined"
#endif

namespace {

struct Vector {
    uint32_t a;
    uint32_t b;
    uint32_t c;
    int neg_product;
    int neg_addend;
};

struct Pending {
    Vector vector;
    uint32_t expected;
    uint32_t tag;
    uint64_t due;
};

uint64_t random_state = 0x9E3779B97F4A7C15ull;

uint32_t next_random() {
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return static_cast<uint32_t>(random_state >> 16);
}

uint32_t make_fp(uint32_t sign, uint32_t exponent, uint32_t fraction) {
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF);
}

uint32_t exponent_of(uint32_t x) {
    return (x >> 23) & 0xFF;
}

// Pick an exponent that is often at a boundary of the format
uint32_t edge_exponent() {
    static const uint32_t edges[] = {0, 1, 2, 126, 127, 128, 253, 254, 255};
    if (next_random() & 1)
        return edges[next_random() % 9];
    return next_random() & 0xFF;
}

uint32_t edge_fraction() {
    switch (next_random() % 4) {
    case 0:
        return 0;
    case 1:
        return 0x7FFFFF;
    case 2:
        return 1u << (next_random() % 23);
    default:
        return next_random();
    }
}

uint32_t clamp_exponent(int value) {
    if (value < 1)
        return 1;
    if (value > 254)
        return 254;
    return static_cast<uint32_t>(value);
}

Vector random_vector(uint64_t index) {
    Vector v;
    v.a = next_random();
    v.b = next_random();
    v.c = next_random();
    v.neg_product = next_random() & 1;
    v.neg_addend = next_random() & 1;

    switch (index % 8) {
    case 0:
        // Raw bit patterns
        break;
    case 1:
    case 2: {
        // Addend near the product, for cancellation and carries
        int offset = static_cast<int>(next_random() % 61) - 30;
        v.a = make_fp(v.a >> 31, clamp_exponent(64 + next_random() % 128), v.a);
        v.b = make_fp(v.b >> 31, clamp_exponent(64 + next_random() % 128), v.b);
        int product = static_cast<int>(exponent_of(v.a)) + static_cast<int>(exponent_of(v.b)) - 127;
        v.c = make_fp(v.c >> 31, clamp_exponent(product + offset), v.c);
        break;
    }
    case 3: {
        // Products with 25 significant bits, so every other one is a tie
        uint32_t a_fraction = next_random() & 0x7FF800;
        uint32_t b_fraction = next_random() & 0x7FF000;
        v.a = make_fp(v.a >> 31, clamp_exponent(100 + next_random() % 56), a_fraction | 0x800);
        v.b = make_fp(v.b >> 31, clamp_exponent(100 + next_random() % 56), b_fraction | 0x1000);
        if (next_random() & 1)
            v.c = 0;
        else
            v.c = make_fp(v.c >> 31, clamp_exponent(static_cast<int>(exponent_of(v.a) + exponent_of(v.b)) - 127 -
                                                    static_cast<int>(next_random() % 30)),
                          v.c);
        break;
    }
    case 4: {
        // Exact or near cancellation against the rounded product
        uint32_t a_fraction = next_random() & 0x7FF000;
        uint32_t b_fraction = next_random() & 0x7FF000;
        v.a = make_fp(v.a >> 31, clamp_exponent(80 + next_random() % 96), a_fraction);
        v.b = make_fp(v.b >> 31, clamp_exponent(80 + next_random() % 96), b_fraction);
        if (next_random() & 1) {
            v.a |= next_random() & 0xFFF;
            v.b |= next_random() & 0xFFF;
        }
        v.neg_product = 0;
        v.neg_addend = 1;
        v.c = iue_fma(v.a, v.b, 0, 0, 0);
        if (next_random() & 1)
            v.c += (next_random() % 5) - 2;
        break;
    }
    case 5: {
        // Format edges: zeros, subnormals, infinities, NaNs, extreme exponents
        v.a = make_fp(next_random() & 1, edge_exponent(), edge_fraction());
        v.b = make_fp(next_random() & 1, edge_exponent(), edge_fraction());
        v.c = make_fp(next_random() & 1, edge_exponent(), edge_fraction());
        break;
    }
    case 6: {
        // Products around overflow and the flush threshold
        int target = (next_random() & 1) ? 254 - static_cast<int>(next_random() % 4)
                                         : 1 - static_cast<int>(next_random() % 3);
        uint32_t a_exponent = 1 + next_random() % 254;
        v.a = make_fp(v.a >> 31, a_exponent, v.a);
        v.b = make_fp(v.b >> 31, clamp_exponent(target + 127 - static_cast<int>(a_exponent)), v.b);
        if (next_random() % 3 == 0)
            v.c = make_fp(v.c >> 31, clamp_exponent(target + static_cast<int>(next_random() % 3) - 1), v.c);
        else if (next_random() & 1)
            v.c = 0;
        break;
    }
    default: {
        // Huge alignment shifts on either side of the window
        int offset = static_cast<int>(next_random() % 110) - 55;
        v.a = make_fp(v.a >> 31, clamp_exponent(64 + next_random() % 128), v.a);
        v.b = make_fp(v.b >> 31, clamp_exponent(64 + next_random() % 128), v.b);
        int product = static_cast<int>(exponent_of(v.a)) + static_cast<int>(exponent_of(v.b)) - 127;
        offset = offset < 0 ? offset - 20 : offset + 20;
        v.c = make_fp(v.c >> 31, clamp_exponent(product + offset), v.c);
        break;
    }
    }
    return v;
}

std::vector<Vector> directed_vectors() {
    static const uint32_t values[] = {
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x00800001,
        0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x40000000, 0x33800000, 0x34000000, 0x7F7FFFFF,
        0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
        0x1F800000, 0x20000000, 0x00FFFFFF, 0x4B800000, 0x3F000000, 0x3EFFFFFF};
    const size_t count = sizeof values / sizeof values[0];
    std::vector<Vector> list;

    // Every combination of the listed values and negations
    for (size_t i = 0; i < count; i++)
        for (size_t j = 0; j < count; j++)
            for (size_t k = 0; k < count; k++)
                for (int flags = 0; flags < 4; flags++)
                    list.push_back({values[i], values[j], values[k], flags & 1, flags >> 1});

    // Named cases
    list.push_back({0x3F800000, 0x3F800000, 0x3F800000, 0, 1});  // 1*1-1 exact zero
    list.push_back({0x3F800001, 0x3F800001, 0x3F800002, 0, 1});  // cancellation to a low bit
    list.push_back({0x3F800001, 0x3F800001, 0x00000000, 0, 0});  // product rounds, addend zero
    list.push_back({0x3F800800, 0x3F801000, 0x00000000, 0, 0});  // tie, rounds to even
    list.push_back({0x3F800800, 0x3F803000, 0x00000000, 0, 0});  // tie, rounds up
    list.push_back({0x1FFFFFFF, 0x1FFFFFFF, 0x00000000, 0, 0});  // rounds up to 2^-126 region
    list.push_back({0x1F7FFFFF, 0x1FFFFFFF, 0x00000000, 0, 0});  // just under 2^-126, flushed
    list.push_back({0x5F800000, 0x5F800000, 0xFF7FFFFF, 0, 0});  // 2^128 minus the largest finite
    list.push_back({0x5F7FFFFF, 0x5FFFFFFF, 0x00000000, 0, 0});  // overflow by rounding
    list.push_back({0x3F800000, 0x33800000, 0x4B800000, 0, 1});  // addend far above product
    list.push_back({0x7F7FFFFF, 0x7F7FFFFF, 0x00800000, 0, 0});  // addend far below product
    list.push_back({0x3F800000, 0x3F800000, 0x33800000, 0, 1});  // 1 - 2^-24
    list.push_back({0x3F800000, 0x3F800000, 0x33000000, 0, 1});  // 1 - 2^-25, tie below a power of two
    list.push_back({0x3F800000, 0x3F800000, 0x32FFFFFF, 0, 1});  // 1 - just under 2^-25
    list.push_back({0x3F800000, 0x3F800000, 0x33000001, 0, 1});  // 1 - just over 2^-25
    return list;
}

}  // namespace

int main(int argc, char **argv) {
    uint64_t random_count = 2000000;
    if (argc > 1)
        random_count = std::strtoull(argv[1], nullptr, 10);

    Verilated::commandArgs(argc, argv);
    Viue_fma dut;
    std::deque<Pending> pending;
    std::vector<Vector> directed = directed_vectors();
    uint64_t total = directed.size() + random_count;
    uint64_t issued = 0;
    uint64_t checked = 0;
    uint64_t failures = 0;
    uint64_t cycle = 0;
    uint32_t tag = 0;

    std::printf("fma_tb: %zu directed and %llu random vectors, latency %d\n", directed.size(),
                static_cast<unsigned long long>(random_count), FMA_LATENCY);
    std::fflush(stdout);

    // Reset
    dut.clk = 0;
    dut.rst_n = 0;
    dut.in_valid = 0;
    for (int i = 0; i < 4; i++) {
        dut.clk = 1;
        dut.eval();
        dut.clk = 0;
        dut.eval();
    }
    dut.rst_n = 1;

    while (issued < total || !pending.empty()) {
        // Drive one vector, with idle cycles now and then
        bool issue = issued < total && (next_random() % 16) != 0;
        Vector v{};
        if (issue) {
            v = issued < directed.size() ? directed[issued] : random_vector(issued);
            issued++;
        }
        dut.in_valid = issue;
        dut.in_tag = tag & 0xFF;
        dut.in_a = v.a;
        dut.in_b = v.b;
        dut.in_c = v.c;
        dut.in_neg_product = v.neg_product;
        dut.in_neg_addend = v.neg_addend;
        if (issue)
            pending.push_back({v, iue_fma(v.a, v.b, v.c, v.neg_product, v.neg_addend), tag & 0xFF,
                               cycle + FMA_LATENCY});
        tag++;

        // Clock edge
        dut.clk = 1;
        dut.eval();
        cycle++;

        // Compare what reached the result register
        bool expect = !pending.empty() && pending.front().due == cycle;
        if (dut.out_valid != expect) {
            if (failures < 10)
                std::printf("FAIL cycle %llu: out_valid %d, expected %d\n", static_cast<unsigned long long>(cycle),
                            dut.out_valid, expect);
            failures++;
        }
        if (expect) {
            const Pending &p = pending.front();
            if (dut.out_result != p.expected || dut.out_tag != p.tag) {
                if (failures < 10)
                    std::printf("FAIL fma(%08x, %08x, %08x, %d, %d): rtl %08x tag %02x, model %08x tag %02x\n",
                                p.vector.a, p.vector.b, p.vector.c, p.vector.neg_product, p.vector.neg_addend,
                                dut.out_result, dut.out_tag, p.expected, p.tag);
                failures++;
            }
            checked++;
            pending.pop_front();
            if (checked % 1000000 == 0) {
                std::printf("fma_tb: %llu vectors checked\n", static_cast<unsigned long long>(checked));
                std::fflush(stdout);
            }
        }

        dut.clk = 0;
        dut.eval();
    }

    dut.final();
    std::printf("fma_tb: %llu vectors checked, %llu mismatches\n", static_cast<unsigned long long>(checked),
                static_cast<unsigned long long>(failures));
    return failures != 0;
}
