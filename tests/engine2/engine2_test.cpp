// Engine 2 test against the model

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>
#include <vector>

#include "Viue_engine_harness.h"
#include "random_program2.h"
#include "verilated.h"

extern "C" {
#include "iue_isa.h"
#include "iue_packet.h"
#include "iue_scene.h"
#include "iue_stream.h"
}

namespace {

// Cycles from the start pulse to the done pulse beyond the model's run length
constexpr int DONE_OFFSET = 4;
constexpr int READ_LATENCY = 5;

// NaN patterns for the register files, with low halves that no MASK_LOAD of a written entry is expected to give
constexpr uint32_t QUIET_NAN = 0x7FC05A5Au;
constexpr uint32_t SIGNALLING_NAN = 0x7F80A5A5u;

enum Select { HESSIAN = 0, TRACK = 1, BEARING = 2, POSE = 3, GRADIENT = 4 };

struct Options {
    std::string scene = "full";
    uint64_t seed = 1;
    int iterations = 2;
    bool random_fill = true;
    bool break_model = false;
    bool random = false;
    bool stream_case = false;
    std::string case_folder;
    bool stream_during_run = false;
    bool stream_loop = false;
    bool after_stop = false;
    std::string spoil;
    int reset_stream = 0;
    int reset_offset = 40;
    std::string nan_lanes;
    int poison_stream = 0;
    int poison_offset = 0;
    std::string folder = "build/engine2/programs";
};

// Micro-operation as the stream port of the engine takes it
struct Micro {
    bool fma_en = false;
    unsigned fma_dst = 0, fma_a = 0, fma_b = 0, fma_c = 0;
    bool neg_product = false, neg_addend = false;
    unsigned fma_lanes = 0, mem_op = 0, mem_rf = 0, mem_lanes = 0, half = 0, spread = 0;
    unsigned address = 0, address_quad = 0;
    unsigned lane_address[IUE_LANES_MAX] = { 0 };
    int bcw = -1;
};

enum Spread { SPREAD_QUADS = 2, SPREAD_QUAD_SPLIT = 3, SPREAD_QUAD_STRIDE = 4 };

const char *const lane_name[IUE_LANES_MAX] = { "address of lane 0", "address of lane 1", "address of lane 2",
                                               "address of lane 3", "address of lane 4", "address of lane 5",
                                               "address of lane 6", "address of lane 7", "address of lane 8",
                                               "address of lane 9" };

// The 139-bit word numbers entries 16 to 31 as 16 to 31, and bc, the constants and bcw from 32
unsigned word_operand(unsigned code)
{
    if (code < 16)
        return code;
    return code < 32 ? code + 16 : code - 16;
}

bool is_bcw(unsigned code)
{
    return code >= IUE_OPERAND_BCW && code < IUE_OPERAND_BCW + IUE_BCW_SIZE;
}

// Give each quad one base, lane l of quad q then taking base + step (l mod 4)
bool quad_bases(const iue_micro_t &m, int lanes, unsigned step, unsigned *base)
{
    bool found[2] = { false, false };
    for (int lane = 0; lane < lanes; lane++) {
        if (!(m.mem_lanes & (1u << lane)))
            continue;
        int quad = lane / 4;
        if (quad > 1)
            return false;
        unsigned own = (m.address[lane] - step * (unsigned)(lane % 4)) & 0x1FFF;
        if (!found[quad]) {
            found[quad] = true;
            base[quad] = own;
        } else if (base[quad] != own) {
            return false;
        }
    }
    return true;
}

bool convert_micro(const iue_micro_t &m, int lanes, Micro &out, std::string &why)
{
    out = Micro();
    if (m.word.fma_en) {
        out.fma_en = true;
        out.fma_dst = m.word.fma_dst;
        out.fma_a = word_operand(m.word.fma_a);
        out.fma_b = word_operand(m.word.fma_b);
        out.fma_c = word_operand(m.word.fma_c);
        out.neg_product = m.word.fma_neg_product;
        out.neg_addend = m.word.fma_neg_addend;
        out.fma_lanes = m.fma_lanes;
        for (unsigned code : { m.word.fma_a, m.word.fma_b, m.word.fma_c })
            if (is_bcw(code))
                out.bcw = (int)(code - IUE_OPERAND_BCW);
    }
    out.mem_op = m.mem_op;
    for (int lane = 0; lane < lanes; lane++)
        out.lane_address[lane] = m.address[lane];
    out.mem_rf = m.mem_rf;
    out.mem_lanes = m.mem_lanes;
    out.half = m.half;
    unsigned base[2] = { 0, 0 };
    switch (m.mem_op) {
    case IUE_MEM_NONE:
        break;
    case IUE_LOAD_BCW:
        out.address = m.address[0];
        break;
    case IUE_LOAD_SPLIT:
        if (!quad_bases(m, lanes, 0, base)) {
            why = "split load whose quads do not share a word";
            return false;
        }
        out.spread = SPREAD_QUAD_SPLIT;
        break;
    case IUE_LOAD_LANES:
    case IUE_STORE_LANES:
        if (quad_bases(m, lanes, 1, base)) {
            out.spread = SPREAD_QUADS;
        } else if (quad_bases(m, lanes, 4, base)) {
            out.spread = SPREAD_QUAD_STRIDE;
        } else {
            why = "lane access outside the spreads of the crossbar";
            return false;
        }
        break;
    default:
        why = "memory operation " + std::to_string(m.mem_op);
        return false;
    }
    if (m.mem_op != IUE_LOAD_BCW && m.mem_op != IUE_MEM_NONE) {
        out.address = base[0];
        out.address_quad = base[1];
    }
    return true;
}

class Bench {
public:
    explicit Bench(VerilatedContext *context) : top(new Viue_engine_harness(context)) {}

