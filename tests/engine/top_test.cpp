// Top-level test against the model

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <sys/stat.h>
#include <vector>

#include "Viue.h"
#include "random_program.h"
#include "verilated.h"

extern "C" {
#include "iue_isa.h"
#include "iue_packet.h"
#include "iue_scene.h"
}

namespace {

constexpr uint32_t ADDRESS_CONTROL = 0x004;
constexpr uint32_t ADDRESS_ITERATIONS = 0x008;
constexpr uint32_t ADDRESS_STATUS = 0x00C;
constexpr long TIMEOUT = 60000000;

class Top {
public:
    explicit Top(VerilatedContext *context) : dut(new Viue(context)) {}

    // One clk cycle; lite_clk rises with every second clk edge
    void tick()
    {
        if (dut->m_axis_tvalid && dut->m_axis_tready) {
            iue_beat_t beat;
            beat.last = dut->m_axis_tlast;
            for (int i = 0; i < 4; i++)
                beat.value[i] = dut->m_axis_tdata[i];
            output.push_back(beat);
        }
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->lite_clk = (cycle % 2) == 0;
        dut->eval();
        cycle++;
    }

    bool lite_edge() const { return (cycle % 2) == 1; }

    void lite_tick()
    {
        tick();
        while (!lite_edge())
            tick();
    }

    void reset()
    {
        dut->rst_n = 0;
        dut->lite_rst_n = 0;
        dut->s_axis_tvalid = 0;
        dut->m_axis_tready = 1;
        dut->s_axil_awvalid = 0;
        dut->s_axil_wvalid = 0;
        dut->s_axil_bready = 0;
        dut->s_axil_arvalid = 0;
        dut->s_axil_rready = 0;
        dut->scan_en = 0;
        dut->scan_in = 0;
        for (int i = 0; i < 24; i++)
            tick();
        dut->rst_n = 1;
        dut->lite_rst_n = 1;
        for (int i = 0; i < 24; i++)
            tick();
    }

    // AXI4-Lite write, returns the response
    int write(uint32_t address, uint32_t value)
    {
        dut->s_axil_awaddr = address;
        dut->s_axil_awprot = 0;
        dut->s_axil_awvalid = 1;
        dut->s_axil_wdata = value;
        dut->s_axil_wstrb = 0xF;
        dut->s_axil_wvalid = 1;
        dut->s_axil_bready = 1;
        for (long i = 0; i < 1000; i++) {
            bool address_taken = dut->s_axil_awvalid && dut->s_axil_awready;
            bool data_taken = dut->s_axil_wvalid && dut->s_axil_wready;
            bool response = dut->s_axil_bvalid;
            int code = dut->s_axil_bresp;
            lite_tick();
            if (address_taken)
                dut->s_axil_awvalid = 0;
            if (data_taken)
                dut->s_axil_wvalid = 0;
            if (response) {
                dut->s_axil_bready = 0;
                return code;
            }
        }
        return -1;
    }

    uint32_t read(uint32_t address)
    {
        dut->s_axil_araddr = address;
        dut->s_axil_arprot = 0;
        dut->s_axil_arvalid = 1;
        dut->s_axil_rready = 1;
        for (long i = 0; i < 1000; i++) {
            bool address_taken = dut->s_axil_arvalid && dut->s_axil_arready;
            bool response = dut->s_axil_rvalid;
            uint32_t value = dut->s_axil_rdata;
            lite_tick();
            if (address_taken)
                dut->s_axil_arvalid = 0;
            if (response) {
                dut->s_axil_rready = 0;
                return value;
            }
        }
        return 0xDEADBEEF;
    }

    // Offer every beat until it is taken
    // With several runs, each later window waits for the output packet of the run before it, because a header
    // offered between a complete window and the start of its run is taken into that window.
    void send(const iue_stream_t &stream, int runs = 1)
    {
        int started = 1;
        int packets_in = 0;
        for (int b = 0; b < stream.count; b++) {
            if (runs > 1 && packets_in == 5 * started && started < runs) {
                dut->s_axis_tvalid = 0;
                while (packets() < started)
                    tick();
                // A START right after the status beat can still find the core busy, so it is repeated until taken
                while (write(ADDRESS_CONTROL, 1) != 0)
                    std::printf("top_test: START refused at cycle %llu, repeated\n", (unsigned long long)cycle);
                started++;
                std::printf("top_test: START for run %d at cycle %llu\n", started, (unsigned long long)cycle);
            }
            packets_in += stream.beat[b].last;
            dut->s_axis_tvalid = 1;
            dut->s_axis_tlast = stream.beat[b].last;
            for (int i = 0; i < 4; i++)
                dut->s_axis_tdata[i] = stream.beat[b].value[i];
            for (long wait = 0;; wait++) {
                bool taken = dut->s_axis_tready;
                step();
                if (taken)
                    break;
                if (wait > TIMEOUT)
                    return;
            }
        }
        dut->s_axis_tvalid = 0;
    }

    void step() { tick(); }

    int packets() const
    {
        int count = 0;
        for (const auto &beat : output)
            count += beat.last;
        return count;
    }

