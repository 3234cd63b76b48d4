# Relinearization kernel bodies
import collections

# Operand codes of the dump
CONSTANTS = ("bc", "imm", "zero", "one", "-")

# Access kinds of the generator: ONE lane 0, ALL one word to every lane, LANES word ar + offset + l,
# EACH and TABLE one LOAD_ONE or STORE_ONE a lane
ACCESS_NAMES = ("one", "all", "lanes", "each", "table")

SEL_NAMES = ("hessian", "track", "bearing", "pose", "gradient")

XFER_RCP, XFER_RSQRT = 3, 4
CTRL_PIVOT, CTRL_FEATURE_PIVOT = 6, 7


class Op:
    __slots__ = ("kind", "srcs", "dsts", "access", "sel", "region", "lanes", "target", "pred", "limit",
                 "neg", "imm", "tag", "xfer", "ctrl", "ar", "offset")

    def __init__(self, kind, srcs=(), dsts=(), tag=""):
        self.kind = kind
        self.srcs = list(srcs)
        self.dsts = list(dsts)
        self.access = "all"
        self.sel = 0
        self.region = 0
        self.lanes = 1       # memory operations or reciprocals this op stands for
        self.target = None   # value whose register the result takes
        self.pred = False
        self.limit = 0
        self.neg = (0, 0)
        self.imm = 0
        self.tag = tag
        self.xfer = 0
        self.ctrl = 0
        self.ar = 0         # address register of a memory op, or the one a control op writes
        self.offset = 0


class Body:
    """The lane program of one loop iteration, run by every lane on its own element.

    Ops are in program order and values are numbered from 0. An operand None is a constant.
    """

    def __init__(self, name, wide=1):
        self.name = name
        self.wide = wide
        self.ops = []
        self.values = 0
        self.raw = set()
        self.carried = []   # (value read, value written for the next iteration) kept in a register

    def new_values(self, count):
        first = self.values
        self.values += count
        return list(range(first, first + count))

    # Recording
    def load(self, access, size, tag="", sel=0, region=0, ar=0):
        op = Op("load", dsts=self.new_values(size), tag=tag)
        op.access, op.sel, op.region, op.ar = access, sel, region, ar
        op.lanes = self.wide if access in ("each", "table") else 1
        self.ops.append(op)
        return op.dsts

    def store(self, access, vals, tag="", sel=0, region=0, ar=0):
        op = Op("store", srcs=[v for v in vals if v is not None], tag=tag)
        op.access, op.sel, op.region, op.ar = access, sel, region, ar
        op.lanes = self.wide if access in ("each", "table") else 1
        self.ops.append(op)

    def fma(self, a, b, c, tag="", pred=True, target=None, neg=(0, 0)):
        srcs = [v for v in (a, b, c) if v is not None]
        if target is not None and target not in srcs:
            srcs.append(target)
        op = Op("fma", srcs=srcs, dsts=self.new_values(1), tag=tag)
        op.pred, op.target, op.neg = pred, target, neg
        self.ops.append(op)
        return op.dsts[0]

    def mul(self, a, b, tag="", pred=True):
        return self.fma(a, b, None, tag, pred)

    def acc(self, total, a, b, tag="", pred=True):
        return self.fma(a, b, total, tag, pred, target=total)

    def recip(self, x, tag="rcp", rsqrt=False, lanes=None):
        op = Op("recip", srcs=[x], dsts=self.new_values(1), tag=tag)
        op.lanes = self.wide if lanes is None else lanes
        op.xfer = XFER_RSQRT if rsqrt else XFER_RCP
        self.ops.append(op)
        return op.dsts[0]

    def check(self, x, lanes=1, tag="check"):
        op = Op("check", srcs=[x], tag=tag)
        op.lanes = lanes
        self.ops.append(op)

    def mask(self, x, tag="mask"):
        self.ops.append(Op("mask", srcs=[x], tag=tag))

    def carry_in(self, count):
        return self.new_values(count)

    def carry(self, v_in, v_out):
        self.carried.append((v_in, v_out))

    def control(self, tag="ctrl", ar=0):
        op = Op("ctrl", tag=tag)
        op.ar = ar
        self.ops.append(op)

    # Counts
    def counts(self):
        c = collections.Counter()
        for op in self.ops:
            if op.kind == "fma":
                c["fma " + fma_class(op)] += 1
            elif op.kind in ("load", "store"):
                c["%s %s" % (op.kind, op.access)] += 1
                c["memory operations"] += op.lanes
            elif op.kind == "recip":
                c["reciprocals"] += 1
            else:
                c[op.kind] += 1
        return c

    def fmas(self):
        return sum(1 for op in self.ops if op.kind == "fma")

    def needed_fmas(self):
        return sum(1 for op in self.ops if op.kind == "fma" and fma_class(op) == "arithmetic")