    // Follow the streamer: expand each STREAM word with the model and compare every micro-operation as it issues
    bool monitor_stream()
    {
        if (top->micro_stop)
            stream.clear();
        if (top->micro_start) {
            if (!stream.empty()) {
                std::printf("engine2_test: STREAM while a stream runs\n");
                return false;
            }
            iue_instr_t word;
            std::memset(&word, 0, sizeof(word));
            word.ctrl_op = IUE_STREAM;
            word.ctrl_ar = 0;
            word.ctrl_src = 1;
            word.ctrl_value = top->micro_start_value;
            word.imm = top->micro_start_imm;
            uint32_t ar[IUE_AR_COUNT] = { 0 };
            ar[0] = top->micro_start_base;
            ar[1] = top->micro_start_source;
            iue_micro_list_t list = { nullptr, 0, 0 };
            if (iue_stream_expand(&word, ar, LANES, &list)) {
                std::printf("engine2_test: the model does not expand STREAM %u\n", word.ctrl_value);
                return false;
            }
            for (int i = 0; i < list.length; i++) {
                Micro micro;
                std::string why;
                if (!convert_micro(list.op[i], LANES, micro, why)) {
                    std::printf("engine2_test: micro-operation %d of STREAM %u: %s\n", i, word.ctrl_value,
                                why.c_str());
                    free(list.op);
                    return false;
                }
                if (i < 2 && micro.bcw >= 0) {
                    std::printf("engine2_test: micro-operation %d reads bcw before the tree can select it\n", i);
                    free(list.op);
                    return false;
                }
                stream.push_back(micro);
                census[micro.mem_op == IUE_LOAD_BCW ? 0 : micro.mem_op == IUE_LOAD_SPLIT ? 1
                       : micro.spread == SPREAD_QUAD_STRIDE ? 3 : micro.mem_lanes & 0xF0 ? 2 : 4] +=
                    micro.mem_op != IUE_MEM_NONE;
            }
            free(list.op);
            stream_first = cycle + 1;
            streams++;
            lengths.push_back((long)stream.size());
            micro_operations += (long)stream.size();
            std::printf("engine2_test: stream %ld, STREAM %u, %zu micro-operations\n", streams, word.ctrl_value,
                        stream.size());
        }
        long index = (long)(cycle - stream_first);
        bool issuing = !stream.empty() && index >= 0 && index < (long)stream.size();
        check_micro("valid", issuing, top->micro_valid, index);
        if (issuing) {
            const Micro &micro = stream[index];
            long ahead = index + 2;
            int bcw = ahead < (long)stream.size() ? stream[ahead].bcw : -1;
            check_micro("last", index == (long)stream.size() - 1, top->micro_last, index);
            check_micro("fma_en", micro.fma_en, top->micro_fma_en, index);
            if (micro.fma_en) {
                check_micro("fma_dst", micro.fma_dst, top->micro_fma_dst, index);
                check_micro("fma_a", micro.fma_a, top->micro_fma_a, index);
                check_micro("fma_b", micro.fma_b, top->micro_fma_b, index);
                check_micro("fma_c", micro.fma_c, top->micro_fma_c, index);
                check_micro("fma_neg_product", micro.neg_product, top->micro_fma_neg_product, index);
                check_micro("fma_neg_addend", micro.neg_addend, top->micro_fma_neg_addend, index);
                check_micro("fma_lanes", micro.fma_lanes, top->micro_fma_lanes, index);
            }
            check_micro("mem_op", micro.mem_op, top->micro_mem_op, index);
            if (micro.mem_op == IUE_LOAD_BCW) {
                check_micro("half", micro.half, top->micro_half, index);
                check_micro("address", micro.address, top->micro_address, index);
            } else if (micro.mem_op != IUE_MEM_NONE) {
                check_micro("mem_rf", micro.mem_rf, top->micro_mem_rf, index);
                check_micro("mem_lanes", micro.mem_lanes, top->micro_mem_lanes, index);
                // A lane that the access leaves out has no address, so one lane may fit two spreads
                for (int lane = 0; lane < LANES; lane++) {
                    if (!(micro.mem_lanes >> lane & 1))
                        continue;
                    unsigned base = lane < 4 ? top->micro_address : top->micro_address_quad;
                    unsigned step = top->micro_spread == SPREAD_QUADS ? 1 : top->micro_spread == SPREAD_QUAD_STRIDE ? 4 : 0;
                    bool reached = lane < 8 && (top->micro_spread == SPREAD_QUADS ||
                                                top->micro_spread == SPREAD_QUAD_SPLIT ||
                                                top->micro_spread == SPREAD_QUAD_STRIDE);
                    unsigned address = reached ? (base + step * (unsigned)(lane % 4)) & 0x1FFF : 0x2000;
                    check_micro(lane_name[lane], micro.lane_address[lane], address, index);
                }
            }
            check_micro("bcw_ahead_valid", bcw >= 0, top->micro_bcw_ahead_valid, index);
            if (bcw >= 0)
                check_micro("bcw_ahead", (unsigned)bcw, top->micro_bcw_ahead, index);
            if (index == (long)stream.size() - 1)
                stream.clear();
        }
        return true;
    }

    // Compare the skip address of every issuing loop with the address after its end
    void check_loop()
    {
        if (!top->loop_issue)
            return;
        loops++;
        empty_loops += top->loop_empty;
        unsigned address = top->loop_address;
        unsigned expected = address < skip_target.size() ? (unsigned)skip_target[address] : 0;
        if (top->loop_skip == expected)
            return;
        if (skip_differences < 8)
            std::printf("engine2_test: loop at word %u: skip address model %u, RTL %u\n", address, expected,
                        (unsigned)top->loop_skip);
        skip_differences++;
    }

    void check_micro(const char *field, unsigned model, unsigned rtl, long index)
    {
        if (model == rtl)
            return;
        if (micro_differences < 20)
            std::printf("engine2_test: stream %ld micro-operation %ld %s: model %#x, RTL %#x\n", streams, index, field,
                        model, rtl);
        micro_differences++;
    }