    bool wait_packet(int count = 1)
    {
        for (long i = 0; i < TIMEOUT; i++) {
            if (packets() >= count)
                return true;
            step();
            if (i % 500000 == 0 && i)
                std::printf("top_test: cycle %ld of the run\n", i);
        }
        return false;
    }

    std::unique_ptr<Viue> dut;
    uint64_t cycle = 0;
    std::vector<iue_beat_t> output;
};

// Read a case file of 33-digit beats, tlast first
bool read_beats(const std::string &path, iue_stream_t &stream)
{
    FILE *file = std::fopen(path.c_str(), "r");
    if (!file)
        return false;
    char line[256];
    while (std::fgets(line, sizeof(line), file)) {
        if (line[0] == '/' || std::strlen(line) < 33)
            continue;
        iue_beat_t *beat = iue_stream_push(&stream);
        beat->last = line[0] == '1';
        for (int i = 0; i < 4; i++) {
            char word[9];
            std::memcpy(word, line + 1 + 8 * (3 - i), 8);
            word[8] = 0;
            beat->value[i] = (uint32_t)std::strtoul(word, nullptr, 16);
        }
    }
    std::fclose(file);
    return true;
}

bool read_words(const std::string &path, std::vector<uint32_t> &words)
{
    FILE *file = std::fopen(path.c_str(), "r");
    if (!file)
        return false;
    char line[256];
    while (std::fgets(line, sizeof(line), file))
        if (line[0] != '/')
            words.push_back((uint32_t)std::strtoul(line, nullptr, 16));
    std::fclose(file);
    return true;
}

}  // namespace

