// Streamer against the model's expansion

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Viue_streamer.h"
#include "verilated.h"

extern "C" {
#include "iue_isa.h"
#include "iue_packet.h"
#include "iue_scene.h"
#include "iue_stream.h"
}

namespace {

constexpr int ADDRESS_BITS = 13;
constexpr int MISMATCHES_SHOWN = 20;

enum Spread { SPREAD_QUADS = 2, SPREAD_QUAD_SPLIT = 3, SPREAD_QUAD_STRIDE = 4 };

struct Stream {
    iue_instr_t word;
    uint32_t ar[IUE_AR_COUNT];
    std::string origin;
};

std::vector<Stream> captured;

// Record every STREAM word that the simulator issues, then expand it as usual
int capture(const iue_instr_t *word, const uint32_t *ar, int lanes, iue_micro_list_t *list)
{
    Stream stream;
    stream.word = *word;
    std::memcpy(stream.ar, ar, sizeof(stream.ar));
    stream.origin = "program";
    captured.push_back(stream);
    return iue_stream_expand(word, ar, lanes, list);
}

// Model operand codes to those of the 32-entry word
unsigned word_operand(unsigned code)
{
    if (code < 16)
        return code;
    return code < 32 ? code + 16 : code - 16;
}

// The bcw entry that micro-operation index names, or -1
int bcw_entry(const iue_micro_list_t &list, int index)
{
    if (index >= list.length || !list.op[index].word.fma_en)
        return -1;
    const iue_instr_t &word = list.op[index].word;
    for (unsigned code : { word.fma_a, word.fma_b, word.fma_c })
        if (code >= IUE_OPERAND_BCW && code < IUE_OPERAND_BCW + IUE_BCW_SIZE)
            return (int)(code - IUE_OPERAND_BCW);
    return -1;
}

class Bench {
public:
    Bench(VerilatedContext *context, int lanes) : top(new Viue_streamer(context)), lanes(lanes) {}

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
        top->rst_n = 0;
        top->start = 0;
        top->stop = 0;
        for (int i = 0; i < 4; i++)
            tick();
        top->rst_n = 1;
        tick();
    }

    // Compare one output cycle with micro-operation index of the list; returns the number of differences
    int compare(const iue_micro_list_t &list, int index, const Stream &stream)
    {
        const iue_micro_t &m = list.op[index];
        int differences = 0;
        auto check = [&](const char *name, uint64_t expected, uint64_t actual) {
            if (expected == actual)
                return;
            differences++;
            if (shown++ < MISMATCHES_SHOWN)
                std::printf("stream: MISMATCH %s value %#x, micro-operation %d of %d: %s expected %#llx, got %#llx\n",
                            stream.origin.c_str(), stream.word.ctrl_value, index, list.length, name,
                            (unsigned long long)expected, (unsigned long long)actual);
        };

        check("busy", 1, top->busy);
        check("last", index == list.length - 1, top->last);
        check("fma_en", m.word.fma_en, top->fma_en);
        check("fma_lanes", m.word.fma_en ? m.fma_lanes : 0, top->fma_lanes);
        check("fma_dst", m.word.fma_dst, top->fma_dst);
        check("fma_a", m.word.fma_en ? word_operand(m.word.fma_a) : 0, top->fma_a);
        check("fma_b", m.word.fma_en ? word_operand(m.word.fma_b) : 0, top->fma_b);
        check("fma_c", m.word.fma_en ? word_operand(m.word.fma_c) : 0, top->fma_c);
        check("fma_neg_product", m.word.fma_neg_product, top->fma_neg_product);
        check("fma_neg_addend", m.word.fma_neg_addend, top->fma_neg_addend);
        check("mem_op", m.mem_op, top->mem_op);
        check("mem_lanes", m.mem_lanes, top->mem_lanes);
        check("mem_rf", m.mem_rf, top->mem_rf);
        check("bcw_half", m.half, top->bcw_half);

        // Addresses of the lanes that take part, from the quad bases and the spread, and of the bcw word
        for (int lane = 0; lane < lanes; lane++) {
            bool used = m.mem_op == IUE_LOAD_BCW ? lane == 0 : (m.mem_lanes >> lane) & 1;
            if (!used)
                continue;
            char name[32];
            std::snprintf(name, sizeof(name), "address[%d]", lane);
            uint32_t base = lane < 4 ? top->address : top->address_quad;
            uint32_t step = m.mem_op == IUE_LOAD_BCW || top->spread == SPREAD_QUAD_SPLIT ? 0
                            : top->spread == SPREAD_QUAD_STRIDE ? 4 : top->spread == SPREAD_QUADS ? 1 : 99;
            uint32_t actual = (base + step * (uint32_t)(lane % 4)) & ((1u << ADDRESS_BITS) - 1);
            check(name, m.address[lane], step == 99 ? 1u << ADDRESS_BITS : actual);
        }

        // The bcw entry of the FMA two micro-operations on
        int ahead = bcw_entry(list, index + 2);
        check("bcw_ahead_valid", ahead >= 0, top->bcw_ahead_valid);
        if (ahead >= 0)
            check("bcw_ahead", (uint64_t)ahead, top->bcw_ahead);
        if (m.mem_op == IUE_MEM_NONE && m.mem_lanes)
            check("lanes without an access", 0, m.mem_lanes);
        return differences;
    }