    void tick()
    {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycle++;
    }

    void reset()
    {
        stream.clear();
        top->rst_n = 0;
        idle_inputs();
        for (int i = 0; i < 8; i++)
            tick();
        top->rst_n = 1;
        tick();
    }

    void idle_inputs()
    {
        top->engine_start = 0;
        top->stream_write_valid = 0;
        top->stream_read_valid = 0;
    }

    void write_word(int select, int address, const uint32_t *values, int count)
    {
        top->stream_write_valid = 1;
        top->stream_write_select = select;
        top->stream_write_address = address;
        for (int i = 0; i < 4; i++)
            top->stream_write_data[i] = i < count ? values[i] : 0;
        tick();
        top->stream_write_valid = 0;
    }

    void load(const iue_mem_t &mem)
    {
        for (int w = 0; w < 3072; w++)
            write_word(HESSIAN, w, mem.hess[w], 4);
        for (int r = 0; r < 256; r++)
            write_word(TRACK, r, mem.track[r], 4);
        for (int n = 0; n < 1024; n++)
            write_word(BEARING, n, mem.bear[n], 2);
        for (int r = 0; r < 128; r++)
            write_word(POSE, r, mem.pose[r], 2);
        for (int r = 0; r < 256; r++)
            write_word(GRADIENT, r, &mem.grad[r], 1);
        for (int i = 0; i < 4; i++)
            tick();
    }

    // Read every word back through the stream read port, one request a cycle
    void unload(iue_mem_t &mem)
    {
        struct Request {
            int select;
            int address;
            uint64_t due;
        };
        std::deque<Request> pending;
        auto retire = [&]() {
            while (!pending.empty() && pending.front().due == cycle) {
                Request request = pending.front();
                pending.pop_front();
                uint32_t value[4];
                for (int i = 0; i < 4; i++)
                    value[i] = top->stream_read_data[i];
                switch (request.select) {
                case HESSIAN: std::memcpy(mem.hess[request.address], value, 16); break;
                case TRACK: std::memcpy(mem.track[request.address], value, 16); break;
                case BEARING: std::memcpy(mem.bear[request.address], value, 8); break;
                case POSE: std::memcpy(mem.pose[request.address], value, 8); break;
                default: mem.grad[request.address] = value[0]; break;
                }
            }
        };
        auto issue = [&](int select, int address) {
            retire();
            top->stream_read_valid = 1;
            top->stream_read_select = select;
            top->stream_read_address = address;
            pending.push_back({select, address, cycle + READ_LATENCY});
            tick();
            top->stream_read_valid = 0;
        };
        for (int w = 0; w < 3072; w++)
            issue(HESSIAN, w);
        for (int r = 0; r < 256; r++)
            issue(TRACK, r);
        for (int n = 0; n < 1024; n++)
            issue(BEARING, n);
        for (int r = 0; r < 128; r++)
            issue(POSE, r);
        for (int r = 0; r < 256; r++)
            issue(GRADIENT, r);
        while (!pending.empty()) {
            retire();
            tick();
        }
    }

    // Write a value into the chosen entries of the chosen lanes, taking one cycle
    void preload(unsigned lanes, uint32_t entries, uint32_t value)
    {
        top->preload_valid = 1;
        top->preload_lanes = lanes;
        top->preload_entries = entries;
        top->preload_value = value;
        tick();
        top->preload_valid = 0;
    }

    uint32_t probe(int lane, int entry)
    {
        top->probe_lane = lane;
        top->probe_entry = entry;
        top->eval();
        return top->probe_value;
    }

    // Fill every entry of the lanes with NaN, quiet in even entries and signalling in odd ones, and read them back
    bool preload_nan(unsigned lanes)
    {
        preload(lanes, 0x55555555u, QUIET_NAN);
        preload(lanes, 0xAAAAAAAAu, SIGNALLING_NAN);
        for (int lane = 0; lane < LANES; lane++) {
            if (!(lanes >> lane & 1))
                continue;
            for (int entry = 0; entry < IUE_RF_MAX; entry++) {
                uint32_t value = probe(lane, entry);
                if (value != (entry % 2 ? SIGNALLING_NAN : QUIET_NAN)) {
                    std::printf("engine2_test: rf[%d][%d] reads %08x after the preload\n", lane, entry, value);
                    return false;
                }
            }
        }
        return true;
    }

    // Report every lane that loads its mask from an entry still holding a NaN pattern of the preload
    void trace_masks(uint64_t run_cycle)
    {
        if (top->issue_mask_load) {
            mask_load_pc = top->issue_address;
            mask_load_entry = top->issue_xfer_rf;
        }
        for (int lane = 0; lane < LANES; lane++) {
            if (!(nan_lanes >> lane & 1) || !(top->lane_mask_loads >> lane & 1))
                continue;
            uint32_t source = top->lane_mask_sources[lane];
            if (source != QUIET_NAN && source != SIGNALLING_NAN)
                continue;
            if (mask_reads < 20)
                std::printf("engine2_test: lane %d loads its mask from rf[%d][%u] (%08x) after MASK_LOAD at pc %u, "
                            "cycle %llu of the run\n", lane, lane, mask_load_entry, source, mask_load_pc,
                            (unsigned long long)run_cycle);
            mask_reads++;
        }
    }

