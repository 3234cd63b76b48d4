#!/usr/bin/env python3
# Relinearization and recovery schedules
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import relin_bodies as rb  # noqa: E402
import relin_modulo as rm  # noqa: E402

LANE_COUNTS = (4, 8, 10)
REGISTERS = (16, 32, 48, 64)
NEEDED = {3: 201344, 8: 19808}
TRACKS, CLONES = 64, 16


def wide_of(lanes):
    return 8 if lanes >= 8 else 4


def current_bodies(dump, lanes):
    kernels = rb.read_dump("%s.%d" % (dump, lanes))
    bodies = {}
    for k in kernels:
        if getattr(k, "phase", None) in (3, 8):
            bodies.setdefault("%s %d" % (k.name, k.phase), k)
    return bodies


def new_bodies(wide):
    return {
        "relin_a first": rb.relin_a(wide, True),
        "relin_a": rb.relin_a(wide, False),
        "relin_b": rb.relin_b(wide),
        "relin_b lanes": rb.relin_b(wide, "lanes"),
        "relin_reduce": rb.relin_reduce(wide),
        "relin_a_product first": rb.relin_a_product(wide, True),
        "relin_a_product": rb.relin_a_product(wide, False),
        "relin_b_product": rb.relin_b_product(wide),
        "recovery_stored": rb.recovery_stored(wide),
        "recovery_track_stored": rb.recovery_track_stored(wide),
        "recovery_recompute": rb.recovery_recompute(wide),
        "recovery_factored": rb.recovery_recompute(wide, True),
        "recovery_track_kept": rb.recovery_track_kept(wide),
        "recovery_track_factored": rb.recovery_track_kept(wide, True),
    }


def job(args):
    key, body, registers, lane_rcp = args
    sched = rm.search(body, registers, lane_rcp, stretch=1.4, spills=40)
    single = rm.schedule(body, 100000, lane_rcp)
    return key, {
        "ii": sched.ii, "fits": sched.fits, "live": sched.max_live, "span": sched.span,
        "stages": sched.stages, "unroll": sched.unroll, "spilled": getattr(sched, "spilled", 0),
        "fmas": body.fmas(), "single_live": single.max_live, "single_span": single.span,
        "mii": rm.resource_mii(rm.expand(body, lane_rcp))[0],
    }


def body_table(body, lane_rcp=False):
    c = body.counts()
    return {
        "elements": body.wide, "fmas": body.fmas(), "needed": body.needed_fmas(),
        "loads": {k[5:]: v for k, v in c.items() if k.startswith("load ")},
        "stores": {k[6:]: v for k, v in c.items() if k.startswith("store ")},
        "memory": c["memory operations"], "reciprocals": c["reciprocals"],
        "critical": rm.critical_path(body, lane_rcp),
    }


def chain(parts, result):
    """Cycles of a sequence of (count, body key) run as one pipeline, and with every loop drained"""
    flowing = sum(n * result[k]["ii"] for n, k in parts)
    drained = sum((n - 1) * result[k]["ii"] + result[k]["span"] for n, k in parts if n)
    tail = max(result[k]["span"] - result[k]["ii"] for _, k in parts)
    return flowing, tail, drained


def joined_parts(dump, variant, lanes):
    w = wide_of(lanes)
    if variant == "3 observation a lane":
        return rb.relin_track(w, product=False)
    if variant == "3 observation a lane, U = Jc^T W":
        return rb.relin_track(w, product=True)
    setup = current_bodies(dump, lanes)["wide_setup 8"]
    if variant == "8 L_f kept, D^T once a track":
        return [setup] + [rb.recovery_recompute(w, True) for _ in range(16)] + [rb.recovery_track_kept(w, True)]
    return [rb.recovery_stored(w) for _ in range(16)] + [rb.recovery_track_stored(w)]


JOINED = ("3 observation a lane", "3 observation a lane, U = Jc^T W")


def joined_job(args):
    """Smallest II of the joined body whose values fit the registers, over the register counts of its parts"""
    dump, variant, lanes, registers, lane_rcp = args
    best = None
    # stretch the spacing of the parts only when none fits as they stand
    for spacing in (1.0, 1.1, 1.2, 1.3):
        for part_registers in range(16, registers + 1, 4):
            sched = rm.stitch(joined_parts(dump, variant, lanes), part_registers, lane_rcp, spills=0,
                              spacing=spacing)
            if sched is None or sched.max_live > registers:
                continue
            if best is None or sched.ii < best[0]:
                best = (sched.ii, sched.max_live, sched.span, part_registers)
        if best is not None:
            break
    return (lanes, variant, registers, lane_rcp), best


