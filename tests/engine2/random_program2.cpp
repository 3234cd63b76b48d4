// Random microprograms for engine 2

#include "random_program2.h"

#include <algorithm>
#include <cstring>
#include <set>
#include <vector>

extern "C" {
#include "iue_stream.h"
}

namespace {

// Address registers have fixed roles, so that every address stays inside its memory
constexpr int AR_HESSIAN_0 = 0;
constexpr int AR_HESSIAN_1 = 1;
constexpr int AR_FRONT = 2;
constexpr int AR_FREE_0 = 3;
constexpr int AR_FREE_1 = 4;
constexpr int AR_COUNT = 5;
constexpr int AR_LANE_0 = 6;
constexpr int AR_LANE_1 = 7;
constexpr int AR_SPLIT_LIMIT = 8;
constexpr int AR_STREAM_BASE = 9;
constexpr int AR_STREAM_ROWS = 10;

constexpr int FMA_SEEN = 6;
constexpr int LOAD_SEEN = 8;
constexpr int HESSIAN_WORDS = 3072;
constexpr int FRONT_LIMIT = 128;
constexpr int MAX_DEPTH = 4;
constexpr int ENTRIES = 32;
constexpr int RCP_LANES_SEEN = IUE_RCP_LANE_LAND;

// The generator does not follow the lane limit, so a lane reciprocal is taken to walk every lane
constexpr int UNIT_WALK = 3;

class Generator {
public:
    Generator(uint64_t seed, int lanes, bool loaded_only, bool stream_loop)
        : state(seed * 0x9E3779B97F4A7C15ull + 0x1234567ull), lanes(lanes), loaded_only(loaded_only),
          stream_loop(stream_loop)
    {
        // Through the streams only the prior rows of the Hessian are loaded
        if (loaded_only) {
            hessian_base = 1536;
            hessian_limit = 2760;
            cap[AR_HESSIAN_0] = 600;
            cap[AR_HESSIAN_1] = 600;
        }
        for (int i = 0; i < ENTRIES; i++)
            pending_until[i] = 0;
        for (int i = 0; i < IUE_AR_COUNT; i++)
            bound[i] = 0;
    }

    std::vector<iue_instr_t> build()
    {
        // Fill every register file entry and bc before anything reads them
        for (int k = 0; k < ENTRIES / 4; k++) {
            iue_instr_t in = nop();
            in.mem_op = IUE_LOAD_ALL;
            in.mem_sel = IUE_SEL_HESS;
            in.mem_ar = AR_HESSIAN_0;
            in.mem_offset = hessian_base + 400 + k;
            in.mem_rf = 4 * k;
            emit(in);
            for (int r = 0; r < 4; r++)
                land(4 * k + r, t - 1 + LOAD_SEEN);
        }
        iue_instr_t first = nop();
        first.xfer_op = IUE_BC_IMM;
        first.imm = 0x3F400000u;
        emit(first);
        bc_land(t - 1 + 1);
        bc_valid = true;

        // Frame the iterations, with random code, loops and checks inside
        drain();
        iue_instr_t loop = nop();
        loop.ctrl_op = IUE_LOOP;
        loop.loop_count_mode = IUE_COUNT_ITERATIONS;
        emit(loop);
        repeat.push_back(4);
        iue_instr_t begin = nop();
        begin.ctrl_op = IUE_ITER_BEGIN;
        emit(begin);
        block(1, 20 + (int)(next() % 140));
        if (stream_loop)
            held_loop_end();
        drain();
        iue_instr_t end_iteration = nop();
        end_iteration.ctrl_op = IUE_ITER_END;
        end_iteration.loop_end = 1;
        emit(end_iteration);
        repeat.pop_back();

        block(0, 10 + (int)(next() % 40));
        drain();
        iue_instr_t end = nop();
        end.ctrl_op = IUE_END;
        emit(end);
        return program;
    }

private:
    uint32_t next()
    {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return (uint32_t)(state >> 11);
    }

    bool chance(int percent) { return (int)(next() % 100) < percent; }

