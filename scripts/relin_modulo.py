# Modulo scheduler of lane bodies
import math

# Cycles after issue at which a result is seen, and at which a store reads its word
FMA_SEEN = 6
LOAD_SEEN = 8
STORE_READ = 2
LANE_RCP_SEEN = 9


class Slot:
    __slots__ = ("op", "use", "reads", "writes", "index", "ends")

    def __init__(self, op, index):
        self.op = op
        self.index = index
        self.use = []      # (resource, offset)
        self.reads = []    # (value, offset)
        self.writes = []   # (value, offset the value is seen)
        self.ends = None   # target value held until this op's result lands


def spread_offsets(lanes):
    """Start of each lane of a reciprocal spread, packed so that no two lanes meet on a slot or on bc.

    A lane takes a BC_LANE at s, the unit at s + 4, the limit at s + 12 and the copy into the lanes below
    the limit at s + 13, so its result is seen at s + 19. bc holds the lane's value at s + 4 and the
    unit's result at s + 11, which the copy reads through the broadcast tree.
    """
    taken = set()
    starts = []
    s = 0
    for _ in range(lanes):
        while True:
            need = [("xfer", s), ("xfer", s + 4), ("bc", s + 4), ("bc", s + 11), ("ctrl", s + 12), ("fma", s + 13)]
            if not any(n in taken for n in need):
                taken.update(need)
                starts.append(s)
                break
            s += 1
        s += 1
    return starts, sorted(taken, key=lambda n: n[1])


def expand(body, lane_rcp=False):
    """Slots of every op of the body"""
    slots = []
    for i, op in enumerate(body.ops):
        s = Slot(op, i)
        if op.kind == "fma":
            s.use = [("fma", 0)]
            s.reads = [(v, 0) for v in op.srcs]
            s.writes = [(op.dsts[0], FMA_SEEN)]
            if op.target is not None:
                s.ends = op.target
        elif op.kind == "load":
            s.use = [("mem", k) for k in range(op.lanes)]
            s.writes = [(v, op.lanes - 1 + LOAD_SEEN) for v in op.dsts]
        elif op.kind == "store":
            s.use = [("mem", k) for k in range(op.lanes)]
            s.reads = [(v, op.lanes - 1 + STORE_READ) for v in op.srcs]
        elif op.kind == "recip":
            # a unit in every lane takes one transfer and is seen like RCP through bc, 9 cycles on
            if lane_rcp and op.lanes > 1:
                s.use = [("xfer", 0)]
                s.reads = [(op.srcs[0], 0)]
                s.writes = [(op.dsts[0], LANE_RCP_SEEN)]
            else:
                starts, use = spread_offsets(op.lanes)
                s.use = use
                s.reads = [(op.srcs[0], starts[-1])]
                s.writes = [(op.dsts[0], starts[-1] + 13 + FMA_SEEN)]
        elif op.kind == "check":
            s.use = []
            for k in range(op.lanes):
                s.use += [("xfer", 2 * k), ("bc", 2 * k + 4), ("ctrl", 2 * k + 4)]
            s.reads = [(op.srcs[0], 2 * (op.lanes - 1))]
        elif op.kind == "mask":
            s.use = [("xfer", 0)]
            s.reads = [(op.srcs[0], 0)]
        elif op.kind == "xfer":
            s.use = [("xfer", 0)]
        elif op.kind == "ctrl":
            s.use = [("ctrl", 0)]
        slots.append(s)
    return slots


def edges(body, slots):
    """Edges (from, to, latency, distance) within the body and to the next iteration"""
    producer = {}
    for s in slots:
        for v, seen in s.writes:
            producer[v] = (s.index, seen)
    out = []
    carried = dict(getattr(body, "carried", ()))
    for s in slots:
        for v, offset in s.reads:
            if v in producer:
                p, seen = producer[v]
                out.append((p, s.index, seen - offset, 0))
            elif v in carried and carried[v] in producer:
                p, seen = producer[carried[v]]
                out.append((p, s.index, seen - offset, 1))
    # Predicated FMAs after the mask that selects their lanes
    last_mask = None
    for s in slots:
        if s.op.kind == "mask":
            last_mask = s.index
        elif s.op.kind == "fma" and (s.op.pred or s.op.limit) and last_mask is not None:
            out.append((last_mask, s.index, 1, 0))
    # Memory order by area, in program order, and from the last store to the next iteration's loads of an
    # area whose address register the body does not move
    moved = {s.op.ar for s in slots if s.op.kind == "ctrl" and s.op.ar}
    by_area = {}
    for s in slots:
        op = s.op
        if op.kind in ("load", "store"):
            by_area.setdefault((op.sel, op.region), []).append(s)
    for area, members in by_area.items():
        stores = [m for m in members if m.op.kind == "store"]
        if not stores:
            continue
        for a in members:
            for b in members:
                if a.index < b.index and "store" in (a.op.kind, b.op.kind):
                    out.append((a.index, b.index, 1, 0))
        for b in members:
            if b.op.kind == "load" and b.op.ar not in moved:
                out.append((stores[-1].index, b.index, stores[-1].op.lanes, 1))
    return out