    // Start the engine and return the cycles from the start pulse to the done pulse
    // A run ends with the cycles to the done pulse, -1 without one, -2 when a stream could not be followed and -3 when it
    // stopped for a core reset inside micro-operation reset_offset of stream reset_stream
    long run(int iterations, long limit, bool stream_during_run = false, int reset_stream = 0, int reset_offset = 0)
    {
        top->engine_iterations = iterations;
        top->engine_start = 1;
        uint64_t start = cycle;
        tick();
        top->engine_start = 0;
        while (!top->engine_done) {
            if ((long)(cycle - start) > limit)
                return -1;
            if ((cycle - start) % 200000 == 0)
                std::printf("engine2_test: cycle %llu of the run\n", (unsigned long long)(cycle - start));
            // Break the rule that streams stay off the memories during a run
            long offset = (long)(cycle - start) - 1000;
            top->stream_write_valid = stream_during_run && offset >= 0 && offset < 3072;
            top->stream_write_select = 0;
            top->stream_write_address = offset & 0xFFF;
            if (reset_stream && streams == reset_stream && !stream.empty() &&
                cycle == stream_first + (uint64_t)reset_offset)
                return -3;
            // Put NaN into every entry of lane 0 in the cycle of one micro-operation, over values still to be read
            bool poison = poison_stream && streams == poison_stream && !stream.empty() &&
                          cycle == stream_first + (uint64_t)poison_offset;
            top->preload_valid = poison;
            top->preload_lanes = 1;
            top->preload_entries = 0xFFFFFFFFu;
            top->preload_value = QUIET_NAN;
            poisoned = poisoned || poison;
            if (poison)
                std::printf("engine2_test: NaN into every entry of lane 0 at micro-operation %d of stream %d\n",
                            poison_offset, poison_stream);
            top->eval();
            check_loop();
            if (!monitor_stream())
                return -2;
            trace_masks(cycle - start);
            tick();
        }
        top->preload_valid = 0;
        return (long)(cycle - start);
    }