def phases(result, lanes, registers, lane_rcp):
    """Phase 3 and 8 cycles of the arrangements, from the intervals of their bodies"""
    w = wide_of(lanes)
    groups = TRACKS // w
    words = CLONES // w

    def k(name):
        return (lanes, name, registers, lane_rcp)

    out = {}
    # Present bodies, a track a lane then a clone a lane, every loop pipelined
    group = [(1, k("wide_setup 3")), (16, k("wide_observation 3")), (1, k("wide_factor_words 3")),
             (words * w, k("wide_clone_rows 3"))]
    flowing, tail, drained = chain(group, result)
    out["3 present"] = (groups * flowing + tail, groups * drained)

    # An observation a lane: setup a track a lane, then per track A words, the reduction and B words
    first = words if w == 8 else words // 2
    track = [(first, k("relin_a first")), (words - first, k("relin_a")), (1, k("relin_reduce")),
             (words, k("relin_b"))]
    flowing, tail, drained = chain(track, result)
    setup = [(groups, k("wide_setup 3"))]
    s_flow, s_tail, s_drain = chain(setup, result)
    out["3 observation a lane"] = (TRACKS * flowing + tail + s_flow + s_tail,
                                   TRACKS * drained + s_drain)
    track[3] = (words, k("relin_b lanes"))
    flowing, tail, drained = chain(track, result)
    out["3 observation a lane, U by LANES"] = (TRACKS * flowing + tail + s_flow + s_tail,
                                               TRACKS * drained + s_drain)
    track = [(first, k("relin_a_product first")), (words - first, k("relin_a_product")), (1, k("relin_reduce")),
             (words, k("relin_b_product"))]
    flowing, tail, drained = chain(track, result)
    out["3 observation a lane, U = Jc^T W"] = (TRACKS * flowing + tail + s_flow + s_tail,
                                              TRACKS * drained + s_drain)

    # Recovery: present bodies a track a lane, and from U kept since phase 3
    clone = [(CLONES, k("recovery 8"))]
    c_flow, c_tail, c_drain = chain(clone, result)
    # the sums of a group are complete only when its observation loop has drained, so it drains once a group
    group = [(1, k("wide_setup 8")), (16, k("wide_observation 8")), (1, k("wide_feature_update 8"))]
    flowing, tail, drained = chain(group, result)
    out["8 present"] = (groups * (flowing + tail) + c_flow + c_tail, groups * drained + c_drain)
    for name, obs, per_track in (("8 L_f kept", "recovery_recompute", "recovery_track_kept"),
                                 ("8 L_f kept, D^T once a track", "recovery_factored", "recovery_track_factored")):
        group = [(1, k("wide_setup 8")), (16, k(obs)), (1, k(per_track))]
        flowing, tail, drained = chain(group, result)
        out[name] = (groups * (flowing + tail) + c_flow + c_tail, groups * drained + c_drain)
    group = [(16, k("recovery_stored")), (1, k("recovery_track_stored"))]
    flowing, tail, drained = chain(group, result)
    out["8 U kept"] = (groups * (flowing + tail) + c_flow + c_tail, groups * drained + c_drain)
    return out


def joined_cycles(result, variant, lanes, registers, lane_rcp, ii, span):
    """Phase cycles with the joined body: a loop over the tracks or groups, and the loops beside it"""
    groups = TRACKS // wide_of(lanes)

    def k(name):
        return (lanes, name, registers, lane_rcp)

    if variant.startswith("3"):
        setup, tail, _ = chain([(groups, k("wide_setup 3"))], result)
        return TRACKS * ii + span - ii + setup + tail
    clones, tail, _ = chain([(CLONES, k("recovery 8"))], result)
    return groups * ii + span - ii + clones + tail