    // Issue one STREAM word and compare every cycle until the streamer ends it
    int run(const Stream &stream, const iue_micro_list_t &list, int gap)
    {
        int differences = 0;

        top->start = 1;
        top->ctrl_value = stream.word.ctrl_value;
        top->imm = stream.word.imm;
        top->ar_base = stream.ar[stream.word.ctrl_ar] & 0x1fff;
        top->ar_source = stream.ar[stream.word.ctrl_src] & 0x1fff;
        tick();
        top->start = 0;
        top->ctrl_value = 0;
        top->imm = 0;
        top->ar_base = 0;
        top->ar_source = 0;
        for (int index = 0; index < list.length; index++) {
            top->eval();
            differences += compare(list, index, stream);
            tick();
        }
        top->eval();
        if (top->busy) {
            differences++;
            if (shown++ < MISMATCHES_SHOWN)
                std::printf("stream: MISMATCH %s value %#x: still busy after %d micro-operations\n",
                            stream.origin.c_str(), stream.word.ctrl_value, list.length);
            for (int i = 0; i < 10000 && top->busy; i++)
                tick();
        }
        for (int i = 0; i < gap; i++)
            tick();
        return differences;
    }

    // Start a stream, cut it with a reset or a stop after some cycles, and check that the streamer is idle
    int cut(const Stream &stream, int cycles, bool by_reset)
    {
        top->start = 1;
        top->ctrl_value = stream.word.ctrl_value;
        top->imm = stream.word.imm;
        top->ar_base = stream.ar[stream.word.ctrl_ar] & 0x1fff;
        top->ar_source = stream.ar[stream.word.ctrl_src] & 0x1fff;
        tick();
        top->start = 0;
        for (int i = 0; i < cycles; i++)
            tick();
        if (by_reset) {
            top->rst_n = 0;
            tick();
            top->rst_n = 1;
        } else {
            top->stop = 1;
            tick();
            top->stop = 0;
        }
        int busy_after = 0;
        for (int i = 0; i < 40; i++) {
            top->eval();
            busy_after += top->busy;
            tick();
        }
        return busy_after;
    }

    std::unique_ptr<Viue_streamer> top;
    int lanes;
    uint64_t cycle = 0;
    int shown = 0;
};

void load_window(iue_mem_t *window)
{
    static iue_scene_t scene;
    static const int order[5] = { IUE_PACKET_POSES, IUE_PACKET_PRIOR_MEAN, IUE_PACKET_PRIOR_INFO, IUE_PACKET_TRACKS,
                                  IUE_PACKET_BEARINGS };
    iue_stream_t input;
    iue_stream_in_t unit;

    std::memset(window, 0, sizeof(*window));
    iue_scene_make(&scene, 1, IUE_SCENE_FULL);
    iue_stream_init(&input);
    iue_packet_window(&input, &scene, order);
    iue_stream_in_reset(&unit);
    for (int i = 0; i < input.count; i++)
        iue_stream_in_beat(&unit, window, &input.beat[i]);
    iue_stream_free(&input);
}

// Every kind from every first group or panel, with and without the panel flag
void sweep(std::vector<Stream> &streams)
{
    static const uint32_t bases[][2] = { { 0, 1400 }, { 1536, 2760 }, { 5, 2901 } };

    for (const auto &base : bases)
        for (unsigned kind = 0; kind < 4; kind++)
            for (int panel = 0; panel < 2; panel++) {
                bool factor = kind >= IUE_STREAM_FACTOR;
                if (panel && !factor)
                    continue;
                for (int first = 0; first < IUE_GROUPS - (factor ? 1 : 0); first++) {
                    Stream stream;
                    std::memset(&stream.word, 0, sizeof(stream.word));
                    std::memset(stream.ar, 0, sizeof(stream.ar));
                    stream.word.ctrl_op = IUE_STREAM;
                    stream.word.ctrl_ar = 3;
                    stream.word.ctrl_src = 7;
                    stream.ar[3] = base[0];
                    if (factor) {
                        // Split the panel between the field and the register, as a loop would
                        int in_field = first % 3;
                        stream.word.ctrl_value = IUE_STREAM_VALUE(kind, in_field) | (panel ? IUE_STREAM_PANEL : 0);
                        stream.ar[7] = (uint32_t)(first - in_field);
                        stream.word.imm = panel ? base[1] : 0;
                    } else {
                        stream.word.ctrl_value = IUE_STREAM_VALUE(kind, first);
                        stream.ar[7] = base[1];
                    }
                    stream.origin = "sweep";
                    streams.push_back(stream);
                }
            }
}