    static iue_instr_t nop()
    {
        iue_instr_t in;
        std::memset(&in, 0, sizeof(in));
        return in;
    }

    void emit(const iue_instr_t &in)
    {
        program.push_back(in);
        t++;
    }

    // Register file and broadcast scoreboard, all lanes alike
    bool readable(int entry) const { return pending_until[entry] <= t; }

    bool can_land(int entry, int cycle) const { return landings[entry].count(cycle) == 0; }

    // A load and a lane reciprocal result share each lane's load port
    bool port_free(int cycle) const { return rcp_port.count(cycle) == 0; }

    void land(int entry, int cycle)
    {
        landings[entry].insert(cycle);
        pending_until[entry] = std::max(pending_until[entry], cycle);
    }

    bool bc_readable(bool lane_side) const
    {
        int view = lane_side ? t - 2 : t;
        return bc_valid && bc_last_land <= view && bc_first_land <= view;
    }

    bool bc_can_land(int cycle) const { return bc_landings.count(cycle) == 0; }

    void bc_land(int cycle)
    {
        bc_landings.insert(cycle);
        bc_last_land = std::max(bc_last_land, cycle);
        bc_first_land = std::min(bc_first_land, cycle);
    }

    int repeat_factor() const
    {
        int factor = 1;
        for (int count : repeat)
            factor *= count;
        return factor;
    }

    // Let every write land, and let the lanes' delayed view of bc catch up too
    void drain()
    {
        int until = std::max(bc_last_land + 2, fma_last_land);
        for (int i = 0; i < ENTRIES; i++)
            until = std::max(until, pending_until[i]);
        while (t < until)
            emit(nop());
    }

    void block(int depth, int length)
    {
        for (int i = 0; i < length; i++) {
            if (depth < MAX_DEPTH && chance(6)) {
                loop(depth);
                continue;
            }
            if (chance(4)) {
                split_store();
                continue;
            }
            emit(random_instruction());
        }
    }

    // A loop body starts and ends with nothing in flight, so every pass sees the same timing
    void loop(int depth)
    {
        drain();
        iue_instr_t head = nop();
        head.ctrl_op = IUE_LOOP;
        if (chance(50)) {
            head.loop_count_mode = IUE_COUNT_VALUE;
            head.ctrl_value = next() % 4;
        } else {
            head.loop_count_mode = IUE_COUNT_AR;
            head.ctrl_src = AR_COUNT;
        }
        emit(head);
        repeat.push_back(3);
        block(depth + 1, 1 + (int)(next() % 12));
        drain();
        if (program.back().loop_end || program.back().ctrl_op == IUE_LOOP)
            emit(nop());
        program.back().loop_end = 1;
        repeat.pop_back();
    }

    // A loop whose end word comes straight after a STREAM word, so that its end is fetched while the fetch is held
    // The stream's writes are not in the scoreboard, so quiet cycles stand before each STREAM and after the loop.
    void held_loop_end()
    {
        drain();
        iue_instr_t head = nop();
        head.ctrl_op = IUE_LOOP;
        head.loop_count_mode = IUE_COUNT_VALUE;
        head.ctrl_value = 2 + next() % 2;
        emit(head);
        repeat.push_back(3);

        iue_instr_t base = nop();
        base.ctrl_op = IUE_AR_SET;
        base.ctrl_ar = AR_STREAM_BASE;
        base.ctrl_value = 0;
        emit(base);
        iue_instr_t rows = nop();
        rows.ctrl_op = IUE_AR_SET;
        rows.ctrl_ar = AR_STREAM_ROWS;
        rows.ctrl_value = 1400;
        emit(rows);
        for (int i = 0; i < 12; i++)
            emit(nop());

        iue_instr_t stream = nop();
        stream.ctrl_op = IUE_STREAM;
        stream.ctrl_ar = AR_STREAM_BASE;
        stream.ctrl_src = AR_STREAM_ROWS;
        stream.ctrl_value = IUE_STREAM_VALUE(IUE_STREAM_SCHUR, 18 + next() % 6);
        emit(stream);
        iue_instr_t end = nop();
        end.loop_end = 1;
        emit(end);
        repeat.pop_back();

        for (int i = 0; i < 16; i++)
            emit(nop());
    }