    std::unique_ptr<Viue_engine_harness> top;
    uint64_t cycle = 0;
    std::vector<Micro> stream;
    uint64_t stream_first = 0;
    long streams = 0;
    long micro_operations = 0;
    long micro_differences = 0;
    long census[5] = { 0, 0, 0, 0, 0 };
    std::vector<int> skip_target;
    long loops = 0;
    long empty_loops = 0;
    long skip_differences = 0;
    std::vector<long> lengths;
    int poison_stream = 0;
    int poison_offset = 0;
    bool poisoned = false;
    unsigned nan_lanes = 0;
    unsigned mask_load_pc = 0;
    unsigned mask_load_entry = 0;
    long mask_reads = 0;
};

uint64_t random_state;

uint32_t next_random()
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

// Fill with finite values, so that a region the program reads before it writes shows up as a difference
void fill(iue_mem_t &mem, bool random_fill)
{
    uint32_t *words = reinterpret_cast<uint32_t *>(&mem);
    size_t count = sizeof(mem) / 4;
    for (size_t i = 0; i < count; i++)
        words[i] = random_fill ? (next_random() & 0xBFFFFFFFu) : 0;
}

bool scene_kind(const std::string &name, iue_scene_kind_t &kind)
{
    if (name == "full")
        kind = IUE_SCENE_FULL;
    else if (name == "partial")
        kind = IUE_SCENE_PARTIAL;
    else if (name == "pivot_fail")
        kind = IUE_SCENE_PIVOT_FAIL;
    else if (name == "nan")
        kind = IUE_SCENE_NAN;
    else if (name == "feature_pivot_fail")
        kind = IUE_SCENE_FEATURE_DEGENERATE;
    else
        return false;
    return true;
}

// Fill the memories, then write a window through the model of the input stream, with one track broken so that it
// fails the chosen feature pivot
// Anchor py at +infinity makes H_ff NaN from pivot 0 on. The anchor quaternion (0, 0.5, 0, 0.5) is not a unit one,
// and its rotation has a zero column 1, so row 1 of H_ff is zero. With the anchor at the point and rho = 2^40,
// every term of row 2 has a factor below 2^-80 and flushes to zero, while rows 0 and 1 stay normal.
void make_window(iue_mem_t &image, uint64_t seed, iue_scene_kind_t kind, bool random_fill, int broken_track = -1,
                 int pivot = 0)
{
    static iue_scene_t scene;
    random_state = seed * 0x9E3779B97F4A7C15ull + 1;
    fill(image, random_fill);
    iue_scene_make(&scene, seed, kind);
    if (broken_track >= 0) {
        float *position = scene.anchor_p[broken_track];
        float *rotation = scene.anchor_q[broken_track];
        float *feature = scene.feature[broken_track];
        if (pivot == 0) {
            uint32_t infinity = 0x7F800000u;
            std::memcpy(&position[1], &infinity, 4);
        } else if (pivot == 1) {
            rotation[0] = 0.0f;
            rotation[1] = 0.5f;
            rotation[2] = 0.0f;
            rotation[3] = 0.5f;
        } else {
            for (int i = 0; i < 3; i++)
                position[i] = (float)scene.true_point[broken_track][i];
            feature[2] = 1099511627776.0f;
        }
    }
    iue_stream_t stream;
    iue_stream_init(&stream);
    static const int order[5] = { IUE_PACKET_POSES, IUE_PACKET_PRIOR_MEAN, IUE_PACKET_PRIOR_INFO, IUE_PACKET_TRACKS,
                                  IUE_PACKET_BEARINGS };
    iue_packet_window(&stream, &scene, order);
    iue_stream_in_t unit;
    iue_stream_in_reset(&unit);
    for (int b = 0; b < stream.count; b++)
        iue_stream_in_beat(&unit, &image, &stream.beat[b]);
    iue_stream_free(&stream);
}

int compare_region(const char *name, const uint32_t *model, const uint32_t *rtl, int words, int per_word)
{
    int differences = 0;
    for (int w = 0; w < words; w++) {
        for (int r = 0; r < per_word; r++) {
            uint32_t expected = model[w * per_word + r];
            uint32_t seen = rtl[w * per_word + r];
            if (expected != seen) {
                if (differences < 8)
                    std::printf("engine2_test: %s word %d value %d: model %08x, RTL %08x\n", name, w, r, expected, seen);
                differences++;
            }
        }
    }
    return differences;
}

// Address after the end of the loop that starts at each word, 0 elsewhere
std::vector<int> loop_targets(const iue_instr_t *code, size_t length)
{
    std::vector<int> target(length, 0);
    std::vector<int> open;
    for (size_t pc = 0; pc < length; pc++) {
        if (code[pc].loop_end && !open.empty()) {
            target[open.back()] = (int)pc + 1;
            open.pop_back();
        }
        if (code[pc].ctrl_op == IUE_LOOP)
            open.push_back((int)pc);
    }
    return target;
}

// Write the program and its loop skip table where the file ROM reads them
bool write_program(const std::vector<iue_instr_t> &code, const std::string &parent, const std::string &folder)
{
    mkdir(parent.c_str(), 0755);
    mkdir(folder.c_str(), 0755);
    FILE *rom = std::fopen((folder + "/rom.hex").c_str(), "w");
    FILE *skip = std::fopen((folder + "/skip.hex").c_str(), "w");
    if (!rom || !skip)
        return false;
    std::vector<int> target = loop_targets(code.data(), code.size());
    for (size_t pc = 0; pc < code.size(); pc++) {
        iue_word_t word = iue_encode(&code[pc]);
        std::fprintf(rom, "%03llx%016llx%016llx\n", (unsigned long long)word.top, (unsigned long long)word.high,
                     (unsigned long long)word.low);
        std::fprintf(skip, "%04x\n", target[pc]);
    }
    std::fclose(rom);
    std::fclose(skip);
    return true;
}

// A short program around two streams: the Schur update with the gradient row from column group 20, then the factor
// update with the gradient of panel 22, the second taking 21 of its panel from its address register
std::vector<iue_instr_t> stream_program(std::vector<int> &lengths)
{
    std::vector<iue_instr_t> code;
    uint32_t ar[IUE_AR_COUNT] = { 0 };
    auto word = [&]() -> iue_instr_t & {
        code.emplace_back();
        std::memset(&code.back(), 0, sizeof(iue_instr_t));
        return code.back();
    };
    auto set = [&](unsigned reg, unsigned value) {
        iue_instr_t &in = word();
        in.ctrl_op = IUE_AR_SET;
        in.ctrl_ar = reg;
        in.ctrl_value = value;
        ar[reg] = value;
    };
    auto stream = [&](unsigned value) {
        for (int i = 0; i < 4; i++)
            word();
        iue_instr_t &in = word();
        in.ctrl_op = IUE_STREAM;
        in.ctrl_ar = 3;
        in.ctrl_src = 7;
        in.ctrl_value = value;
        iue_micro_list_t list = { nullptr, 0, 0 };
        lengths.push_back(iue_stream_expand(&in, ar, LANES, &list) ? -1 : list.length);
        free(list.op);
        for (int i = 0; i < 12; i++)
            word();
    };

    iue_instr_t &loop = word();
    loop.ctrl_op = IUE_LOOP;
    loop.loop_count_mode = IUE_COUNT_ITERATIONS;
    word().ctrl_op = IUE_ITER_BEGIN;
    set(3, 0);
    set(7, 1400);
    stream(IUE_STREAM_VALUE(IUE_STREAM_SCHUR_GRAD, 20));
    set(7, 21);
    stream(IUE_STREAM_VALUE(IUE_STREAM_FACTOR_GRAD, 1));
    iue_instr_t &end_iteration = word();
    end_iteration.ctrl_op = IUE_ITER_END;
    end_iteration.loop_end = 1;
    word().ctrl_op = IUE_END;
    return code;
}

// Write a memory as the words of the stream port, Hessian, track, bearing, pose and gradient in turn
bool write_memory(const std::string &path, const iue_mem_t &mem)
{
    FILE *file = std::fopen(path.c_str(), "w");
    if (!file)
        return false;
    auto put = [&](const uint32_t *values, int count) {
        uint32_t word[4] = { 0, 0, 0, 0 };
        std::memcpy(word, values, 4 * (size_t)count);
        std::fprintf(file, "%08x%08x%08x%08x\n", word[3], word[2], word[1], word[0]);
    };
    for (int w = 0; w < 3072; w++)
        put(mem.hess[w], 4);
    for (int r = 0; r < 256; r++)
        put(mem.track[r], 4);
    for (int n = 0; n < 1024; n++)
        put(mem.bear[n], 2);
    for (int r = 0; r < 128; r++)
        put(mem.pose[r], 2);
    for (int r = 0; r < 256; r++)
        put(&mem.grad[r], 1);
    return std::fclose(file) == 0;
}

// The model aborts on a program that breaks a timing rule, so try it in a child first
bool model_accepts(iue_program_t *program, const iue_mem_t &image, int iterations)
{
    std::fflush(stdout);
    pid_t child = fork();
    if (child == 0) {
        static iue_mem_t scratch;
        iue_result_t result;
        scratch = image;
        iue_execute(program, &scratch, LANES, iterations, &result);
        _exit(0);
    }
    int status = 0;
    waitpid(child, &status, 0);
    return WIFEXITED(status) && WEXITSTATUS(status) == 0;
}

const char *memory_name(unsigned select)
{
    static const char *const name[5] = { "Hessian", "track", "bearing", "pose", "gradient" };
    return select < 5 ? name[select] : "split";
}

const char *store_name(unsigned op)
{
    switch (op) {
    case IUE_STORE_ONE: return "STORE_ONE";
    case IUE_STORE_LANES: return "STORE_LANES";
    case IUE_STORE_SPLIT: return "STORE_SPLIT";
    default: return nullptr;
    }
}

// Run windows that fail a feature pivot, track after track and pivot after pivot, until a failed check stops a run
// with a store in the instruction register
// The instruction register goes on loading words after the stop, so the word is read from the RTL rather than
// predicted from the place of the check in the program.
bool stop_on_store(Bench &bench, const Options &options, const std::vector<iue_instr_t> &code)
{
    static const char *const fault[3] = { "anchor py at infinity", "rotation column 1 at zero", "rho at 2^40" };
    static iue_mem_t image, expected;
    long stops = 0;
    for (int candidate = 0; candidate < 3 * IUE_TRACKS; candidate++) {
        int track = candidate / 3, pivot = candidate % 3;
        make_window(image, options.seed + 1, IUE_SCENE_FULL, options.random_fill, track, pivot);
        expected = image;
        iue_result_t result;
        iue_run(&expected, LANES, 1, &result);
        if (result.code == 0)
            continue;
        stops++;

        // Run it and find the word left in the instruction register
        bench.load(image);
        long cycles = bench.run(1, (long)result.cycles_run + 1000);
        if (cycles < 0) {
            std::printf("engine2_test: track %d with %s: no done\n", track, fault[pivot]);
            return false;
        }
        unsigned address = bench.top->issue_address;
        if (address >= code.size()) {
            std::printf("engine2_test: the instruction register holds word %u, past the program\n", address);
            return false;
        }
        const iue_instr_t &word = code[address];
        const char *store = store_name(word.mem_op);
        std::printf("engine2_test: track %d with %s: model code %d index %d, RTL code %d index %d after %ld cycles, "
                    "word %u in the instruction register (%s%s%s)\n", track, fault[pivot], result.code,
                    result.index & 0xFF, bench.top->engine_result_code, bench.top->engine_result_index, cycles,
                    address, store ? store : "no store", store ? " of the " : "",
                    store ? memory_name(word.mem_sel) : "");

        // Compare the stopped run with the model
        if (result.code != bench.top->engine_result_code || (result.index & 0xFF) != bench.top->engine_result_index ||
            (long)result.cycles_run + DONE_OFFSET != cycles || bench.micro_differences || bench.skip_differences) {
            std::printf("engine2_test: the stopped run differs from the model\n");
            return false;
        }
        if (store) {
            std::printf("engine2_test: %ld stopped runs, the last one leaves a store, no core reset follows\n", stops);
            return true;
        }
    }
    std::printf("engine2_test: none of %ld stopped runs left a store in the instruction register\n", stops);
    return false;
}

}  // namespace