class Schedule:
    def __init__(self, body, ii, times, slots):
        self.body, self.ii, self.times, self.slots = body, ii, times, slots
        self.intervals = lifetimes(slots, times, ii, getattr(body, "carried", ()))
        self.max_live = max_live(self.intervals, ii)
        first = min(times)
        self.span = max(t + completion(s) for s, t in zip(slots, times)) - first
        self.stages = max(1, math.ceil(self.span / ii))
        longest = max((b - a + 1 for a, b in self.intervals.values()), default=1)
        self.unroll = max(1, math.ceil(longest / ii))


def completion(slot):
    last = max((off for _, off in slot.use), default=0) + 1
    seen = max((off for _, off in slot.writes), default=0)
    return max(last, seen)


def lifetimes(slots, times, ii=0, carried=()):
    """Interval of every rf value, from the cycle its write is seen to its last read.

    A value carried to the next iteration keeps its register up to the last read there.
    """
    start, end = {}, {}
    for s, t in zip(slots, times):
        for v, seen in s.writes:
            start[v] = t + seen
            end.setdefault(v, t + seen)
    for s, t in zip(slots, times):
        for v, offset in s.reads:
            if v in start:
                end[v] = max(end[v], t + offset)
        if s.ends is not None and s.ends in start:
            # lanes off the predicate keep the target until the new value lands
            end[s.ends] = max(end[s.ends], t + FMA_SEEN - 1)
        elif s.ends is not None:
            end[s.ends] = max(end.get(s.ends, t), t + FMA_SEEN - 1)
    for s, t in zip(slots, times):
        for v, offset in s.reads:
            if v not in start:
                end[v] = max(end.get(v, t + offset), t + offset)
    out = {v: (start[v], max(end[v], start[v])) for v in start}
    for v_in, v_out in carried:
        if v_out in out and v_in in end:
            a, b = out[v_out]
            out[v_out] = (a, max(b, end[v_in] + ii))
    return out


def max_live(intervals, ii):
    live = [0] * ii
    for a, b in intervals.values():
        length = b - a + 1
        full, rest = divmod(length, ii)
        if full:
            for c in range(ii):
                live[c] += full
        for k in range(rest):
            live[(a + k) % ii] += 1
    return max(live)


def heights(n, graph):
    succ = [[] for _ in range(n)]
    for a, b, lat, dist in graph:
        if dist == 0:
            succ[a].append((b, lat))
    h = [0] * n
    for i in reversed(range(n)):
        for b, lat in succ[i]:
            h[i] = max(h[i], h[b] + lat)
    return h


def list_schedule(body, slots, graph, ii, order, release=None):
    """Cycle-driven modulo list scheduling; order gives the priority (lower first), release the first cycles"""
    n = len(slots)
    preds = [[] for _ in range(n)]
    succs = [[] for _ in range(n)]
    for a, b, lat, dist in graph:
        if dist == 0:
            preds[b].append((a, lat))
            succs[a].append((b, lat))
    table = {}
    times = [None] * n
    waiting = [len(p) for p in preds]
    earliest = list(release) if release else [0] * n
    ready = [i for i in range(n) if waiting[i] == 0]
    done = 0
    t = 0
    limit = ii * 8 + 4000
    while done < n:
        ready.sort(key=lambda i: order[i])
        issued = []
        for i in ready:
            if earliest[i] > t:
                continue
            need = [(r, (t + off) % ii) for r, off in slots[i].use]
            if len(set(need)) < len(need) or any(k in table for k in need):
                continue
            for k in need:
                table[k] = i
            times[i] = t
            issued.append(i)
        for i in issued:
            ready.remove(i)
            done += 1
            for b, lat in succs[i]:
                earliest[b] = max(earliest[b], t + lat)
                waiting[b] -= 1
                if waiting[b] == 0:
                    ready.append(b)
        t += 1
        if not ready and done < n:
            continue
        if ready and min(earliest[i] for i in ready) > t:
            t = min(earliest[i] for i in ready)
        if t > limit + (max(release) if release else 0):
            raise RuntimeError("%s: no schedule at II %d" % (body.name, ii))
    return times, table