    iue_instr_t random_instruction()
    {
        iue_instr_t in = nop();
        if (chance(60))
            add_fma(in);
        if (chance(40))
            add_memory(in);
        if (chance(25))
            add_transfer(in);
        if (chance(30))
            add_control(in);
        return in;
    }

    uint32_t random_float()
    {
        // The last two have busy low bits, so that a mask loaded from a result differs from lane to lane
        static const uint32_t values[] = { 0x3F800000u, 0xBF800000u, 0x3F000000u, 0x40000000u, 0x3EAAAAABu,
                                           0xC0400000u, 0x00000000u, 0x3F400000u, 0x3FC0F0A5u, 0xBF3C5A69u };
        return values[next() % 10];
    }

    // Entries 16 to 31 take the model's codes 32 to 47
    int operand_code()
    {
        for (int attempt = 0; attempt < 8; attempt++) {
            int choice = (int)(next() % 36);
            if (choice < ENTRIES && readable(choice))
                return (int)IUE_OPERAND_RF(choice);
            if (choice == ENTRIES && bc_readable(true))
                return IUE_OPERAND_BC;
            if (choice > ENTRIES)
                return IUE_OPERAND_BC + choice - ENTRIES;
        }
        return IUE_OPERAND_ONE;
    }

    unsigned predicate_register() { return next() % IUE_AR_COUNT | (chance(50) ? IUE_PRED_SKEW : 0u); }

    void add_fma(iue_instr_t &in)
    {
        int dst = (int)(next() % ENTRIES);
        if (!can_land(dst, t + FMA_SEEN))
            return;
        in.fma_en = 1;
        in.fma_a = operand_code();
        in.fma_b = operand_code();
        in.fma_c = operand_code();
        if (in.fma_a == 17 || in.fma_b == 17 || in.fma_c == 17)
            in.imm = random_float();
        in.fma_dst = dst;
        in.fma_neg_product = next() & 1;
        in.fma_neg_addend = next() & 1;
        in.lane_mode = next() % 4;
        in.pred_ar = predicate_register();
        land(dst, t + FMA_SEEN);
        fma_last_land = std::max(fma_last_land, t + FMA_SEEN);
    }

    void add_memory(iue_instr_t &in)
    {
        static const int sizes[5] = { 4, 4, 2, 2, 1 };
        static const int limits[5] = { HESSIAN_WORDS, 256, 1024, 128, 256 };
        int op = 1 + (int)(next() % 7);
        if (op == 7)
            op = IUE_LOAD_SPLIT;
        bool lanes_access = op == IUE_LOAD_LANES || op == IUE_STORE_LANES || op == IUE_LOAD_SPLIT;
        int select = lanes_access ? 0 : (int)(next() % 5);
        int size = sizes[select];
        int ar = select == 0 ? (int)(next() % 2) : AR_FRONT;
        int span = op == IUE_LOAD_SPLIT ? (lanes + 3) / 4 : lanes_access ? lanes : 1;
        int base = select == 0 ? hessian_base : 0;
        int room = std::min(limits[select], select == 0 ? hessian_limit : FRONT_LIMIT) - base - cap[ar] - span;
        if (room <= 0)
            return;
        if (loaded_only && select == IUE_SEL_GRAD && op != IUE_STORE_ONE)
            return;
        int rf = (int)(next() % ENTRIES) / size * size;
        if (op == IUE_LOAD_LANES || op == IUE_STORE_LANES)
            rf = rf / 4 * 4;
        if (op == IUE_LOAD_SPLIT)
            rf = (int)(next() % ENTRIES);
        in.mem_op = op;
        in.mem_sel = select;
        in.mem_ar = ar;
        in.mem_offset = base + next() % (uint32_t)std::min(room, 400);
        in.mem_rf = rf;
        in.mem_lane_ar = chance(50) ? AR_LANE_0 : AR_LANE_1;
        in.mem_entry = next() % (uint32_t)size;
        int entries = op == IUE_LOAD_SPLIT ? 1 : (op == IUE_LOAD_LANES || op == IUE_STORE_LANES) ? 4 : size;
        bool load = op == IUE_LOAD_LANES || op == IUE_LOAD_ONE || op == IUE_LOAD_ALL || op == IUE_LOAD_SPLIT;
        for (int r = 0; r < entries && op != IUE_LOAD_BC; r++) {
            if (load && !can_land(rf + r, t + LOAD_SEEN)) {
                in.mem_op = 0;
                return;
            }
            if (!load && !readable(rf + r)) {
                in.mem_op = 0;
                return;
            }
        }
        if (load && op != IUE_LOAD_BC && !port_free(t + LOAD_SEEN)) {
            in.mem_op = 0;
            return;
        }
        if (op == IUE_LOAD_BC) {
            if (!bc_can_land(t + LOAD_SEEN)) {
                in.mem_op = 0;
                return;
            }
            bc_land(t + LOAD_SEEN);
            return;
        }
        if (load) {
            for (int r = 0; r < entries; r++)
                land(rf + r, t + LOAD_SEEN);
            load_port.insert(t + LOAD_SEEN);
        }
        in.lane_mode = in.fma_en ? in.lane_mode : next() % 4;
        if (!in.fma_en)
            in.pred_ar = predicate_register();
    }