// A case of the model: its input beats, its expected output and its figures
int run_case(const std::string &folder, int argc, char **argv)
{
    iue_stream_t input, expected;
    std::vector<uint32_t> figures;
    iue_stream_init(&input);
    iue_stream_init(&expected);
    if (!read_beats(folder + "/input.hex", input) || !read_beats(folder + "/expected.hex", expected)
        || !read_words(folder + "/case.hex", figures) || figures.size() < 12) {
        std::printf("top_test: cannot read the case in %s\nFAIL\n", folder.c_str());
        return 1;
    }
    int packets = 0;
    for (int b = 0; b < expected.count; b++)
        packets += expected.beat[b].last;
    uint32_t cycles = figures[5 + LANES - 4];
    std::printf("top_test: case %s, %d lanes, %u iterations, %d input beats, %d output packets\n", folder.c_str(),
                LANES, figures[0], input.count, packets);

    // The expected status beats carry the cycles at 8 lanes
    for (int b = 0; b < expected.count; b++)
        if (expected.beat[b].last && expected.beat[b].value[0] == 0x5EA10000u)
            expected.beat[b].value[3] = cycles;

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    Top top(context.get());
    top.reset();
    int failures = 0;
    if (top.write(ADDRESS_ITERATIONS, figures[0]) != 0 || top.write(ADDRESS_CONTROL, 1) != 0) {
        std::printf("top_test: ITERATIONS or START refused\n");
        failures++;
    }
    std::printf("top_test: sending\n");
    top.send(input, packets);
    if (!top.wait_packet(packets)) {
        std::printf("top_test: %d of %d output packets, STATUS %08x\nFAIL\n", top.packets(), packets,
                    top.read(ADDRESS_STATUS));
        return 1;
    }
    if ((int)top.output.size() != expected.count) {
        std::printf("top_test: %zu output beats, expected %d\n", top.output.size(), expected.count);
        failures++;
    }
    int shown = 0;
    for (int b = 0; b < expected.count && b < (int)top.output.size(); b++) {
        bool same = top.output[b].last == expected.beat[b].last;
        for (int i = 0; i < 4; i++)
            same = same && top.output[b].value[i] == expected.beat[b].value[i];
        if (!same && shown++ < 8)
            std::printf("top_test: beat %d: RTL %08x %08x %08x %08x, expected %08x %08x %08x %08x\n", b,
                        top.output[b].value[0], top.output[b].value[1], top.output[b].value[2],
                        top.output[b].value[3], expected.beat[b].value[0], expected.beat[b].value[1],
                        expected.beat[b].value[2], expected.beat[b].value[3]);
        failures += !same;
    }
    uint32_t cycles_max = top.read(0x01C);
    std::printf("top_test: CYCLES_MAX %u, case %u\n", cycles_max, cycles);
    if (figures[1] == 0 && cycles_max != cycles)
        failures++;
    top.dut->final();
    std::printf("top_test: %d differences\n%s\n", failures, failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}

int main(int argc, char **argv)
{
    uint64_t seed = 1;
    int iterations = 2;
    bool random = false;
    std::string folder = "build/engine/programs";
    std::string case_folder;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--iterations" && i + 1 < argc)
            iterations = std::atoi(argv[++i]);
        else if (arg == "--random")
            random = true;
        else if (arg == "--folder" && i + 1 < argc)
            folder = argv[++i];
        else if (arg == "--case" && i + 1 < argc)
            case_folder = argv[++i];
    }
    if (!case_folder.empty())
        return run_case(case_folder, argc, argv);
    std::printf("top_test: %d lanes, seed %llu, %d iterations%s\n", LANES, (unsigned long long)seed, iterations,
                random ? ", random program" : "");

    // Window and the memories it leaves
    static iue_scene_t scene;
    static iue_mem_t mem;
    std::memset(&mem, 0, sizeof(mem));
    iue_scene_make(&scene, seed, IUE_SCENE_FULL);
    iue_stream_t window;
    iue_stream_init(&window);
    static const int order[5] = { IUE_PACKET_BEARINGS, IUE_PACKET_TRACKS, IUE_PACKET_PRIOR_INFO, IUE_PACKET_POSES,
                                  IUE_PACKET_PRIOR_MEAN };
    iue_packet_window(&window, &scene, order);
    iue_stream_in_t unit;
    iue_stream_in_reset(&unit);
    for (int b = 0; b < window.count; b++)
        iue_stream_in_beat(&unit, &mem, &window.beat[b]);

    // Model run and expected packet
    iue_result_t result;
    std::vector<std::string> words;
    for (int i = 0; i < argc; i++)
        words.push_back(argv[i]);
    if (random) {
        std::vector<iue_instr_t> code = random_program(seed, LANES, true);
        iue_program_t program = { code.data(), (int)code.size(), (int)code.size() };
        std::string place = folder + "/top_" + std::to_string(LANES) + "_" + std::to_string(seed);
        mkdir(folder.c_str(), 0755);
        mkdir(place.c_str(), 0755);
        FILE *rom = std::fopen((place + "/rom.hex").c_str(), "w");
        FILE *skip = std::fopen((place + "/skip.hex").c_str(), "w");
        std::vector<int> target(code.size(), 0), open;
        for (size_t pc = 0; pc < code.size(); pc++) {
            if (code[pc].loop_end) {
                target[open.back()] = (int)pc + 1;
                open.pop_back();
            }
            if (code[pc].ctrl_op == IUE_LOOP)
                open.push_back((int)pc);
        }
        for (size_t pc = 0; pc < code.size(); pc++) {
            iue_word_t word = iue_encode(&code[pc]);
            std::fprintf(rom, "%01llx%016llx%016llx\n", (unsigned long long)word.top, (unsigned long long)word.high,
                         (unsigned long long)word.low);
            std::fprintf(skip, "%04x\n", target[pc]);
        }
        std::fclose(rom);
        std::fclose(skip);
        words.push_back("+program=" + place);
        iue_execute(&program, &mem, LANES, iterations, &result);
    } else {
        iue_run(&mem, LANES, iterations, &result);
    }
    iue_stream_t expected;
    iue_stream_init(&expected);
    iue_packet_output(&expected, &mem, &result);
    std::printf("top_test: model code %d, %d iterations, longest %u cycles, %d output beats\n", result.code,
                result.iterations_done, result.cycles_max, expected.count);

    // Run the RTL
    auto context = std::make_unique<VerilatedContext>();
    std::vector<const char *> pointers;
    for (auto &word : words)
        pointers.push_back(word.c_str());
    context->commandArgs((int)pointers.size(), pointers.data());
    Top top(context.get());
    top.reset();
    int failures = 0;
    std::printf("top_test: ID %08x\n", top.read(0x000));
    if (top.write(ADDRESS_ITERATIONS, iterations) != 0) {
        std::printf("top_test: ITERATIONS write refused\n");
        failures++;
    }
    if (top.write(ADDRESS_CONTROL, 1) != 0) {
        std::printf("top_test: START refused\n");
        failures++;
    }
    std::printf("top_test: sending %d beats\n", window.count);
    top.send(window);
    std::printf("top_test: waiting for the output packet\n");
    if (!top.wait_packet()) {
        std::printf("top_test: no output packet\nFAIL\n");
        return 1;
    }
    for (int i = 0; i < 8; i++)
        top.step();

    // Compare beat for beat
    if ((int)top.output.size() != expected.count) {
        std::printf("top_test: %zu output beats, model %d\n", top.output.size(), expected.count);
        failures++;
    }
    int shown = 0;
    for (int b = 0; b < expected.count && b < (int)top.output.size(); b++) {
        bool same = top.output[b].last == expected.beat[b].last;
        for (int i = 0; i < 4; i++)
            same = same && top.output[b].value[i] == expected.beat[b].value[i];
        if (!same) {
            failures++;
            if (shown++ < 8)
                std::printf("top_test: beat %d: RTL %d %08x %08x %08x %08x, model %d %08x %08x %08x %08x\n", b,
                            top.output[b].last, top.output[b].value[0], top.output[b].value[1],
                            top.output[b].value[2], top.output[b].value[3], expected.beat[b].last,
                            expected.beat[b].value[0], expected.beat[b].value[1], expected.beat[b].value[2],
                            expected.beat[b].value[3]);
        }
    }
    std::printf("top_test: STATUS %08x\n", top.read(ADDRESS_STATUS));
    top.dut->final();
    iue_stream_free(&window);
    iue_stream_free(&expected);
    std::printf("top_test: %d differences\n%s\n", failures, failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