int fail(const char *message)
{
    std::printf("stream: FAIL: %s\n", message);
    return 1;
}

}  // namespace

int main(int argc, char **argv)
{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    setvbuf(stdout, nullptr, _IOLBF, 0);

    const int lanes = LANES;
    long words = 0, micro_operations = 0, differences = 0;

    // Capture the STREAM words of one engine-2 iteration with their address registers
    setenv("IUE_ENGINE", "2", 1);
    iue_program_t program;
    if (iue_generate(lanes, &program))
        return fail("no engine-2 program");
    int rom_streams = 0;
    for (int pc = 0; pc < program.length; pc++)
        rom_streams += program.code[pc].ctrl_op == IUE_STREAM;
    std::printf("stream: %d lanes, engine-2 program of %d words with %d STREAM words\n", lanes, program.length,
                rom_streams);
    if (rom_streams == 0)
        return fail("the program has no STREAM word");

    static iue_mem_t window;
    iue_result_t result;
    std::memset(&result, 0, sizeof(result));
    load_window(&window);
    iue_attach_streamer(capture, nullptr);
    iue_execute(&program, &window, lanes, 1, &result);
    iue_attach_streamer(iue_stream_expand, nullptr);
    std::printf("stream: one iteration ran in %u cycles with code %d and issued %zu streams\n", result.cycles_run,
                result.code, captured.size());
    if (result.code != IUE_OK)
        return fail("the program did not complete");

    // Check that every STREAM word of the ROM issued at least once
    for (int pc = 0; pc < program.length; pc++) {
        const iue_instr_t &word = program.code[pc];
        if (word.ctrl_op != IUE_STREAM)
            continue;
        bool seen = false;
        for (const auto &stream : captured)
            seen |= !std::memcmp(&stream.word, &word, sizeof(word));
        if (!seen)
            return fail("a STREAM word of the program never issued");
    }

    std::vector<Stream> streams = captured;
    sweep(streams);

    Bench bench(context.get(), lanes);
    bench.reset();
    iue_micro_list_t list = { nullptr, 0, 0 };
    long program_streams = 0, program_micro = 0;
    for (std::size_t i = 0; i < streams.size(); i++) {
        const Stream &stream = streams[i];
        if (iue_stream_expand(&stream.word, stream.ar, lanes, &list))
            return fail("the model did not expand a stream");
        for (int index = 0; index < list.length; index++)
            for (int lane = 0; lane < lanes; lane++)
                if (list.op[index].address[lane] >> ADDRESS_BITS)
                    return fail("a model address does not fit 13 bits");
        differences += bench.run(stream, list, (int)(i % 3));
        words++;
        micro_operations += list.length;
        if (stream.origin == "program") {
            program_streams++;
            program_micro += list.length;
        }
        if ((i + 1) % 50 == 0 || i + 1 == streams.size())
            std::printf("stream: %d lanes, %zu of %zu streams, %ld micro-operations, %ld differences\n", lanes, i + 1,
                        streams.size(), micro_operations, differences);
    }

    // A reset or a stop inside a stream leaves the streamer idle, and the next stream runs as usual
    int busy_after = 0;
    const Stream &probe = captured.front();
    busy_after += bench.cut(probe, 0, true);
    busy_after += bench.cut(probe, 57, true);
    busy_after += bench.cut(probe, 1003, false);
    if (iue_stream_expand(&probe.word, probe.ar, lanes, &list))
        return fail("the model did not expand a stream");
    differences += bench.run(probe, list, 1);
    std::printf("stream: %d lanes, three streams cut by reset or stop, %d busy cycles after the cut\n", lanes,
                busy_after);

    std::printf("stream: %d lanes, program: %ld streams, %ld micro-operations\n", lanes, program_streams, program_micro);
    std::printf("stream: %d lanes, all: %ld streams, %ld micro-operations compared, %ld differences\n", lanes, words,
                micro_operations, differences);
    free(list.op);
    iue_program_free(&program);
    bench.top->final();
    if (differences || busy_after)
        return fail("the streamer differs from the model");
    std::printf("stream: %d lanes PASS\n", lanes);
    return 0;
}