    // A split store writes whole words, so it runs alone under a limit that ends on a whole quad
    void split_store()
    {
        int quads = lanes / 4;
        int used = 1 + (int)(next() % (uint32_t)quads);
        int rf = (int)(next() % ENTRIES);
        int room = hessian_limit - hessian_base - cap[AR_HESSIAN_0] - quads;
        if (!readable(rf) || room <= 0)
            return;
        iue_instr_t set = nop();
        set.ctrl_op = IUE_AR_SET;
        set.ctrl_ar = AR_SPLIT_LIMIT;
        set.ctrl_value = 4 * used;
        emit(set);
        iue_instr_t limit = nop();
        limit.ctrl_op = IUE_LIMIT_SET;
        limit.ctrl_src = AR_SPLIT_LIMIT;
        emit(limit);
        iue_instr_t store = nop();
        store.mem_op = IUE_STORE_SPLIT;
        store.mem_sel = IUE_SEL_HESS;
        store.mem_ar = AR_HESSIAN_0;
        store.mem_offset = hessian_base + next() % (uint32_t)std::min(room, 400);
        store.mem_rf = rf;
        store.lane_mode = IUE_LANES_LIMIT;
        emit(store);
    }

    void add_transfer(iue_instr_t &in)
    {
        int op = 1 + (int)(next() % 7);
        int entry = (int)(next() % ENTRIES);
        if (t < busy_until)
            return;
        switch (op) {
        case IUE_BC_LANE:
            if (!readable(entry) || !bc_can_land(t + 4))
                return;
            in.xfer_lane_ar = chance(50) ? AR_LANE_0 : AR_LANE_1;
            in.xfer_rf = entry;
            bc_land(t + 4);
            break;
        case IUE_BC_IMM:
            if (!bc_can_land(t + 1))
                return;
            if (in.fma_a != 17 && in.fma_b != 17 && in.fma_c != 17)
                in.imm = random_float();
            bc_land(t + 1);
            break;
        case IUE_RCP:
        case IUE_RSQRT:
            if (t < unit_free || !bc_readable(false) || !bc_can_land(t + 1 + IUE_RCP_LATENCY))
                return;
            bc_land(t + 1 + IUE_RCP_LATENCY);
            break;
        case IUE_RCP_LANES:
        case IUE_RSQRT_LANES:
            // Every lane reads at issue and lane l's result lands at t + l + 12 through the load port
            // Writes may land on the entry while the walk lasts, which the copy at issue must not see.
            if (t < unit_free || !readable(entry))
                return;
            for (int lane = 0; lane < lanes; lane++)
                if (!can_land(entry, t + RCP_LANES_SEEN + lane) || load_port.count(t + RCP_LANES_SEEN + lane))
                    return;
            for (int lane = 0; lane < lanes; lane++) {
                land(entry, t + RCP_LANES_SEEN + lane);
                rcp_port.insert(t + RCP_LANES_SEEN + lane);
            }
            in.xfer_rf = entry;
            busy_until = t + lanes;
            unit_free = t + lanes + UNIT_WALK;
            break;
        default:
            if (!readable(entry))
                return;
            in.xfer_rf = entry;
            break;
        }
        in.xfer_op = op;
    }