int main(int argc, char **argv)
{
    Options options;
    auto context = std::make_unique<VerilatedContext>();

    // Engine 2 in the generator, the simulator and the encoder, with the model's streamer
    setenv("IUE_ENGINE", "2", 1);
    iue_select_rf(IUE_RF_MAX);
    iue_attach_streamer(iue_stream_expand, nullptr);

    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--scene" && i + 1 < argc)
            options.scene = argv[++i];
        else if (arg == "--seed" && i + 1 < argc)
            options.seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--iterations" && i + 1 < argc)
            options.iterations = std::atoi(argv[++i]);
        else if (arg == "--zero-fill")
            options.random_fill = false;
        else if (arg == "--break-model")
            options.break_model = true;
        else if (arg == "--stream-during-run")
            options.stream_during_run = true;
        else if (arg == "--reset-in-stream" && i + 2 < argc) {
            options.reset_stream = std::atoi(argv[++i]);
            options.reset_offset = std::atoi(argv[++i]);
        } else if (arg == "--nan-lanes" && i + 1 < argc)
            options.nan_lanes = argv[++i];
        else if (arg == "--poison" && i + 2 < argc) {
            options.poison_stream = std::atoi(argv[++i]);
            options.poison_offset = std::atoi(argv[++i]);
        } else if (arg == "--spoil" && i + 1 < argc)
            options.spoil = argv[++i];
        else if (arg == "--random")
            options.random = true;
        else if (arg == "--stream-loop")
            options.stream_loop = true;
        else if (arg == "--after-stop")
            options.after_stop = true;
        else if (arg == "--stream-case")
            options.stream_case = true;
        else if (arg == "--case" && i + 1 < argc)
            options.case_folder = argv[++i];
        else if (arg == "--folder" && i + 1 < argc)
            options.folder = argv[++i];
    }

    iue_scene_kind_t kind;
    if (!scene_kind(options.scene, kind)) {
        std::printf("engine2_test: unknown scene %s\nFAIL\n", options.scene.c_str());
        return 1;
    }
    if (options.after_stop && (options.random || options.stream_case || kind != IUE_SCENE_FULL)) {
        std::printf("engine2_test: --after-stop runs the generated program on the full window\nFAIL\n");
        return 1;
    }
    if (!options.spoil.empty() && options.spoil != "memory" && options.spoil != "skew" && options.spoil != "rcp") {
        std::printf("engine2_test: unknown spoil %s\nFAIL\n", options.spoil.c_str());
        return 1;
    }
    std::printf("engine2_test: %d lanes, scene %s, seed %llu, %d iterations\n", LANES, options.scene.c_str(),
                (unsigned long long)options.seed, options.iterations);

    // Lanes whose register files start the run with NaN: those that streams leave off, or every lane
    unsigned nan_lanes = 0;
    if (options.nan_lanes == "idle") {
        for (int lane = LANES / 4 * 4; lane < LANES; lane++)
            nan_lanes |= 1u << lane;
        if (!nan_lanes) {
            std::printf("engine2_test: no lane is left off in a stream at %d lanes\nFAIL\n", LANES);
            return 1;
        }
    } else if (options.nan_lanes == "all") {
        nan_lanes = (1u << LANES) - 1;
    } else if (!options.nan_lanes.empty()) {
        std::printf("engine2_test: unknown lane set %s\nFAIL\n", options.nan_lanes.c_str());
        return 1;
    }

    // Build the memory image as the input stream leaves it
    static iue_mem_t image, expected, seen;
    make_window(image, options.seed, kind, options.random_fill);

    // Run the model on the generated program or on a random one
    std::vector<iue_instr_t> code;
    std::vector<iue_instr_t> rom_words;
    std::vector<int> skip_target;
    iue_program_t program;
    expected = image;
    iue_result_t result;
    std::vector<int> stream_lengths;
    std::string folder = options.folder + "/" + std::to_string(LANES) + "_" + std::to_string(options.seed);
    if (options.stream_case) {
        code = stream_program(stream_lengths);
        folder = options.folder + "/stream_" + std::to_string(LANES);
        std::printf("engine2_test: program of %zu words with %zu streams in %s\n", code.size(), stream_lengths.size(),
                    folder.c_str());
        for (size_t i = 0; i < stream_lengths.size(); i++) {
            if (stream_lengths[i] < 0) {
                std::printf("engine2_test: the model does not expand stream %zu\nFAIL\n", i + 1);
                return 1;
            }
            std::printf("engine2_test: stream %zu of the program, %d micro-operations\n", i + 1, stream_lengths[i]);
        }
    } else if (options.random) {
        code = random_program2(options.seed, LANES, false, options.stream_loop);
        std::printf("engine2_test: random program of %zu words in %s\n", code.size(), folder.c_str());
    }
    if (!code.empty()) {
        program.code = code.data();
        program.length = (int)code.size();
        program.capacity = (int)code.size();
        int upper = 0, skewed = 0, reciprocals = 0, split_loads = 0, split_stores = 0;
        for (const auto &in : code) {
            bool high = in.fma_en && (in.fma_dst >= 16 || in.fma_a >= IUE_OPERAND_RF_HIGH ||
                                      in.fma_b >= IUE_OPERAND_RF_HIGH || in.fma_c >= IUE_OPERAND_RF_HIGH);
            upper += high || (in.mem_op != IUE_MEM_NONE && in.mem_rf >= 16) || (in.xfer_op && in.xfer_rf >= 16);
            skewed += (in.pred_ar & IUE_PRED_SKEW) && (in.lane_mode == IUE_LANES_PRED || in.lane_mode == IUE_LANES_BOTH);
            reciprocals += in.xfer_op == IUE_RCP_LANES || in.xfer_op == IUE_RSQRT_LANES;
            split_loads += in.mem_op == IUE_LOAD_SPLIT;
            split_stores += in.mem_op == IUE_STORE_SPLIT;
        }
        std::printf("engine2_test: features: %d upper entries, %d skewed predicates, %d lane reciprocals, "
                    "%d split loads, %d split stores\n", upper, skewed, reciprocals, split_loads, split_stores);
        int held_ends = 0;
        for (size_t pc = 1; pc < code.size(); pc++)
            held_ends += code[pc].loop_end && code[pc - 1].ctrl_op == IUE_STREAM;
        if (options.stream_loop)
            std::printf("engine2_test: %d loop ends straight after a STREAM word\n", held_ends);
        skip_target = loop_targets(code.data(), code.size());
        if (!model_accepts(&program, image, options.iterations)) {
            std::printf("engine2_test: the model rejects the program\nFAIL\n");
            return 1;
        }
        if (!write_program(code, options.folder, folder)) {
            std::printf("engine2_test: cannot write %s\nFAIL\n", folder.c_str());
            return 1;
        }
        std::vector<std::string> words;
        for (int i = 0; i < argc; i++)
            words.push_back(argv[i]);
        words.push_back("+program=" + folder);
        std::vector<const char *> pointers;
        for (auto &word : words)
            pointers.push_back(word.c_str());
        context->commandArgs((int)pointers.size(), pointers.data());
        // A spoilt model runs another program than the RTL, so the comparison must fail
        std::vector<iue_instr_t> spoilt = code;
        int changed = 0;
        for (auto &in : spoilt) {
            if (options.spoil == "skew" && (in.pred_ar & IUE_PRED_SKEW)) {
                in.pred_ar &= ~IUE_PRED_SKEW;
                changed++;
            }
            if (options.spoil == "rcp" && (in.xfer_op == IUE_RCP_LANES || in.xfer_op == IUE_RSQRT_LANES)) {
                in.xfer_op = in.xfer_op == IUE_RCP_LANES ? IUE_RSQRT_LANES : IUE_RCP_LANES;
                changed++;
            }
        }
        if (!options.spoil.empty() && options.spoil != "memory")
            std::printf("engine2_test: model spoilt in %d words (%s)\n", changed, options.spoil.c_str());
        program.code = spoilt.data();
        iue_execute(&program, &expected, LANES, options.iterations, &result);
        program.code = code.data();
    } else {
        context->commandArgs(argc, argv);
        iue_program_t generated = { nullptr, 0, 0 };
        if (iue_generate(LANES, &generated)) {
            std::printf("engine2_test: the generator fails at %d lanes\nFAIL\n", LANES);
            return 1;
        }
        skip_target = loop_targets(generated.code, (size_t)generated.length);
        rom_words.assign(generated.code, generated.code + generated.length);
        iue_program_free(&generated);
        iue_run(&expected, LANES, options.iterations, &result);
    }
    if (options.break_model || options.spoil == "memory")
        expected.hess[0][0] ^= 1u;
    std::printf("engine2_test: model code %d index %d, %d iterations, longest %u, last %u, run %u cycles\n",
                result.code, result.index, result.iterations_done, result.cycles_max, result.cycles_last,
                result.cycles_run);

    // Run the RTL
    Bench bench(context.get());
    bench.skip_target = skip_target;
    bench.reset();
    if (options.after_stop) {
        std::printf("engine2_test: windows that stop on a failed check\n");
        if (!stop_on_store(bench, options, rom_words)) {
            std::printf("FAIL\n");
            return 1;
        }

        // Count the streams and loops of the full window alone
        bench.streams = 0;
        bench.lengths.clear();
        bench.micro_operations = 0;
        bench.loops = 0;
        bench.empty_loops = 0;
        std::memset(bench.census, 0, sizeof(bench.census));
    }
    std::printf("engine2_test: loading memories\n");
    bench.load(image);
    if (nan_lanes) {
        int first = __builtin_ctz(nan_lanes), last = 31 - __builtin_clz(nan_lanes);
        std::string lanes = first == last ? "lane " + std::to_string(first)
                                          : "lanes " + std::to_string(first) + " to " + std::to_string(last);
        std::printf("engine2_test: NaN in every entry of %s (%08x in even entries, %08x in odd)\n", lanes.c_str(),
                    QUIET_NAN, SIGNALLING_NAN);
        if (!bench.preload_nan(nan_lanes)) {
            std::printf("engine2_test: the register files could not be preloaded\nFAIL\n");
            return 1;
        }
    }
    bench.nan_lanes = nan_lanes;
    bench.poison_stream = options.poison_stream;
    bench.poison_offset = options.poison_offset;
    std::printf("engine2_test: running\n");
    long cycles = bench.run(options.iterations, (long)result.cycles_run + 1000, options.stream_during_run,
                            options.reset_stream, options.reset_offset);
    if (cycles == -3) {
        // Reset the core inside the stream, then load the window again and run it through
        std::printf("engine2_test: core reset at micro-operation %d of stream %d\n", options.reset_offset,
                    options.reset_stream);
        bench.reset();
        bench.streams = 0;
        bench.lengths.clear();
        bench.load(image);
        std::printf("engine2_test: running again\n");
        cycles = bench.run(options.iterations, (long)result.cycles_run + 1000);
    } else if (options.reset_stream) {
        std::printf("engine2_test: the run ended before stream %d\nFAIL\n", options.reset_stream);
        return 1;
    }
    if (options.poison_stream && !bench.poisoned) {
        std::printf("engine2_test: the run ended before micro-operation %d of stream %d\nFAIL\n",
                    options.poison_offset, options.poison_stream);
        return 1;
    }
    if (cycles == -2) {
        std::printf("engine2_test: a stream could not be followed\nFAIL\n");
        return 1;
    }
    if (cycles < 0) {
        std::printf("engine2_test: no done within %u cycles\nFAIL\n", result.cycles_run + 1000);
        return 1;
    }

    int failures = 0;
    auto check = [&](const char *what, long model, long rtl) {
        if (model != rtl) {
            std::printf("engine2_test: %s: model %ld, RTL %ld\n", what, model, rtl);
            failures++;
        }
    };
    check("result code", result.code, bench.top->engine_result_code);
    check("result index", result.index & 0xFF, bench.top->engine_result_index);
    check("iterations done", result.iterations_done, bench.top->engine_iterations_done);
    check("longest iteration", result.cycles_max, bench.top->engine_cycles_max);
    check("last iteration", result.cycles_last, bench.top->engine_cycles_last);
    check("run cycles", (long)result.cycles_run + DONE_OFFSET, cycles);
    std::printf("engine2_test: RTL code %d index %d, %d iterations, longest %u, last %u, done after %ld cycles, "
                "%ld streams\n", bench.top->engine_result_code, bench.top->engine_result_index,
                bench.top->engine_iterations_done, bench.top->engine_cycles_max, bench.top->engine_cycles_last, cycles,
                bench.streams);
    check("micro-operations unlike the model's", 0, bench.micro_differences);
    std::printf("engine2_test: %ld loop issues, %ld of them empty, %ld skip addresses unlike the model's\n",
                bench.loops, bench.empty_loops, bench.skip_differences);
    check("skip addresses unlike the model's", 0, bench.skip_differences);
    if (bench.streams)
        std::printf("engine2_test: %ld micro-operations of the streamer compared, %ld unlike the model's\n",
                    bench.micro_operations, bench.micro_differences);
    if (nan_lanes)
        std::printf("engine2_test: %ld masks taken from preloaded entries\n", bench.mask_reads);
    if (bench.streams)
        std::printf("engine2_test: stream accesses: %ld LOAD_BCW, %ld LOAD_SPLIT, %ld with quad 1, %ld at stride 4, "
                    "%ld others\n", bench.census[0], bench.census[1], bench.census[2], bench.census[3],
                    bench.census[4]);

    // Compare every memory word after a complete run
    if (result.code == 0) {
        std::printf("engine2_test: reading memories\n");
        for (int i = 0; i < 16; i++)
            bench.tick();
        bench.unload(seen);
        failures += compare_region("Hessian", &expected.hess[0][0], &seen.hess[0][0], 3072, 4);
        failures += compare_region("track", &expected.track[0][0], &seen.track[0][0], 256, 4);
        failures += compare_region("bearing", &expected.bear[0][0], &seen.bear[0][0], 1024, 2);
        failures += compare_region("pose", &expected.pose[0][0], &seen.pose[0][0], 128, 2);
        failures += compare_region("gradient", &expected.grad[0], &seen.grad[0], 256, 1);
    }

    // Leave the window, the model's memories and results, the reset point and the model's stream lengths of the
    // complete run for the four-state simulation
    if (!options.case_folder.empty()) {
        mkdir(options.case_folder.c_str(), 0755);
        FILE *file = std::fopen((options.case_folder + "/case.txt").c_str(), "w");
        bool written = file && write_memory(options.case_folder + "/image.hex", image) &&
                       write_memory(options.case_folder + "/expected.hex", expected);
        if (file) {
            std::fprintf(file, "iterations %d\ncode %d\nindex %d\niterations_done %d\ncycles_max %u\n",
                         options.iterations, result.code, result.index & 0xFF, result.iterations_done,
                         result.cycles_max);
            std::fprintf(file, "cycles_last %u\nrun_cycles %u\nreset_stream %d\nreset_micro %d\n", result.cycles_last,
                         result.cycles_run + DONE_OFFSET, options.reset_stream, options.reset_offset);
            for (long length : bench.lengths)
                std::fprintf(file, "stream_length %ld\n", length);
            written = std::fclose(file) == 0 && written;
        }
        if (!written) {
            std::printf("engine2_test: cannot write the case into %s\n", options.case_folder.c_str());
            failures++;
        } else {
            std::printf("engine2_test: case for the four-state run in %s\n", options.case_folder.c_str());
        }
    }

    bench.top->final();
    std::printf("engine2_test: %d differences\n%s\n", failures, failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
