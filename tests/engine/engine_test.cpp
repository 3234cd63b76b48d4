// Engine test against the model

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
#include "random_program.h"
#include "verilated.h"

extern "C" {
#include "iue_isa.h"
#include "iue_packet.h"
#include "iue_scene.h"
}

namespace {

// Cycles from the start pulse to the done pulse beyond the model's run length
constexpr int DONE_OFFSET = 4;
constexpr int READ_LATENCY = 5;

enum Select { HESSIAN = 0, TRACK = 1, BEARING = 2, POSE = 3, GRADIENT = 4 };

struct Options {
    std::string scene = "full";
    uint64_t seed = 1;
    int iterations = 2;
    bool random_fill = true;
    bool break_model = false;
    bool random = false;
    bool stream_during_run = false;
    std::string folder = "build/engine/programs";
};

class Bench {
public:
    explicit Bench(VerilatedContext *context) : top(new Viue_engine_harness(context)) {}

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

    // Start the engine and return the cycles from the start pulse to the done pulse
    long run(int iterations, long limit, bool stream_during_run = false)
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
                std::printf("engine_test: cycle %llu of the run\n", (unsigned long long)(cycle - start));
            // Break the rule that streams stay off the memories during a run
            long offset = (long)(cycle - start) - 1000;
            top->stream_write_valid = stream_during_run && offset >= 0 && offset < 3072;
            top->stream_write_select = 0;
            top->stream_write_address = offset & 0xFFF;
            tick();
        }
        return (long)(cycle - start);
    }

    std::unique_ptr<Viue_engine_harness> top;
    uint64_t cycle = 0;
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

int compare_region(const char *name, const uint32_t *model, const uint32_t *rtl, int words, int per_word)
{
    int differences = 0;
    for (int w = 0; w < words; w++) {
        for (int r = 0; r < per_word; r++) {
            uint32_t expected = model[w * per_word + r];
            uint32_t seen = rtl[w * per_word + r];
            if (expected != seen) {
                if (differences < 8)
                    std::printf("engine_test: %s word %d value %d: model %08x, RTL %08x\n", name, w, r, expected, seen);
                differences++;
            }
        }
    }
    return differences;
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
    std::vector<int> target(code.size(), 0);
    std::vector<int> open;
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
    return true;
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

}  // namespace

int main(int argc, char **argv)
{
    Options options;
    auto context = std::make_unique<VerilatedContext>();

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
        else if (arg == "--random")
            options.random = true;
        else if (arg == "--folder" && i + 1 < argc)
            options.folder = argv[++i];
    }

    iue_scene_kind_t kind;
    if (!scene_kind(options.scene, kind)) {
        std::printf("engine_test: unknown scene %s\nFAIL\n", options.scene.c_str());
        return 1;
    }
    std::printf("engine_test: %d lanes, scene %s, seed %llu, %d iterations\n", LANES, options.scene.c_str(),
                (unsigned long long)options.seed, options.iterations);

    // Build the memory image as the input stream leaves it
    static iue_scene_t scene;
    static iue_mem_t image, expected, seen;
    random_state = options.seed * 0x9E3779B97F4A7C15ull + 1;
    fill(image, options.random_fill);
    iue_scene_make(&scene, options.seed, kind);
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

    // Run the model on the generated program or on a random one
    std::vector<iue_instr_t> code;
    iue_program_t program;
    expected = image;
    iue_result_t result;
    if (options.random) {
        code = random_program(options.seed, LANES);
        program.code = code.data();
        program.length = (int)code.size();
        program.capacity = (int)code.size();
        std::string folder = options.folder + "/" + std::to_string(LANES) + "_" + std::to_string(options.seed);
        std::printf("engine_test: random program of %d words in %s\n", program.length, folder.c_str());
        if (!model_accepts(&program, image, options.iterations)) {
            std::printf("engine_test: the model rejects the random program\nFAIL\n");
            return 1;
        }
        if (!write_program(code, options.folder, folder)) {
            std::printf("engine_test: cannot write %s\nFAIL\n", folder.c_str());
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
        iue_execute(&program, &expected, LANES, options.iterations, &result);
    } else {
        context->commandArgs(argc, argv);
        iue_run(&expected, LANES, options.iterations, &result);
    }
    if (options.break_model)
        expected.hess[0][0] ^= 1u;
    std::printf("engine_test: model code %d index %d, %d iterations, longest %u, last %u, run %u cycles\n",
                result.code, result.index, result.iterations_done, result.cycles_max, result.cycles_last,
                result.cycles_run);

    // Run the RTL
    Bench bench(context.get());
    bench.reset();
    std::printf("engine_test: loading memories\n");
    bench.load(image);
    std::printf("engine_test: running\n");
    long cycles = bench.run(options.iterations, (long)result.cycles_run + 1000, options.stream_during_run);
    if (cycles < 0) {
        std::printf("engine_test: no done within %u cycles\nFAIL\n", result.cycles_run + 1000);
        return 1;
    }

    int failures = 0;
    auto check = [&](const char *what, long model, long rtl) {
        if (model != rtl) {
            std::printf("engine_test: %s: model %ld, RTL %ld\n", what, model, rtl);
            failures++;
        }
    };
    check("result code", result.code, bench.top->engine_result_code);
    check("result index", result.index & 0xFF, bench.top->engine_result_index);
    check("iterations done", result.iterations_done, bench.top->engine_iterations_done);
    check("longest iteration", result.cycles_max, bench.top->engine_cycles_max);
    check("last iteration", result.cycles_last, bench.top->engine_cycles_last);
    check("run cycles", (long)result.cycles_run + DONE_OFFSET, cycles);
    std::printf("engine_test: RTL code %d index %d, %d iterations, longest %u, last %u, done after %ld cycles\n",
                bench.top->engine_result_code, bench.top->engine_result_index, bench.top->engine_iterations_done,
                bench.top->engine_cycles_max, bench.top->engine_cycles_last, cycles);

    // Compare every memory word after a complete run
    if (result.code == 0) {
        std::printf("engine_test: reading memories\n");
        for (int i = 0; i < 16; i++)
            bench.tick();
        bench.unload(seen);
        failures += compare_region("Hessian", &expected.hess[0][0], &seen.hess[0][0], 3072, 4);
        failures += compare_region("track", &expected.track[0][0], &seen.track[0][0], 256, 4);
        failures += compare_region("bearing", &expected.bear[0][0], &seen.bear[0][0], 1024, 2);
        failures += compare_region("pose", &expected.pose[0][0], &seen.pose[0][0], 128, 2);
        failures += compare_region("gradient", &expected.grad[0], &seen.grad[0], 256, 1);
    }

    bench.top->final();
    std::printf("engine_test: %d differences\n%s\n", failures, failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