def fma_class(op):
    """arithmetic, copy (x * 1 + 0 of a register or bc) or constant"""
    if op.tag in ("copy", "constant", "flag"):
        return op.tag
    return "arithmetic"


# Dump reader

def read_dump(path):
    """Kernels of one lane count, each with its phase (the next NAN_CHECK)"""
    kernels, pending = [], []
    body = None
    with open(path) as f:
        for line in f:
            w = line.split()
            if not w:
                continue
            if w[0] == "kernel":
                fields = dict(zip(w[2::2], w[3::2]))
                body = Body(w[1], int(fields["wide"]) or 1)
                body.runs = int(fields["runs"])
                body.lanes = int(fields["lanes"])
                body.dump = []
            elif w[0] == "end":
                kernels.append(body)
                pending.append(body)
                body = None
            elif w[0] == "check":
                for k in pending:
                    k.phase = int(w[1])
                pending = []
            elif body is not None:
                body.dump.append(w)
    for k in kernels:
        convert(k)
    return kernels


def operand(word):
    return None if word in CONSTANTS else int(word)


def convert(body):
    """Turn the dumped operations into ops: spreads of the reciprocal unit become one recip op"""
    rows = body.dump
    alias = {}
    values = 0

    def value(word):
        v = operand(word)
        return alias.get(v, v) if v is not None else None

    i = 0
    while i < len(rows):
        w = rows[i]
        kind = w[0]
        if kind == "raw":
            body.raw.add(int(w[1]))
        elif kind == "fma":
            dst = int(w[1])
            srcs = [value(x) for x in w[2:5]]
            op = Op("fma", dsts=[dst])
            op.srcs = [s for s in srcs if s is not None]
            op.target = value(w[w.index("target") + 1]) if int(w[w.index("target") + 1]) >= 0 else None
            if op.target is not None and op.target not in op.srcs:
                op.srcs.append(op.target)
            op.pred = w[w.index("pred") + 1] == "1"
            op.limit = int(w[w.index("limit") + 1])
            op.neg = (int(w[6]), int(w[7]))
            a, b, c = w[2:5]
            if a == "imm" and b == "one" and c == "zero" or a == "zero" and b == "one" and c == "zero":
                op.tag = "flag" if op.limit else "constant"
            elif b == "one" and c == "zero" and not op.neg[0]:
                op.tag = "copy"
            body.ops.append(op)
            values = max(values, dst + 1)
        elif kind in ("load", "store"):
            f = dict(zip(w[2::2], w[3::2]))
            size = int(f["size"])
            vals = w[w.index("vals") + 1:]
            op = Op(kind)
            op.access = ACCESS_NAMES[int(f["access"])]
            op.sel, op.region = int(f["sel"]), int(f["region"])
            op.ar, op.offset = int(f["ar"]), int(f["offset"])
            op.lanes = body.wide if op.access in ("each", "table") else 1
            if kind == "load":
                op.dsts = [int(x) for x in vals]
                values = max(values, max(op.dsts) + 1)
            else:
                op.srcs = [value(x) for x in vals if operand(x) is not None]
            body.ops.append(op)
        elif kind == "bc_lane":
            # bc_lane, then a check, the unit and the copy of the result, or only checks
            x = value(w[1])
            j = i + 1
            checks = 0
            while j < len(rows) and rows[j][0] == "ctrl" and int(rows[j][1]) in (CTRL_PIVOT, CTRL_FEATURE_PIVOT):
                checks += 1
                j += 1
            if j < len(rows) and rows[j][0] == "xfer" and int(rows[j][1]) in (XFER_RCP, XFER_RSQRT):
                unit = int(rows[j][1])
                copy = rows[j + 1]
                if copy[0] != "fma" or copy[2] != "bc":
                    raise ValueError("%s: reciprocal without its copy" % body.name)
                dst = int(copy[1])
                last = body.ops[-1] if body.ops else None
                if (int(copy[copy.index("limit") + 1]) and last is not None and last.kind == "recip"
                        and last.srcs == [x] and last.xfer == unit):
                    # next lane of a spread
                    last.lanes += 1
                    alias[dst] = last.dsts[0]
                else:
                    op = Op("recip", srcs=[x], dsts=[dst])
                    op.xfer = unit
                    op.pred = copy[copy.index("pred") + 1] == "1"
                    body.ops.append(op)
                if checks:
                    c = Op("check", srcs=[x])
                    body.ops.append(c)
                values = max(values, dst + 1)
                i = j + 2
                continue
            last = body.ops[-1] if body.ops else None
            if last is not None and last.kind == "check" and last.srcs == [x]:
                last.lanes += 1
            else:
                body.ops.append(Op("check", srcs=[x]))
            i = j
            continue
        elif kind == "xfer":
            body.ops.append(Op("xfer"))
        elif kind == "ctrl":
            op = Op("ctrl")
            op.ctrl = int(w[1])
            op.ar = int(w[3])
            body.ops.append(op)
        elif kind == "mask":
            body.ops.append(Op("mask", srcs=[value(w[1])]))
        i += 1
    body.values = values