def sink(slots, graph, ii, times, table):
    """Move loads, and ops that end at most one operand, as late as their readers allow"""
    n = len(slots)
    succs = [[] for _ in range(n)]
    preds = [[] for _ in range(n)]
    for a, b, lat, dist in graph:
        if dist == 0:
            succs[a].append((b, lat))
            preds[b].append((a, lat))
    last_reader = {}
    for s, t in zip(slots, times):
        for v, _ in s.reads:
            if v not in last_reader or times[last_reader[v]] <= t:
                last_reader[v] = s.index
    moved = 0
    for i in sorted(range(n), key=lambda k: -times[k]):
        s = slots[i]
        if not succs[i] or s.op.kind in ("store", "ctrl", "check", "mask", "xfer"):
            continue
        # an op that ends one operand and starts one value moves without cost
        ending = sum(1 for v, _ in s.reads if last_reader.get(v) == i)
        if ending > 1:
            continue
        latest = min(times[b] - lat for b, lat in succs[i])
        old = [(r, (times[i] + off) % ii) for r, off in s.use]
        for k in old:
            del table[k]
        placed = times[i]
        for t in range(latest, times[i], -1):
            need = [(r, (t + off) % ii) for r, off in s.use]
            if len(set(need)) == len(need) and not any(k in table for k in need):
                placed = t
                break
        for r, off in s.use:
            table[(r, (placed + off) % ii)] = i
        if placed != times[i]:
            moved += 1
            times[i] = placed
    return moved


def carried_ok(graph, times, ii):
    return all(times[b] + dist * ii >= times[a] + lat for a, b, lat, dist in graph if dist)


def resource_mii(slots):
    count = {}
    for s in slots:
        for r, _ in s.use:
            count[r] = count.get(r, 0) + 1
    return max(count.values()), count


def schedule(body, ii, lane_rcp=False, orders=None):
    """Best schedule at this II over a few priority orders, by the values live at once"""
    slots = expand(body, lane_rcp)
    graph = edges(body, slots)
    n = len(slots)
    h = heights(n, graph)
    if orders is None:
        orders = {
            "height": [(-h[i], i) for i in range(n)],
            "program": [(i,) for i in range(n)],
            "mixed": [(i - 2 * h[i], i) for i in range(n)],
        }
    best = None
    for name, order in orders.items():
        try:
            times, table = list_schedule(body, slots, graph, ii, order)
        except RuntimeError:
            continue
        for _ in range(4):
            if not sink(slots, graph, ii, times, table):
                break
        if not carried_ok(graph, times, ii):
            continue
        sched = Schedule(body, ii, times, slots)
        sched.order = name
        if best is None or (sched.max_live, sched.span) < (best.max_live, best.span):
            best = sched
    return best


def critical_path(body, lane_rcp=False):
    slots = expand(body, lane_rcp)
    graph = edges(body, slots)
    h = heights(len(slots), graph)
    return max(h[i] + completion(slots[i]) for i in range(len(slots)))