    void add_control(iue_instr_t &in)
    {
        int choice = (int)(next() % 100);
        int factor = repeat_factor();
        if (choice < 40) {
            int ar = (int)(next() % IUE_AR_COUNT);
            switch (ar) {
            case AR_HESSIAN_0:
            case AR_HESSIAN_1:
            case AR_FRONT: {
                int limit = cap[ar];
                if (chance(50) && bound[ar] + 8 * factor < limit) {
                    int step = (int)(next() % 9);
                    in.ctrl_op = IUE_AR_ADD;
                    in.ctrl_value = step;
                    bound[ar] += 8 * factor;
                } else {
                    in.ctrl_op = IUE_AR_SET;
                    in.ctrl_value = next() % (uint32_t)(limit / 2);
                    bound[ar] = std::max(bound[ar], (int)in.ctrl_value);
                }
                break;
            }
            case AR_COUNT:
                in.ctrl_op = IUE_AR_SET;
                in.ctrl_value = next() % 4;
                break;
            case AR_LANE_0:
            case AR_LANE_1:
            case AR_SPLIT_LIMIT:
                in.ctrl_op = IUE_AR_SET;
                in.ctrl_value = next() % (uint32_t)lanes;
                break;
            default: {
                static const int ops[4] = { IUE_AR_SET, IUE_AR_ADD, IUE_AR_COPY_ADD, IUE_AR_ADD_REG };
                in.ctrl_op = ops[next() % 4];
                in.ctrl_src = next() % IUE_AR_COUNT;
                in.ctrl_value = chance(50) ? next() % 13 : next() % 8192;
                break;
            }
            }
            in.ctrl_ar = ar;
        } else if (choice < 70) {
            in.ctrl_op = IUE_LIMIT_SET;
            in.ctrl_src = next() % IUE_AR_COUNT;
        } else if (choice < 71) {
            if (!bc_readable(false))
                return;
            in.ctrl_op = chance(50) ? IUE_PIVOT_CHECK : IUE_FEATURE_PIVOT_CHECK;
            in.ctrl_ar = next() % IUE_AR_COUNT;
        } else if (choice < 73) {
            if (fma_last_land > t || in.fma_en)
                return;
            in.ctrl_op = IUE_NAN_CHECK;
            in.ctrl_value = next() % 16;
        }
    }

    uint64_t state;
    int lanes;
    bool loaded_only;
    bool stream_loop;
    int hessian_base = 0;
    int hessian_limit = HESSIAN_WORDS;
    int cap[3] = { 2400, 2400, 100 };
    int t = 0;
    std::vector<iue_instr_t> program;
    std::vector<int> repeat;
    int pending_until[ENTRIES];
    std::set<int> landings[ENTRIES];
    std::set<int> load_port;
    std::set<int> rcp_port;
    int busy_until = 0;
    int unit_free = 0;
    bool bc_valid = false;
    int bc_last_land = 0;
    int bc_first_land = 1 << 30;
    std::set<int> bc_landings;
    int fma_last_land = 0;
    int bound[IUE_AR_COUNT];
};

}  // namespace

std::vector<iue_instr_t> random_program2(uint64_t seed, int lanes, bool loaded_only, bool stream_loop)
{
    Generator generator(seed, lanes, loaded_only, stream_loop);
    return generator.build();
}