def relin_kernels(kernels, phase):
    """Kernels of one phase, merged by name, with their runs an iteration"""
    merged = collections.OrderedDict()
    for k in kernels:
        if getattr(k, "phase", None) != phase:
            continue
        key = k.name
        if key in merged:
            merged[key].append(k)
        else:
            merged[key] = [k]
    return merged


# Bodies of engine 2

REGION = {"clone": 8, "point": 16, "bearing": 7, "block": 9, "partial": 20, "hcf": 21, "urow": 22,
          "factor": 17, "track": 5, "step": 14, "ustore": 23, "sum": 15}
AR_CLONE, AR_POINT, AR_OBS, AR_PARTIAL, AR_HCF, AR_UROWS = 11, 15, 10, 4, 5, 14


def observation(b, pred=True, track_lanes=False, with_jf=True):
    """Camera point, bearing residual and Jacobians of one observation a lane, as wide_clone_rows has them.

    Lanes take clones of one track, or with track_lanes tracks seen by one clone.
    """
    clone_access, point_access = ("all", "lanes") if track_lanes else ("lanes", "all")
    words = [b.load(clone_access, 4, "clone", region=REGION["clone"], ar=AR_CLONE) for _ in range(3)]
    point = [b.load(point_access, 4, "point", region=REGION["point"], ar=AR_POINT) for _ in range(3)]
    R = [words[i][j] for i in range(3) for j in range(3)]
    f = point[0][:3]
    D = [point[(3 + i) // 4][(3 + i) % 4] for i in range(9)]
    d = [b.fma(words[i][3], None, f[i], "d", pred, neg=(1, 0)) for i in range(3)]
    c = []
    for j in range(3):
        t = b.mul(R[j], d[0], "c", pred)
        t = b.fma(R[3 + j], d[1], t, "c", pred)
        c.append(b.fma(R[6 + j], d[2], t, "c", pred))
    iz = b.recip(c[2])
    hx = b.mul(c[0], iz, "h", pred)
    hy = b.mul(c[1], iz, "h", pred)
    z = b.load("each", 2, "bearing", sel=2, region=REGION["bearing"], ar=AR_OBS)
    res = [b.fma(hx, None, z[0], "r", pred, neg=(1, 0)), b.fma(hy, None, z[1], "r", pred, neg=(1, 0))]
    a = b.mul(hx, hy, "rotation", pred)
    bb = b.fma(hx, hx, None, "rotation", pred)
    cc = b.fma(hy, hy, None, "rotation", pred)
    jw = [[None] * 3 for _ in range(2)]
    for j in range(3):
        jw[0][j] = b.mul(b.fma(hx, R[3 * j + 2], R[3 * j], "position", pred, neg=(1, 0)), iz, "position", pred)
        jw[1][j] = b.mul(b.fma(hy, R[3 * j + 2], R[3 * j + 1], "position", pred, neg=(1, 0)), iz, "position", pred)
    jf = [[None] * 3 for _ in range(2)]
    for i in range(2 if with_jf else 0):
        for j in range(3):
            t = b.mul(jw[i][0], D[j], "jf", pred)
            t = b.fma(jw[i][1], D[3 + j], t, "jf", pred)
            jf[i][j] = b.fma(jw[i][2], D[6 + j], t, "jf", pred)
    jc = [[a, bb, hy] + jw[0], [cc, a, hx] + jw[1]]
    b.last_jw = jw
    b.last_point = point
    return jc, jf, res


def feature_sums(b, jf, res, first, pred=True):
    """H_ff, g_f and the activity flag of one observation into the lane's partial sums"""
    if first:
        sums = [None] * 10
    else:
        words = [b.load("lanes", 4, "partial", region=REGION["partial"], ar=AR_PARTIAL) for _ in range(3)]
        sums = [words[k // 4][k % 4] for k in range(10)]
    n = 0
    for j in range(3):
        for i in range(j, 3):
            for r in range(2):
                sums[n] = b.fma(jf[r][i], jf[r][j], sums[n], "H_ff", pred, target=sums[n])
            n += 1
    for i in range(3):
        for r in range(2):
            sums[6 + i] = b.fma(jf[r][i], res[r], sums[6 + i], "g_f", pred, target=sums[6 + i])
    sums[9] = b.fma(None, None, None, "flag", pred, target=sums[9])
    b.ops[-1].tag = "flag"
    for k in range(3):
        b.store("lanes", sums[4 * k:4 * k + 4], "partial", region=REGION["partial"], ar=AR_PARTIAL)


def pose_block(b, jc, res, pred=True):
    """Pose block and pose gradient of the lane's clone, summed in track order"""
    products = [(i, j) for j in range(6) for i in range(j, 6)] + [(j, -1) for j in range(6)]
    for m in range(7):
        block = b.load("lanes", 4, "block", region=REGION["block"], ar=AR_CLONE)
        out = list(block)
        for k in range(4):
            index = 4 * m + k
            if index >= 27:
                continue
            i, j = products[index]
            for r in range(2):
                other = jc[r][j] if j >= 0 else res[r]
                out[k] = b.fma(jc[r][i], other, out[k], "pose", pred, target=out[k])
        b.store("lanes", out, "block", region=REGION["block"], ar=AR_CLONE)


def feature_rows(b, jc, jf, pred=True):
    """H_cf of the observation, 6 rows of 3"""
    h = []
    for i in range(6):
        row = []
        for j in range(3):
            t = b.mul(jc[0][i], jf[0][j], "H_cf", pred)
            row.append(b.fma(jc[1][i], jf[1][j], t, "H_cf", pred))
        h.append(row)
    return h


def relin_a(wide, first):
    """Phase 3, an observation a lane: everything of the observation that needs no L_f; H_cf is kept"""
    b = Body("relin_a", wide)
    jc, jf, res = observation(b)
    feature_sums(b, jf, res, first)
    pose_block(b, jc, res)
    h = [v for row in feature_rows(b, jc, jf) for v in row]
    for k in range(0, 18, 4):
        b.store("lanes", h[k:k + 4], "hcf", region=REGION["hcf"], ar=AR_HCF)
    b.control("clone", ar=AR_CLONE)
    b.control("observation", ar=AR_OBS)
    b.control("hcf", ar=AR_HCF)
    return b


def relin_b(wide, u_access="table"):
    """Phase 3, an observation a lane: the rows of U = H_cf L_f^-T from the kept H_cf"""
    b = Body("relin_b", wide)
    words = [b.load("lanes", 4, "hcf", region=REGION["hcf"], ar=AR_HCF) for _ in range(5)]
    h = [words[k // 4][k % 4] for k in range(18)]
    factor = [b.load("all", 4, "factor", region=REGION["factor"]) for _ in range(2)]
    s = factor[0][:3]
    l0, l1, l2 = factor[0][3], factor[1][0], factor[1][1]
    zero = b.fma(None, None, None, "constant", False)
    b.ops[-1].tag = "constant"
    for i in range(6):
        h0, h1, h2 = h[3 * i:3 * i + 3]
        u0 = b.mul(h0, s[0], "U", False)
        u1 = b.mul(b.fma(l0, u0, h1, "U", False, neg=(1, 0)), s[1], "U", False)
        t = b.fma(l1, u0, h2, "U", False, neg=(1, 0))
        u2 = b.mul(b.fma(l2, u1, t, "U", False, neg=(1, 0)), s[2], "U", False)
        b.store(u_access, [u0, u1, u2, zero], "urow", region=REGION["urow"], ar=AR_UROWS)
    b.control("hcf", ar=AR_HCF)
    b.control("rows", ar=AR_UROWS)
    return b


def relin_reduce(wide, classes=8):
    """Phase 3, once a track in every lane: the partial sums in class order, L_f and v"""
    b = Body("relin_reduce", wide)
    parts = []
    for p in range(classes):
        words = [b.load("all", 4, "partial", region=REGION["partial"], ar=AR_PARTIAL) for _ in range(3)]
        parts.append([words[k // 4][k % 4] for k in range(10)])
    total = list(parts[0])
    inactive = b.fma(parts[0][9], None, None, "L_f", False, neg=(1, 0))
    for p in range(1, classes):
        for k in range(9):
            total[k] = b.fma(parts[p][k], None, total[k], "reduce", False)
        # 1 - flag of every class so far, a product of zeros and ones
        inactive = b.fma(inactive, parts[p][9], inactive, "reduce", False, neg=(1, 0))
    h, g = total[:6], total[6:9]
    d0 = b.fma(h[0], None, inactive, "L_f", False)
    b.check(d0)
    s0 = b.recip(d0, "rsqrt", True, lanes=1)
    l0 = b.mul(h[1], s0, "L_f", False)
    l1 = b.mul(h[2], s0, "L_f", False)
    d1 = b.fma(l0, l0, b.fma(h[3], None, inactive, "L_f", False), "L_f", False, neg=(1, 0))
    b.check(d1)
    s1 = b.recip(d1, "rsqrt", True, lanes=1)
    l2 = b.mul(b.fma(l1, l0, h[4], "L_f", False, neg=(1, 0)), s1, "L_f", False)
    t = b.fma(l1, l1, b.fma(h[5], None, inactive, "L_f", False), "L_f", False, neg=(1, 0))
    d2 = b.fma(l2, l2, t, "L_f", False, neg=(1, 0))
    b.check(d2)
    s2 = b.recip(d2, "rsqrt", True, lanes=1)
    v0 = b.mul(g[0], s0, "v", False)
    v1 = b.mul(b.fma(l0, v0, g[1], "v", False, neg=(1, 0)), s1, "v", False)
    t = b.fma(l1, v0, g[2], "v", False, neg=(1, 0))
    v2 = b.mul(b.fma(l2, v1, t, "v", False, neg=(1, 0)), s2, "v", False)
    zero = b.fma(None, None, None, "constant", False)
    b.ops[-1].tag = "constant"
    for vals in ([s0, s1, s2, l0], [l1, l2, zero, zero], [v0, v1, v2, zero]):
        b.store("one", vals, "factor", region=REGION["factor"])
    b.control("track", ar=AR_PARTIAL)
    return b


def recovery_stored(wide):
    """Phase 8, a track a lane, from rows of U kept since phase 3: y = v - U^T dx over the clones.

    Each component keeps three partial sums in registers (rows i and i + 3 of the clone), so that the
    chain through one iteration is two FMAs; the track adds them at the end.
    """
    b = Body("recovery_stored", wide)
    words = [b.load("lanes", 4, "ustore", region=REGION["ustore"], ar=AR_HCF) for _ in range(5)]
    u = [words[k // 4][k % 4] for k in range(18)]
    steps = [b.load("all", 4, "step", region=REGION["step"], ar=AR_OBS) for _ in range(2)]
    dx = [steps[k // 4][k % 4] for k in range(6)]
    start = b.carry_in(9)
    acc = list(start)
    for i in range(6):
        for j in range(3):
            k = 3 * (i % 3) + j
            acc[k] = b.fma(u[3 * i + j], dx[i], acc[k], "U^T dx", True, target=acc[k], neg=(1, 0))
    for v_in, v_out in zip(start, acc):
        b.carry(v_in, v_out)
    b.control("rows", ar=AR_HCF)
    b.control("clone", ar=AR_OBS)
    return b


def recovery_track_stored(wide):
    """Phase 8 per track with L_f kept: x = L_f^-T y and the feature update"""
    b = Body("recovery_track_stored", wide)
    factor = [b.load("lanes", 4, "factor", region=REGION["factor"]) for _ in range(3)]
    sums = [b.load("lanes", 4, "sum", region=REGION["sum"]) for _ in range(3)]
    feature = b.load("each", 4, "track", sel=1, region=REGION["track"], ar=7)
    part = [sums[k // 4][k % 4] for k in range(9)]
    y = [factor[2][j] for j in range(3)]
    for p in range(3):
        y = [b.fma(part[3 * p + j], None, y[j], "partial", False) for j in range(3)]
    s = factor[0][:3]
    l0, l1, l2 = factor[0][3], factor[1][0], factor[1][1]
    x2 = b.mul(y[2], s[2], "solve", False)
    x1 = b.mul(b.fma(l2, x2, y[1], "solve", False, neg=(1, 0)), s[1], "solve", False)
    t = b.fma(l0, x1, y[0], "solve", False, neg=(1, 0))
    x0 = b.mul(b.fma(l1, x2, t, "solve", False, neg=(1, 0)), s[0], "solve", False)
    out = [b.fma(x, None, feature[i], "update", True, target=feature[i]) for i, x in enumerate((x0, x1, x2))]
    b.store("each", out + [feature[3]], "track", sel=1, region=REGION["track"], ar=7)
    b.control("track", ar=7)
    return b


def relin_a_product(wide, first):
    """Phase 3 without H_cf: Jc and Jf are kept for U = Jc^T (Jf L_f^-T)"""
    b = Body("relin_a_product", wide)
    jc, jf, res = observation(b)
    feature_sums(b, jf, res, first)
    pose_block(b, jc, res)
    jw = b.last_jw
    keep = [jc[0][0], jc[0][1], jc[1][0], jc[0][2], jc[1][2]] + jw[0] + jw[1] + jf[0] + jf[1]
    for k in range(0, 17, 4):
        b.store("lanes", keep[k:k + 4], "hcf", region=REGION["hcf"], ar=AR_HCF)
    b.control("clone", ar=AR_CLONE)
    b.control("observation", ar=AR_OBS)
    b.control("hcf", ar=AR_HCF)
    return b


def relin_b_product(wide, u_access="lanes"):
    """Rows of U as Jc^T W, W = Jf L_f^-T, from the kept Jc and Jf"""
    b = Body("relin_b_product", wide)
    words = [b.load("lanes", 4, "hcf", region=REGION["hcf"], ar=AR_HCF) for _ in range(5)]
    kept = [words[k // 4][k % 4] for k in range(17)]
    a, bb, cc, hy, hx = kept[:5]
    jw = [kept[5:8], kept[8:11]]
    jf = [kept[11:14], kept[14:17]]
    jc = [[a, bb, hy] + jw[0], [cc, a, hx] + jw[1]]
    factor = [b.load("all", 4, "factor", region=REGION["factor"]) for _ in range(2)]
    s = factor[0][:3]
    l0, l1, l2 = factor[0][3], factor[1][0], factor[1][1]
    w = []
    for r in range(2):
        w0 = b.mul(jf[r][0], s[0], "W", False)
        w1 = b.mul(b.fma(l0, w0, jf[r][1], "W", False, neg=(1, 0)), s[1], "W", False)
        t = b.fma(l1, w0, jf[r][2], "W", False, neg=(1, 0))
        w.append([w0, w1, b.mul(b.fma(l2, w1, t, "W", False, neg=(1, 0)), s[2], "W", False)])
    zero = b.fma(None, None, None, "constant", False)
    b.ops[-1].tag = "constant"
    for i in range(6):
        row = [b.fma(jc[1][i], w[1][j], b.mul(jc[0][i], w[0][j], "U", False), "U", False) for j in range(3)]
        b.store(u_access, row + [zero], "urow", region=REGION["urow"], ar=AR_UROWS)
    b.control("hcf", ar=AR_HCF)
    b.control("rows", ar=AR_UROWS)
    return b


def recovery_recompute(wide, factored=False):
    """Phase 8, a track a lane, with L_f and v kept from phase 3: g_f - H_cf^T dx from the observation again.

    With factored the sum runs over Jw^T (Jc dx), and D^T is applied once a track.
    """
    b = Body("recovery_factored" if factored else "recovery_recompute", wide)
    jc, jf, res = observation(b, track_lanes=True, with_jf=not factored)
    steps = [b.load("all", 4, "step", region=REGION["step"], ar=AR_OBS) for _ in range(2)]
    dx = [steps[k // 4][k % 4] for k in range(6)]
    signs = [[0, 1, 0, 1, 1, 1], [0, 1, 1, 1, 1, 1]]
    y = []
    for r in range(2):
        t = res[r] if not factored else None
        for j in range(6):
            t = b.fma(jc[r][j], dx[j], t, "Jc dx", True, neg=(signs[r][j] ^ (0 if factored else 1), 0))
        y.append(t)
    start = b.carry_in(3)
    acc = list(start)
    source = b.last_jw if factored else jf
    for j in range(3):
        for r in range(2):
            acc[j] = b.fma(source[r][j], y[r], acc[j], "g_f", True, target=acc[j])
    for v_in, v_out in zip(start, acc):
        b.carry(v_in, v_out)
    b.control("clone", ar=AR_CLONE)
    b.control("observation", ar=AR_OBS)
    return b


def recovery_track_kept(wide, factored=False):
    """Phase 8 per track with L_f and v kept: the two solves and the feature update"""
    b = Body("recovery_track_kept", wide)
    factor = [b.load("lanes", 4, "factor", region=REGION["factor"]) for _ in range(3)]
    sums = b.load("lanes", 4, "sum", region=REGION["sum"])
    feature = b.load("each", 4, "track", sel=1, region=REGION["track"], ar=7)
    s = factor[0][:3]
    l0, l1, l2 = factor[0][3], factor[1][0], factor[1][1]
    g = sums[:3]
    if factored:
        point = [b.load("lanes", 4, "point", region=REGION["point"]) for _ in range(3)]
        D = [point[(3 + i) // 4][(3 + i) % 4] for i in range(9)]
        g = [b.fma(D[6 + j], sums[2], b.fma(D[3 + j], sums[1], b.mul(D[j], sums[0], "D^T", False), "D^T", False),
                   "D^T", False) for j in range(3)]
    y0 = b.mul(g[0], s[0], "solve", False)
    y1 = b.mul(b.fma(l0, y0, g[1], "solve", False, neg=(1, 0)), s[1], "solve", False)
    t = b.fma(l1, y0, g[2], "solve", False, neg=(1, 0))
    y2 = b.mul(b.fma(l2, y1, t, "solve", False, neg=(1, 0)), s[2], "solve", False)
    x2 = b.mul(y2, s[2], "solve", False)
    x1 = b.mul(b.fma(l2, x2, y1, "solve", False, neg=(1, 0)), s[1], "solve", False)
    t = b.fma(l0, x1, y0, "solve", False, neg=(1, 0))
    x0 = b.mul(b.fma(l1, x2, t, "solve", False, neg=(1, 0)), s[0], "solve", False)
    out = [b.fma(x, None, feature[i], "update", True, target=feature[i]) for i, x in enumerate((x0, x1, x2))]
    b.store("each", out + [feature[3]], "track", sel=1, region=REGION["track"], ar=7)
    b.control("track", ar=7)
    return b


# Areas that carry values from one body of a track to the next
SHARED_AREAS = (REGION["partial"], REGION["hcf"], REGION["factor"])


def concat(name, parts):
    """One body of several in sequence, as one iteration of a loop that pipelines them together.

    Each part keeps its own words of every area that only it reads and writes (its clones' blocks), so
    that only the areas passing values between parts order their accesses.
    """
    whole = Body(name, parts[0].wide)
    for index, part in enumerate(parts):
        base = whole.values
        for op in part.ops:
            new = Op(op.kind, [v + base for v in op.srcs], [v + base for v in op.dsts], op.tag)
            for field in ("access", "sel", "region", "lanes", "pred", "limit", "neg", "imm", "xfer", "ctrl",
                          "ar", "offset"):
                setattr(new, field, getattr(op, field))
            new.target = None if op.target is None else op.target + base
            if new.kind in ("load", "store") and new.region not in SHARED_AREAS:
                new.region += 1000 * (index + 1)
            whole.ops.append(new)
        whole.carried += [(a + base, b + base) for a, b in part.carried]
        whole.values += part.values
    return whole


def relabel(body, area, to):
    for op in body.ops:
        if op.kind in ("load", "store") and op.region == area:
            op.region = to
    return body


def relin_track(wide, product=True):
    """Bodies of one iteration of phase 3, a track an iteration and an observation a lane.

    The iteration runs the A words of track t, the reduction of track t - 1 between them, and then the B
    words of track t - 1, so that the chain of the reduction and L_f is covered by A words. The partial
    sums and H_cf of the two tracks lie in words of their own.
    """
    words = 16 // wide
    first = words if wide == 8 else words // 2
    a = relin_a_product if product else relin_a
    front = [a(wide, k < first) for k in range(words)]
    reduce = relabel(relin_reduce(wide), REGION["partial"], REGION["partial"] + 100)
    back = [relabel(relin_b_product(wide) if product else relin_b(wide, "lanes"), REGION["hcf"],
                    REGION["hcf"] + 100) for _ in range(words)]
    half = max(1, words // 2)
    return front[:half] + [reduce] + front[half:] + back