def search(body, registers, lane_rcp=False, step=None, stretch=1.6, spills=0):
    """Smallest II at which the body fits the registers, splitting up to spills values at each II"""
    slots = expand(body, lane_rcp)
    mii, _ = resource_mii(slots)
    step = step or max(1, mii // 50)
    best = None
    ii = mii
    while ii <= int(mii * stretch) + 1 or best is None and ii <= 4 * mii:
        sched = schedule(body, ii, lane_rcp)
        if sched is not None and sched.max_live > registers and spills:
            sched = spill(sched, registers, lane_rcp, spills)
        if sched is not None:
            if sched.max_live <= registers:
                sched.fits = True
                return sched
            if best is None or sched.max_live < best.max_live:
                best = sched
        ii += step
    if best is not None:
        best.fits = False
    return best


def peak(sched):
    live = {}
    for v, (a, b) in sched.intervals.items():
        for c in range(a, b + 1):
            live.setdefault(c % sched.ii, []).append(v)
    cycle = max(live, key=lambda c: len(live[c]))
    return cycle, live[cycle]


def split_value(body, sched, v, cycle):
    """A copy of the body in which the reads of v after its widest gap over cycle read a reload"""
    import copy
    events = []
    loaded_by = None
    for s, t in zip(sched.slots, sched.times):
        for w, seen in s.writes:
            if w == v:
                events.append(t + seen)
                loaded_by = s.op if s.op.kind == "load" else None
        for w, off in s.reads:
            if w == v:
                events.append(t + off)
    events.sort()
    gaps = [(events[k + 1] - events[k], events[k], events[k + 1]) for k in range(len(events) - 1)]
    gaps = [g for g in gaps if g[0] > 12 and any((c - cycle) % sched.ii == 0 for c in range(g[1], g[2]))]
    if not gaps:
        return None
    _, before, after = max(gaps)
    new = copy.deepcopy(body)
    reload_value = new.values
    new.values += 1
    later = [i for i, (s, t) in enumerate(zip(sched.slots, sched.times))
             if any(w == v and t + off >= after for w, off in s.reads)]
    first_late = min(later)
    store = None
    if loaded_by is None or any(o.kind == "store" and o.region == loaded_by.region and o.sel == loaded_by.sel
                                for o in body.ops):
        from relin_bodies import Op
        store = Op("store", srcs=[v], tag="spill")
        store.access, store.region = "lanes", 100 + v
        load = Op("load", dsts=[reload_value], tag="reload")
        load.access, load.region = "lanes", 100 + v
    else:
        from relin_bodies import Op
        load = Op("load", dsts=[reload_value], tag="reload")
        load.access, load.sel, load.region, load.ar = loaded_by.access, loaded_by.sel, loaded_by.region, loaded_by.ar
        load.lanes = loaded_by.lanes
    for i in later:
        op = new.ops[i]
        op.srcs = [reload_value if w == v else w for w in op.srcs]
        if op.target == v:
            op.target = reload_value
    producer = max(i for i, s in enumerate(sched.slots) if any(w == v for w, _ in s.writes))
    new.ops.insert(first_late, load)
    if store is not None:
        new.ops.insert(producer + 1, store)
    return new


def spill(sched, registers, lane_rcp, limit):
    """Split the value live longest over the busiest cycle until the body fits or limit splits are made"""
    body, current, best = sched.body, sched, sched
    for _ in range(limit):
        cycle, live = peak(current)
        candidates = sorted(live, key=lambda v: -(current.intervals[v][1] - current.intervals[v][0]))
        new = None
        for v in candidates[:8]:
            new = split_value(body, current, v, cycle)
            if new is not None:
                break
        if new is None:
            break
        trial = schedule(new, sched.ii, lane_rcp)
        if trial is None:
            break
        body, current = new, trial
        if trial.max_live < best.max_live:
            best = trial
        if best.max_live <= registers:
            break
    best.spilled = sum(1 for op in best.body.ops if op.tag in ("spill", "reload"))
    return best


def stitch(parts, registers, lane_rcp=False, spills=40, spacing=1.0):
    """One loop over several bodies: each keeps its own schedule, placed after the one before at its II.

    The joined body is list-scheduled again with every op released at its place, at an II of the sum of
    the parts' IIs, stretched by spacing, and a few cycles more when the joints do not fit.
    """
    from relin_bodies import concat
    placed, release, offset = [], [], 0
    for part in parts:
        sched = search(part, registers, lane_rcp, stretch=1.4, spills=spills)
        placed.append(sched)
        first = min(sched.times)
        release += [offset + t - first for t in sched.times]
        offset += int(sched.ii * spacing)
    whole = concat("joined", [p.body for p in placed])
    slots = expand(whole, lane_rcp)
    graph = edges(whole, slots)
    order = [(r, i) for i, r in enumerate(release)]
    for extra in range(0, offset // 4, max(1, offset // 200)):
        ii = offset + extra
        try:
            times, table = list_schedule(whole, slots, graph, ii, order, release)
        except RuntimeError:
            continue
        for _ in range(4):
            if not sink(slots, graph, ii, times, table):
                break
        if not carried_ok(graph, times, ii):
            continue
        sched = Schedule(whole, ii, times, slots)
        sched.parts = [(p.body.name, p.ii, p.max_live, p.fits) for p in placed]
        sched.fits = sched.max_live <= registers
        return sched
    return None
