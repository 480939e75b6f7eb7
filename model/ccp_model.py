"""Transaction-level reference model of Chiclayo-CCP.

Positions, indices and register accesses go in, output beats come out.
Timing is not modelled: a commit takes effect at the next batch that the
model opens, which is what the interface guarantees for a commit whose
response arrived before that batch's first index was offered.
"""

from fp32 import fma, mul, neg, lt, gt, is_nan, is_zero, is_inf, scale

VIEWS = 4
BATCH_VERTICES = 128
CONFIG_WORDS = 18
ADDR_CULL = 16
ADDR_GUARD = 17
ADDR_CTRL = 0x200
ADDR_STATUS = 0x204

CULL_BACK = 1 << 0
CULL_FRONT = 1 << 1
CULL_DEGENERATE = 1 << 2
CULL_REJECT = 1 << 3
CULL_CW = 1 << 4

OKAY = "OKAY"
ERROR = "ERROR"


def pack_vector(x, y, z, w):
    return x | (y << 32) | (z << 64) | (w << 96)


def unpack_vector(value):
    return [(value >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)]


def transform(matrix, position):
    """Clip coordinates of one position, as four chains of four operations."""
    clip = []
    for row in range(4):
        acc = mul(matrix[4 * row], position[0])
        for column in range(1, 4):
            acc = fma(matrix[4 * row + column], position[column], acc)
        clip.append(acc)
    return clip


def determinant(v0, v1, v2):
    x0, y0, _, w0 = v0
    x1, y1, _, w1 = v1
    x2, y2, _, w2 = v2
    p0 = mul(w1, y2)
    p1 = mul(w2, y0)
    p2 = mul(w0, y1)
    c0 = fma(y1, w2, neg(p0))
    c1 = fma(y2, w0, neg(p1))
    c2 = fma(y0, w1, neg(p2))
    d0 = mul(x0, c0)
    d1 = fma(x1, c1, d0)
    return fma(x2, c2, d1)


def outcode(vertex, guard_k):
    x, y, z, w = vertex
    guard = scale(w, guard_k)
    tests = [
        lt(x, neg(w)), gt(x, w), lt(y, neg(w)), gt(y, w), lt(z, 0), gt(z, w),
        lt(x, neg(guard)), gt(x, guard), lt(y, neg(guard)), gt(y, guard),
    ]
    return sum(1 << bit for bit, hit in enumerate(tests) if hit)


class Decision:
    def __init__(self, keep, back, degenerate, clip):
        self.keep = keep
        self.back = back
        self.degenerate = degenerate
        self.clip = clip


def decide(config, v0, v1, v2):
    """Cull decision and header flags of one triangle in one view."""
    cull = config[ADDR_CULL] & 0x1F
    guard_k = config[ADDR_GUARD] & 0xF
    d = determinant(v0, v1, v2)
    degenerate = is_nan(d) or is_zero(d) or is_inf(d)
    back = not degenerate and bool(d >> 31) != bool(cull & CULL_CW)
    front = not degenerate and not back
    codes = [outcode(v, guard_k) for v in (v0, v1, v2)]
    rejected = (codes[0] & codes[1] & codes[2] & 0x3F) != 0
    clip = ((codes[0] | codes[1] | codes[2]) & 0x3F0) != 0
    culled = ((cull & CULL_REJECT and rejected) or (cull & CULL_BACK and back)
              or (cull & CULL_FRONT and front) or (cull & CULL_DEGENERATE and degenerate))
    return Decision(not culled, back, degenerate, clip)


def header(prim, view, mask, decision):
    return (prim & 0xFFFFFFFF) | (view << 32) | (mask << 34) | (int(decision.back) << 38) \
        | (int(decision.degenerate) << 39) | (int(decision.clip) << 40)


class Pipe:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.staging = [[0] * CONFIG_WORDS for _ in range(VIEWS)]
        self.active = [[0] * CONFIG_WORDS for _ in range(VIEWS)]
        self.commit_pending = False
        self.prim = 0
        self.discards = 0
        self.beats = []

    # registers

    def write(self, addr, data, size=2):
        addr &= 0xFFF
        if size != 2:
            return ERROR
        is_ctrl = addr == ADDR_CTRL
        view, word = divmod(addr, 0x80)
        word //= 4
        is_staging = view < VIEWS and addr % 4 == 0 and word < CONFIG_WORDS
        if (is_ctrl or is_staging) and self.commit_pending:
            return ERROR
        if is_ctrl and data & 1:
            self.commit_pending = True
        elif is_staging:
            if word == ADDR_CULL:
                data &= 0x1F
            elif word == ADDR_GUARD:
                data &= 0xF
            self.staging[view][word] = data & 0xFFFFFFFF
        return OKAY

    def read(self, addr):
        addr &= 0xFFF
        if addr == ADDR_STATUS:
            return (min(self.discards, 0xFFFF) << 16) | (int(self.commit_pending) << 1)
        view, word = divmod(addr, 0x80)
        word //= 4
        if view < VIEWS and addr % 4 == 0 and word < CONFIG_WORDS:
            return self.staging[view][word]
        return 0

    # traffic

    def batch(self, positions, indices):
        """Run one batch of packed positions and 32-bit indices, return its beats."""
        if self.commit_pending:
            self.active = [list(words) for words in self.staging]
            self.commit_pending = False
        start = len(self.beats)
        count = len(positions)
        for first in range(0, len(indices), 3):
            triangle = indices[first:first + 3]
            if len(triangle) < 3 or any(index >> 7 or index >= count for index in triangle):
                self.discards += 1
                continue
            self.primitive([unpack_vector(positions[index]) for index in triangle])
        return self.beats[start:]

    def primitive(self, vertices):
        results = []
        for view in range(VIEWS):
            config = self.active[view]
            clip = [transform(config[:16], vertex) for vertex in vertices]
            results.append((clip, decide(config, *clip)))
        mask = sum(1 << view for view, (_, decision) in enumerate(results) if decision.keep)
        for view, (clip, decision) in enumerate(results):
            if not decision.keep:
                continue
            self.beats.append((header(self.prim, view, mask, decision), False))
            for number, vertex in enumerate(clip):
                self.beats.append((pack_vector(*vertex), number == 2))
        self.prim = (self.prim + 1) & 0xFFFFFFFF


def split_batches(stream):
    """Group (position, last) pairs into batches as the batch buffer closes them."""
    batches = []
    current = []
    for position, last in stream:
        current.append(position)
        if last or len(current) == BATCH_VERTICES:
            batches.append(current)
            current = []
    if current:
        batches.append(current)
    return batches