def main():
    dump, folder = sys.argv[1], sys.argv[2]
    jobs, bodies = [], {}
    for lanes in LANE_COUNTS:
        w = wide_of(lanes)
        mine = current_bodies(dump, lanes)
        mine.update(new_bodies(w))
        bodies[lanes] = mine
        for name, body in mine.items():
            for registers in REGISTERS:
                for lane_rcp in (False, True):
                    jobs.append(((lanes, name, registers, lane_rcp), body, registers, lane_rcp))
    print("relin: %d schedules on %d processes" % (len(jobs), min(14, os.cpu_count() or 1)), flush=True)
    result = {}
    with multiprocessing.Pool(min(14, os.cpu_count() or 1)) as pool:
        for n, (key, value) in enumerate(pool.imap_unordered(job, jobs), 1):
            result[key] = value
            if n % 20 == 0:
                print("relin: %d of %d schedules" % (n, len(jobs)), flush=True)

    lines = []
    lines.append("bodies, %s lanes: name, elements, FMAs, needed, memory ops, loads, stores, reciprocals, "
                 "critical path (shared unit, lane unit)" % ", ".join(map(str, LANE_COUNTS)))
    for lanes in LANE_COUNTS:
        for name, body in bodies[lanes].items():
            t = body_table(body)
            lines.append("body %d %-24s %2d %4d %4d %3d %-40s %-28s %d %4d %4d" % (
                lanes, name, t["elements"], t["fmas"], t["needed"], t["memory"],
                ",".join("%s:%d" % kv for kv in sorted(t["loads"].items())),
                ",".join("%s:%d" % kv for kv in sorted(t["stores"].items())),
                t["reciprocals"], t["critical"], rm.critical_path(body, True)))
    lines.append("")
    lines.append("intervals: lanes, body, rf, unit, II, bound, fits, live, spill ops, span, stages, unroll, "
                 "live without overlap")
    for key in sorted(result):
        lanes, name, registers, lane_rcp = key
        r = result[key]
        lines.append("ii %2d %-24s %2d %-6s %4d %4d %-5s %3d %3d %4d %d %d %3d" % (
            lanes, name, registers, "lane" if lane_rcp else "shared", r["ii"], r["mii"], r["fits"], r["live"],
            r["spilled"], r["span"], r["stages"], r["unroll"], r["single_live"]))
    lines.append("")
    lines.append("phases: lanes, rf, unit, arrangement, cycles pipelined, cycles with drained loops, occupancy")
    for lanes in LANE_COUNTS:
        for registers in REGISTERS:
            for lane_rcp in (False, True):
                for name, (flowing, drained) in phases(result, lanes, registers, lane_rcp).items():
                    need = NEEDED[int(name[0])]
                    lines.append("phase %2d %2d %-6s %-36s %7d %7d %5.1f%%" % (
                        lanes, registers, "lane" if lane_rcp else "shared", name, flowing, drained,
                        100.0 * need / (lanes * flowing)))
    jobs = [(dump, v, lanes, r, lane_rcp) for lanes in (4, 8) for v in JOINED for r in REGISTERS[1:]
            for lane_rcp in (False, True)]
    print("relin: %d joined schedules" % len(jobs), flush=True)
    joined = {}
    with multiprocessing.Pool(min(14, os.cpu_count() or 1)) as pool:
        for n, (key, value) in enumerate(pool.imap_unordered(joined_job, jobs), 1):
            joined[key] = value
            if n % 8 == 0:
                print("relin: %d of %d joined schedules" % (n, len(jobs)), flush=True)
    lines.append("")
    lines.append("joined: lanes, rf, unit, arrangement, II of the track or group, live, span, rf of the parts, "
                 "cycles, occupancy")
    for key in sorted(joined):
        lanes, variant, registers, lane_rcp = key
        best = joined[key]
        if best is None:
            lines.append("joined %2d %2d %-6s %-36s none" % (lanes, registers, "lane" if lane_rcp else "shared",
                                                             variant))
            continue
        ii, live, span, part_registers = best
        for count in ((lanes,) if lanes == 4 else (8, 10)):
            cycles = joined_cycles(result, variant, count, registers, lane_rcp, ii, span)
            lines.append("joined %2d %2d %-6s %-36s %4d %3d %5d %2d %7d %5.1f%%" % (
                count, registers, "lane" if lane_rcp else "shared", variant, ii, live, span, part_registers,
                cycles, 100.0 * NEEDED[int(variant[0])] / (count * cycles)))
    path = os.path.join(folder, "relin_schedule.txt")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("relin: wrote %s" % path)


if __name__ == "__main__":
    main()
