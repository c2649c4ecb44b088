#!/usr/bin/env python3
# ======================================================================
# make_cases.py  test case generator for the warp predictor
# ======================================================================

import os
from dataclasses import dataclass, field

import wmp_model as wm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

FRAME_WIDTH  = 4096
FRAME_HEIGHT = 2304
MI_COLS      = FRAME_WIDTH // 4
MI_ROWS      = FRAME_HEIGHT // 4

NEIGHBOR_SIZES = (1, 2, 4, 8, 16)


# ----------------------------------------------------------------------
# Random numbers and reference planes
# ----------------------------------------------------------------------

class Lcg:
    def __init__(self, seed):
        self.state = (seed * 2654435761 + 12345) & 0xFFFFFFFF

    def next(self):
        self.state = (self.state * 1664525 + 1013904223) & 0xFFFFFFFF
        return self.state >> 8

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def chance(self, percent):
        return self.below(100) < percent


class Plane:
    TILE = 128

    def __init__(self, width, height, seed):
        rng = Lcg(seed)
        self.width = width
        self.height = height
        self.phase = rng.below(1536)
        self.overrides = {}
        self.tile = []
        for _ in range(self.TILE * self.TILE):
            r = rng.next()
            if r & 255 == 0:
                self.tile.append(2048)
            elif r & 255 == 1:
                self.tile.append(-2048)
            else:
                self.tile.append(((r >> 8) & 127) - 64)

    def value(self, x, y):
        # frame edges are extended here, never in the block
        x = wm.clip3(0, self.width - 1, x)
        y = wm.clip3(0, self.height - 1, y)
        forced = self.overrides.get((x, y))
        if forced is not None:
            return forced
        t = (x * 5 + y * 3 + self.phase) % 1536
        ramp = t if t < 768 else 1536 - t
        noise = self.tile[(y % self.TILE) * self.TILE + x % self.TILE]
        return wm.clip1(160 + ramp + noise)

    def force(self, x, y, value):
        assert 0 <= x < self.width and 0 <= y < self.height
        assert self.overrides.get((x, y), value) == value, "pattern overlap"
        self.overrides[(x, y)] = value

    def cut(self, job):
        width = (job.win_beats_m1 + 1) * wm.FILL_SAMPLES
        return [[self.value(job.win_x + c, job.win_y + r) for c in range(width)]
                for r in range(job.win_rows_m1 + 1)]


# ----------------------------------------------------------------------
# Neighbor geometry and pairs
# ----------------------------------------------------------------------

def scan_neighbors(rng, mi_row, mi_col, w4, h4, skip=10, split=30):
    # (cand_row, cand_col, cw4, ch4) in the order of the find warp samples process
    found = []
    top_left = True
    top_right = True

    def add(row, col, cw4, ch4):
        if not (0 <= row < MI_ROWS and 0 <= col < MI_COLS):
            return
        if rng.chance(skip):
            return
        found.append((row & ~(ch4 - 1), col & ~(cw4 - 1), cw4, ch4))

    # above
    if mi_row > 0:
        wide = rng.choice(NEIGHBOR_SIZES + (32,))
        if w4 > 1 and rng.chance(split):
            wide = rng.choice([s for s in NEIGHBOR_SIZES if s < w4] or [1])
        if w4 <= wide:
            offset = -(mi_col & (wide - 1))
            if offset < 0:
                top_left = False
            if offset + wide > w4:
                top_right = False
            add(mi_row - 1, mi_col, wide, rng.choice(NEIGHBOR_SIZES))
        else:
            i = 0
            while i < w4:
                if i:
                    wide = rng.choice([s for s in NEIGHBOR_SIZES
                                       if s <= w4 - i and (mi_col + i) % s == 0])
                add(mi_row - 1, mi_col + i, wide, rng.choice(NEIGHBOR_SIZES))
                i += min(w4, wide)

    # left
    if mi_col > 0:
        high = rng.choice(NEIGHBOR_SIZES + (32,))
        if h4 > 1 and rng.chance(split):
            high = rng.choice([s for s in NEIGHBOR_SIZES if s < h4] or [1])
        if h4 <= high:
            if mi_row & (high - 1):
                top_left = False
            add(mi_row, mi_col - 1, rng.choice(NEIGHBOR_SIZES), high)
        else:
            i = 0
            while i < h4:
                if i:
                    high = rng.choice([s for s in NEIGHBOR_SIZES
                                       if s <= h4 - i and (mi_row + i) % s == 0])
                add(mi_row + i, mi_col - 1, rng.choice(NEIGHBOR_SIZES), high)
                i += min(h4, high)

    # corners
    if top_left and mi_row > 0 and mi_col > 0:
        add(mi_row - 1, mi_col - 1, rng.choice(NEIGHBOR_SIZES), rng.choice(NEIGHBOR_SIZES))
    if top_right and max(w4, h4) <= 16 and mi_row > 0:
        add(mi_row - 1, mi_col + w4, rng.choice(NEIGHBOR_SIZES), rng.choice(NEIGHBOR_SIZES))
    return found


def centre_of(neighbor):
    row, col, cw4, ch4 = neighbor
    return row * 4 + ch4 * 2 - 1, col * 4 + cw4 * 2 - 1


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def pairs_for(centres, mid, mv, warp, noise=None):
    # warp: (a2, a3, a4, a5), the model's matrix less identity, in 1/65536
    a2, a3, a4, a5 = warp
    pairs = []
    for index, (cy, cx) in enumerate(centres):
        sy = (cy - mid[0]) * 8
        sx = (cx - mid[1]) * 8
        d_row = round_shift(a4 * sx + a5 * sy, 16)
        d_col = round_shift(a2 * sx + a3 * sy, 16)
        if noise:
            d_row += noise[index][0]
            d_col += noise[index][1]
        pairs.append((cy, cx, mv[0] + d_row, mv[1] + d_col))
    return pairs


def random_warp(rng, strength):
    kind = rng.below(6)
    z = rng.between(-strength, strength)
    r = rng.between(-strength, strength)
    h = rng.between(-strength // 2, strength // 2)
    if kind == 0:
        return (z, 0, 0, z)
    if kind == 1:
        return (0, -r, r, 0)
    if kind == 2:
        return (0, h, 0, 0) if rng.chance(50) else (0, 0, h, 0)
    if kind == 3:
        return (z, 0, 0, rng.between(-strength, strength))
    if kind == 4:
        return (z, -r, r, z)
    return (z, h - r, r, rng.between(-strength, strength))


# ----------------------------------------------------------------------
# Blocks and jobs
# ----------------------------------------------------------------------

@dataclass
class BlockSpec:
    tag: int
    sub: int
    compound: int
    w4_log2: int
    h4_log2: int
    mi_row: int
    mi_col: int
    mv_row: int
    mv_col: int
    pairs: list = field(default_factory=list)

    def job(self, new_block, row8=0, col8=0, rows=1, cols=1, compound=None, tag=None):
        return wm.Job(new_block=new_block,
                      compound=self.compound if compound is None else compound,
                      sub_x=self.sub, sub_y=self.sub,
                      tag=self.tag if tag is None else tag,
                      w4_log2=self.w4_log2, h4_log2=self.h4_log2,
                      mv_row=self.mv_row, mv_col=self.mv_col,
                      mi_row=self.mi_row, mi_col=self.mi_col,
                      col8=col8, row8=row8, cols_m1=cols - 1, rows_m1=rows - 1,
                      pairs=list(self.pairs) if new_block else [])

    def fit(self):
        return wm.fit_block(self.job(1))

    @property
    def mid(self):
        return wm.block_centre(self.mi_row, self.mi_col, 1 << self.w4_log2, 1 << self.h4_log2)


def pairs_legal(spec):
    mid_y, mid_x = spec.mid
    for cy, cx, row, col in spec.pairs:
        if abs(cy - mid_y) > 255 or abs(cx - mid_x) > 255:
            return False
        if not (0 <= cy < 65536 and 0 <= cx < 65536):
            return False
        if not (-32768 <= row < 32768 and -32768 <= col < 32768):
            return False
    return 1 <= len(spec.pairs) <= 15


def random_position(rng, w4_log2, h4_log2, margin=40):
    w4 = 1 << w4_log2
    h4 = 1 << h4_log2
    mi_row = rng.between(margin // h4, (MI_ROWS - margin) // h4 - 1) * h4
    mi_col = rng.between(margin // w4, (MI_COLS - margin) // w4 - 1) * w4
    return mi_row, mi_col


def random_block(rng, tag, sub, w4_log2, h4_log2, compound=0, position=None, mv=None,
                 strength=3000, max_pairs=8, min_pairs=1, outliers=10, accept=None, tries=2000):
    for _ in range(tries):
        mi_row, mi_col = position or random_position(rng, w4_log2, h4_log2)
        if mv is None:
            mv_here = (rng.between(-320, 320), rng.between(-320, 320))
        else:
            mv_here = mv
        w4 = 1 << w4_log2
        h4 = 1 << h4_log2
        neighbors = scan_neighbors(rng, mi_row, mi_col, w4, h4)[:max_pairs]
        if len(neighbors) < min_pairs:
            continue
        mid = wm.block_centre(mi_row, mi_col, w4, h4)
        warp = random_warp(rng, strength)
        noise = []
        for _ in neighbors:
            if rng.chance(outliers):
                noise.append((rng.between(-60, 60), rng.between(-60, 60)))
            else:
                noise.append((rng.between(-1, 1), rng.between(-1, 1)))
        spec = BlockSpec(tag, sub, compound, w4_log2, h4_log2, mi_row, mi_col,
                         mv_here[0], mv_here[1],
                         pairs_for([centre_of(n) for n in neighbors], mid, mv_here, warp, noise))
        if not pairs_legal(spec):
            continue
        block = spec.fit()
        if block.reason:
            continue
        if accept is not None and not accept(spec, block):
            continue
        return spec, block
    raise RuntimeError("no block found")


def ceil_div(a, b):
    return -(-a // b)


def place_window(rng, job, params, extra_beats=0, extra_rows=0, slack=True):
    min_x, min_y, max_x, max_y = wm.corner_bounds(job, params)
    cols = max_x - min_x + wm.FOOTPRINT
    rows = max_y - min_y + wm.FOOTPRINT
    beats = min(ceil_div(cols, wm.FILL_SAMPLES) + extra_beats, wm.MAX_WIN_BEATS)
    height = min(rows + extra_rows, wm.MAX_WIN_ROWS)
    spare_x = beats * wm.FILL_SAMPLES - cols
    spare_y = height - rows
    job.win_x = min_x - 7 - (rng.below(spare_x + 1) if slack else 0)
    job.win_y = min_y - 7 - (rng.below(spare_y + 1) if slack else 0)
    job.win_rows_m1 = height - 1
    job.win_beats_m1 = beats - 1
    assert wm.window_hit(job, params)
    return job


def small_window(job, x=0, y=0):
    job.win_x = x
    job.win_y = y
    job.win_rows_m1 = 0
    job.win_beats_m1 = 0
    return job


def random_margin(rng, job, params, big=False):
    if big:
        return place_window(rng, job, params, 8, 64)
    return place_window(rng, job, params, rng.below(2), rng.below(6))


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = Lcg(seed)
        self.luma = Plane(FRAME_WIDTH, FRAME_HEIGHT, seed * 7 + 1)
        self.chroma = Plane(FRAME_WIDTH // 2, FRAME_HEIGHT // 2, seed * 7 + 2)
        self.jobs = []
        self.expected = []
        self.params = []
        self.notes = []
        self.results = None

    def plane(self, job):
        return self.chroma if job.sub_x else self.luma

    def add(self, job, reason=wm.REASON_NONE, params=None):
        self.jobs.append(job)
        self.expected.append(reason)
        self.params.append(params)
        return job

    def add_block(self, spec, block, tiles, big=None):
        # tiles: (row8, col8, rows, cols), the first is the new-block job
        params = block.estimate.params
        for index, (row8, col8, rows, cols) in enumerate(tiles):
            job = spec.job(int(index == 0), row8, col8, rows, cols)
            random_margin(self.rng, job, params, big == index)
            self.add(job, wm.REASON_NONE, params)

    def build(self, ranges):
        cmd = []
        fill = []
        for job in self.jobs:
            cmd += job.beats()
            fill += wm.encode_window(self.plane(job).cut(job), job.win_beats_m1 + 1)
        model = wm.Wmp()
        model.ranges = ranges
        results = model.run(cmd, fill)

        # self-check
        for index, (result, reason, params) in enumerate(zip(results, self.expected, self.params)):
            where = "%s job %d" % (self.name, index)
            assert result.reason == reason, (where, result.reason, reason)
            if params is not None and reason not in (wm.REASON_MISS, wm.REASON_STALE,
                                                      wm.REASON_RECTANGLE):
                assert wm.window_hit(result.job, params), where
            if result.block is not None and params is not None:
                assert result.block.estimate.params == params, where
        self.cmd = cmd
        self.fill = fill
        self.out = [beat for result in results for beat in result.beats]
        self.results = results
        return results

    def write(self):
        base = os.path.join(CASE_DIR, self.name)
        with open(base + ".len.hex", "w") as f:
            f.write("%08x\n%08x\n%08x\n" % (len(self.cmd), len(self.fill), len(self.out)))
        with open(base + ".cmd.hex", "w") as f:
            f.writelines("%016x\n" % word for word in self.cmd)
        with open(base + ".fill.hex", "w") as f:
            f.writelines("%032x\n" % word for word in self.fill)
        with open(base + ".exp.hex", "w") as f:
            f.writelines(wm.format_output_beat(beat) + "\n" for beat in self.out)

    def reread(self):
        # rerun a fresh model from the written files
        base = os.path.join(CASE_DIR, self.name)

        def load(kind):
            with open("%s.%s.hex" % (base, kind)) as f:
                return [line.strip() for line in f if line.strip()]

        counts = [int(word, 16) for word in load("len")]
        cmd = [int(word, 16) for word in load("cmd")]
        fill = [int(word, 16) for word in load("fill")]
        expected = load("exp")
        assert counts == [len(cmd), len(fill), len(expected)]
        results = wm.Wmp().run(cmd, fill)
        lines = [wm.format_output_beat(beat) for result in results for beat in result.beats]
        assert lines == expected, self.name

    def reasons(self):
        counts = {}
        for result in self.results:
            counts[result.reason] = counts.get(result.reason, 0) + 1
        return counts


def describe(params):
    return "[%s]" % ", ".join(str(p) for p in params)


def describe_shear(shear):
    return "alpha %d, beta %d, gamma %d, delta %d" % (shear.alpha, shear.beta, shear.gamma, shear.delta)


# basic
def case_basic():
    case = Case("basic", 11, "luma and 4:2:0 chroma, 8x8 to 64x64, frame edges")
    rng = case.rng
    layouts = [
        (0, 1, 1, [(0, 0, 1, 1)], None),
        (0, 4, 4, [(0, 0, 5, 8), (5, 0, 3, 8)], 0),
        (1, 3, 3, [(0, 0, 2, 2)], None),
        (1, 4, 4, [(0, 0, 2, 4), (2, 0, 2, 4)], None),
        (0, 2, 4, [(0, 0, 5, 2), (5, 0, 3, 2)], None),
        (1, 2, 2, [(0, 0, 1, 1)], None),
        (0, 4, 3, [(0, 0, 4, 3), (0, 3, 4, 5)], 1),
    ]
    tag = 0
    for sub, w4_log2, h4_log2, tiles, big in layouts:
        spec, block = random_block(rng, tag, sub, w4_log2, h4_log2)
        case.add_block(spec, block, tiles, big)
        tag += 1

    # frame edges: top-left corner with the motion pointing out, bottom-right corner
    spec, block = random_block(rng, tag, 0, 2, 2, position=(2, 4), mv=(-140, -120))
    case.add_block(spec, block, [(0, 0, 2, 2)])
    spec, block = random_block(rng, tag + 1, 0, 3, 3, position=(MI_ROWS - 8, MI_COLS - 8),
                               mv=(150, 170))
    case.add_block(spec, block, [(0, 0, 4, 4)])
    for job in case.jobs[-2:]:
        assert job.win_x < 0 or job.win_y < 0 or \
            job.win_x + 12 * (job.win_beats_m1 + 1) > FRAME_WIDTH or \
            job.win_y + job.win_rows_m1 + 1 > FRAME_HEIGHT
    return case


# compound
def case_compound():
    case = Case("compound", 23, "compound output, final jobs mixed in")
    rng = case.rng
    layouts = [
        (0, 3, 3, 1, [(0, 0, 4, 4)]),
        (0, 2, 2, 0, [(0, 0, 2, 2)]),
        (1, 3, 3, 1, [(0, 0, 2, 2)]),
        (0, 4, 2, 1, [(0, 0, 2, 8)]),
        (0, 1, 1, 0, [(0, 0, 1, 1)]),
        (0, 4, 4, 1, [(0, 0, 5, 8), (5, 0, 3, 8)]),
        (0, 2, 3, 1, [(0, 0, 4, 2)]),
    ]
    for tag, (sub, w4_log2, h4_log2, compound, tiles) in enumerate(layouts):
        spec, block = random_block(rng, tag + 3, sub, w4_log2, h4_log2, compound, strength=5000)
        case.add_block(spec, block, tiles)
    return case


# Div_Lut[0] and Div_Lut[256]
def odd_square_pairs(total):
    found = []
    x = 1
    while x * x < total:
        rest = total - x * x
        y = int(round(rest ** 0.5))
        if y * y == rest and y % 2 == 1:
            found.append((x, y))
        x += 2
    return found


def power_geometry(p, span):
    # Four centres (a, b) relative to the block centre, in luma samples, with
    # u = 2a + 1 and v = 2b + 1. The centres come as (u, v) and (v, -u), so the
    # sums of u v cancel, A[0][1] is 0 and A[0][0] = A[1][1] = 2^(p + 2),
    # giving det = 2^(2p + 4).
    total = (1 << p) - 4
    for a1 in (1, -3, 5, -7):
        b1 = 2 * span + 1
        while a1 * a1 + b1 * b1 < total:
            for c2, d2 in odd_square_pairs(total - a1 * a1 - b1 * b1):
                for sign in (1, -1):
                    points = [(a1, -b1), (-b1, -a1), (sign * c2, -d2), (-d2, -sign * c2)]
                    centres = [((u - 1) // 2, (v - 1) // 2) for u, v in points]
                    if all(a <= -span or b <= -span for a, b in centres) and \
                            all(abs(a) <= 80 and abs(b) <= 80 for a, b in centres) and \
                            len(set(centres)) == 4:
                        return points, centres
            b1 += 2
    return None


def solve_review(points, p, target):
    # integer MV differences whose fit gives exactly the target matrix
    scale = 1 << (14 - p)
    want = [t // scale for t in target]
    assert all(w * scale == t for w, t in zip(want, target))
    us = [u for u, _ in points]
    vs = [v for _, v in points]
    span = range(-12, 13)
    solutions = {}
    for name, (goal_u, goal_v) in (("col", (want[0], want[1])), ("row", (want[2], want[3]))):
        found = []
        for d0 in span:
            for d1 in span:
                for d2 in span:
                    for d3 in span:
                        d = (d0, d1, d2, d3)
                        if sum(x * u for x, u in zip(d, us)) == goal_u and \
                                sum(x * v for x, v in zip(d, vs)) == goal_v:
                            found.append(d)
        found.sort(key=lambda d: sum(abs(x) for x in d))
        solutions[name] = found
    if solutions["col"] and solutions["row"]:
        return solutions["row"][0], solutions["col"][0]
    return None


def case_r2_divlut():
    case = Case("r2_divlut", 37, "Div_Lut[0] and Div_Lut[256], det a power of two")
    rng = case.rng

    # setup shear with warpParams[2] from 65536 to 65663
    seen = set()
    for tag in range(2):
        spec, block = random_block(
            rng, tag, 0, 3, 3, strength=40,
            accept=lambda s, b: 65536 <= b.estimate.params[2] <= 65663
            and b.estimate.params[2] not in seen and b.shear.lut_index == 0, tries=50000)
        seen.add(block.estimate.params[2])
        case.add_block(spec, block, [(0, 0, 4, 4)])
        case.notes.append("shear Div_Lut[0]: warpParams %s, %s"
                          % (describe(block.estimate.params), describe_shear(block.shear)))

    # warp estimation at the ends of Div_Lut
    for tag, index in ((2, 0), (3, 256)):
        spec, block = random_block(rng, tag, 0, 2, 3, strength=3000,
                                   accept=lambda s, b, i=index: b.estimate.lut_index == i,
                                   tries=50000)
        case.add_block(spec, block, [(0, 0, 4, 2)])
        case.notes.append("estimation Div_Lut[%d]: det %d, warpParams %s"
                          % (index, block.estimate.det, describe(block.estimate.params)))

    # det a power of two, with the review matrix where the MV grid allows it
    w4_log2 = h4_log2 = 3
    mi_row, mi_col = 200, 480
    mid = wm.block_centre(mi_row, mi_col, 8, 8)
    target = (0, -1000, 1000, 0)
    for p, span in ((13, 21), (12, 21), (14, 21), (13, 17), (12, 17)):
        found = power_geometry(p, span)
        if found is None:
            continue
        points, centres = found
        solution = solve_review(points, p, target)
        if solution is None:
            continue
        rows, cols = solution
        if all(abs(r) + abs(c) <= wm.mv_threshold(8, 8) for r, c in zip(rows, cols)):
            break
    else:
        raise RuntimeError("review matrix not reachable")
    mv = (-37, 52)
    pairs = [(mid[0] + b, mid[1] + a, mv[0] + rows[k], mv[1] + cols[k])
             for k, (a, b) in enumerate(centres)]
    spec = BlockSpec(4, 0, 0, w4_log2, h4_log2, mi_row, mi_col, mv[0], mv[1], pairs)
    assert pairs_legal(spec)
    block = spec.fit()
    assert block.estimate.det == 1 << (2 * p + 4) and block.estimate.lut_index == 0
    assert block.estimate.params[2:] == [65536, -1000, 1000, 65536], block.estimate.params
    assert block.shear.lut_index == 0 and block.reason == 0
    case.add_block(spec, block, [(0, 0, 4, 4)])
    case.notes.append("review matrix: det 2^%d, warpParams %s, %s (reached exactly)"
                      % (2 * p + 4, describe(block.estimate.params), describe_shear(block.shear)))
    case.notes.append("review pair centres (dy, dx) %s, MV differences (row, col) %s"
                      % (", ".join("(%d, %d)" % (b, a) for a, b in centres),
                         ", ".join("(%d, %d)" % (rows[k], cols[k]) for k in range(4))))

    # same centres with a zoom, compound output
    zoom = [(mid[0] + b, mid[1] + a, mv[0] + (b * 8 * 3000 >> 16), mv[1] + (a * 8 * 3000 >> 16))
            for a, b in centres]
    spec = BlockSpec(5, 0, 1, w4_log2, h4_log2, mi_row + 16, mi_col, mv[0], mv[1],
                     [(cy + 64, cx, r, c) for cy, cx, r, c in zoom])
    block = spec.fit()
    assert block.estimate.det == 1 << (2 * p + 4) and block.reason == 0
    case.add_block(spec, block, [(0, 0, 4, 4)])
    case.notes.append("zoom on the same centres: det 2^%d, warpParams %s"
                      % (2 * p + 4, describe(block.estimate.params)))
    return case


# window miss, then the reported window
def case_r3_miss():
    case = Case("r3_miss", 41, "clamped translation, window miss, resend")
    mi_row, mi_col = 256, 768
    pairs = [(1015, 3079, -9, 0), (1031, 3063, 0, -9), (1015, 3095, -8, 8)]
    spec = BlockSpec(7, 0, 0, 2, 2, mi_row, mi_col, 0, 0, pairs)
    block = spec.fit()
    params = block.estimate.params
    assert block.reason == 0
    mid_y, mid_x = spec.mid
    vx = -(mid_x * (params[2] - 65536) + mid_y * params[3])
    assert params[0] != vx, "translation does not clamp"

    first = spec.job(1, 0, 0, 2, 2)
    first.win_x = 3072 - 10
    first.win_y = 1024 - 9
    first.win_beats_m1 = 2
    first.win_rows_m1 = 33
    assert not wm.window_hit(first, params)
    case.add(first, wm.REASON_MISS, params)
    need = wm.needed_window(first, params)

    second = spec.job(1, 0, 0, 2, 2)
    second.win_x, second.win_y, second.win_rows_m1, second.win_beats_m1 = need
    assert wm.window_hit(second, params)
    case.add(second, wm.REASON_NONE, params)
    case.notes.append("warpParams %s (vx %d clamped), %s"
                      % (describe(params), vx, describe_shear(block.shear)))
    case.notes.append("MV window x %d, y %d, 36 x 34; reported window x %d, y %d, %d rows, %d beats"
                      % (first.win_x, first.win_y, need[0], need[1], need[2] + 1, need[3] + 1))
    return case


# compound extremes
def phase_of(s4):
    return wm.filter_phase(s4, 0, 0, 0, 0)


def find_extreme(rng):
    w4_log2 = h4_log2 = 5
    for _ in range(40000):
        mi_row, mi_col = random_position(rng, w4_log2, h4_log2, 64)
        neighbors = scan_neighbors(rng, mi_row, mi_col, 32, 32, skip=0)
        if len(neighbors) < 3:
            continue
        mid = wm.block_centre(mi_row, mi_col, 32, 32)
        noise = [(rng.between(-1, 1), rng.between(-1, 1)) for _ in neighbors]
        pairs = pairs_for([centre_of(n) for n in neighbors], mid, (0, 0), (0, 0, 0, 0), noise)
        spec = BlockSpec(9, 1, 1, w4_log2, h4_log2, mi_row, mi_col, 0, 0, pairs[:8])
        if not pairs_legal(spec):
            continue
        block = spec.fit()
        if block.reason:
            continue
        shear = block.shear
        if (shear.alpha, shear.beta, shear.gamma, shear.delta) != (0, 0, 0, 0):
            continue
        params = block.estimate.params
        x, y = spec.job(1).origin
        cols_x = {}
        cols_y = {}
        for i8 in range(8):
            for j8 in range(8):
                base = wm.subblock_position(params, x, y, i8, j8, 1, 1)
                for m in range(16):
                    # an MV step of one moves x4 by 4096 in the chroma plane
                    if phase_of((base.sx4 + 4096 * m) & 0xFFFF) == 93:
                        cols_x.setdefault(m, set()).add((i8, j8))
                    if phase_of((base.sy4 + 4096 * m) & 0xFFFF) == 93:
                        cols_y.setdefault(m, set()).add((i8, j8))
        for mx, set_x in cols_x.items():
            for my, set_y in cols_y.items():
                both = sorted(set_x & set_y)
                for first in both:
                    for second in both:
                        if second[0] - first[0] in range(0, 5) and 0 < abs(second[1] - first[1]) < 8:
                            return spec, mx, my, first, second
    raise RuntimeError("no extreme warp found")


def paint_extreme(plane, position, vertical_high):
    # top-left 8x8 of the footprint feeds output sample (0, 0)
    taps = wm.WARPED_FILTERS[93]
    for r in range(8):
        high_row = (taps[r] > 0) == vertical_high
        for c in range(8):
            high = (taps[c] > 0) == high_row
            plane.force(position.ix4 - 7 + c, position.iy4 - 7 + r, 1023 if high else 0)


def case_r4_extreme():
    case = Case("r4_extreme", 53, "compound maximum and minimum at phase 93")
    spec, mx, my, top, other = find_extreme(case.rng)
    spec.mv_row = 16 * 3 + my
    spec.mv_col = -16 * 2 + mx
    spec.pairs = [(cy, cx, r + spec.mv_row, c + spec.mv_col) for cy, cx, r, c in spec.pairs]
    block = spec.fit()
    params = block.estimate.params
    x, y = spec.job(1).origin
    high = wm.subblock_position(params, x, y, top[0], top[1], 1, 1)
    low = wm.subblock_position(params, x, y, other[0], other[1], 1, 1)
    assert phase_of(high.sx4) == phase_of(high.sy4) == phase_of(low.sx4) == phase_of(low.sy4) == 93
    paint_extreme(case.chroma, high, True)
    paint_extreme(case.chroma, low, False)

    row8 = min(top[0], other[0])
    col8 = min(top[1], other[1])
    rows = abs(top[0] - other[0]) + 1
    cols = abs(top[1] - other[1]) + 1
    job = spec.job(1, row8, col8, rows, cols)
    place_window(case.rng, job, params, 0, 2)
    case.add(job, wm.REASON_NONE, params)

    # same block again with final output
    job = spec.job(1, row8, col8, rows, cols, compound=0)
    place_window(case.rng, job, params, 1, 0)
    case.add(job, wm.REASON_NONE, params)
    case.notes.append("chroma block MiRow %d, MiCol %d, 128x128 luma, MV (%d, %d), warpParams %s, %s"
                      % (spec.mi_row, spec.mi_col, spec.mv_row, spec.mv_col, describe(params),
                         describe_shear(block.shear)))
    case.notes.append("sub-block (i8 %d, j8 %d): sx4 %d, sy4 %d, sample (0, 0) at the maximum"
                      % (top[0], top[1], high.sx4, high.sy4))
    case.notes.append("sub-block (i8 %d, j8 %d): sx4 %d, sy4 %d, sample (0, 0) at the minimum"
                      % (other[0], other[1], low.sx4, low.sy4))
    case.extremes = (top, other, row8, col8, cols)
    return case


def check_extremes(case):
    top, other, row8, col8, cols = case.extremes
    result = case.results[0]

    def sample(sub):
        index = (sub[0] - row8) * cols + (sub[1] - col8)
        return result.preds[index][0][0]

    assert sample(top) == wm.COMPOUND_MAX and sample(other) == wm.COMPOUND_MIN
    words = [beat[0] & 0xFFFF for beat in result.beats]
    assert 57378 in words and 8142 in words
    case.notes.append("reached %d (beat value 57378) and %d (beat value 8142)"
                      % (wm.COMPOUND_MAX, wm.COMPOUND_MIN))


# threshold failures
def case_r6_allfail():
    case = Case("r6_allfail", 67, "MV threshold failures, zero pairs, over eight pairs")
    rng = case.rng

    spec = BlockSpec(1, 0, 0, 2, 2, 4, 4, 0, 0, [(7, 23, 20, 0)])
    block = spec.fit()
    assert block.estimate.params == [1541, 180573, 65469, 0, 340, 57345]
    case.add_block(spec, block, [(0, 0, 2, 2)])
    case.notes.append("single failing pair: warpParams %s, %s"
                      % (describe(block.estimate.params), describe_shear(block.shear)))

    empty = BlockSpec(2, 0, 0, 2, 2, 40, 60, 8, -8, [])
    case.add(small_window(empty.job(1, 0, 0, 2, 2), 200, 100), wm.REASON_DET)

    # the first pair fails and the others pass
    for _ in range(200):
        spec, block = random_block(rng, 3, 0, 2, 2, min_pairs=3, outliers=0)
        cy, cx, _, _ = spec.pairs[0]
        spec.pairs[0] = (cy, cx, spec.mv_row + 11, spec.mv_col - 9)
        block = spec.fit()
        rest = BlockSpec(3, 0, 0, 2, 2, spec.mi_row, spec.mi_col, spec.mv_row, spec.mv_col,
                         spec.pairs[1:]).fit()
        if block.reason == 0 and block.estimate.params == rest.estimate.params:
            break
    else:
        raise RuntimeError("no dropped pair found")
    case.add_block(spec, block, [(0, 0, 2, 2)])

    # eight and ten pairs, the first eight failing
    for tag, w4_log2, count in ((4, 3, 8), (5, 4, 10)):
        threshold = wm.mv_threshold(1 << w4_log2, 1 << w4_log2)
        for _ in range(500):
            mi_row, mi_col = random_position(rng, w4_log2, w4_log2)
            w4 = 1 << w4_log2
            neighbors = scan_neighbors(rng, mi_row, mi_col, w4, w4, skip=0, split=100)
            if len(neighbors) < count:
                continue
            mv = (rng.between(-200, 200), rng.between(-200, 200))
            pairs = []
            for index, neighbor in enumerate(neighbors[:count]):
                cy, cx = centre_of(neighbor)
                if index < 8:
                    excess = threshold + rng.between(1, 40)
                    split = rng.between(0, excess)
                    dr = split * rng.choice((-1, 1))
                    dc = (excess - split) * rng.choice((-1, 1))
                else:
                    dr = rng.between(-3, 3)
                    dc = rng.between(-3, 3)
                pairs.append((cy, cx, mv[0] + dr, mv[1] + dc))
            spec = BlockSpec(tag, 0, 0, w4_log2, w4_log2, mi_row, mi_col, mv[0], mv[1], pairs)
            if not pairs_legal(spec):
                continue
            block = spec.fit()
            alone = BlockSpec(tag, 0, 0, w4_log2, w4_log2, mi_row, mi_col, mv[0], mv[1], pairs[:1])
            if block.reason == 0 and block.estimate.params == alone.fit().estimate.params:
                break
        else:
            raise RuntimeError("no failing set found")
        side = min(4, 1 << (w4_log2 - 1))
        case.add_block(spec, block, [(0, 0, side, side)])
        case.notes.append("%d pairs, the first eight failing: warpParams %s (first pair alone)"
                          % (count, describe(block.estimate.params)))
    return case


# divisor lengths and least-squares sums
def offset(rng, near, reach):
    return rng.choice((-1, 1)) * rng.between(near, reach)


def synthetic_block(rng, tag, w4_log2, count, reach, strength, near=(0, 0)):
    # pairs at (dy, dx) from the block centre, with near <= |d| <= reach
    mi_row, mi_col = random_position(rng, w4_log2, w4_log2, 80)
    mv = (rng.between(-200, 200), rng.between(-200, 200))
    spec = BlockSpec(tag, 0, 0, w4_log2, w4_log2, mi_row, mi_col, mv[0], mv[1])
    mid = spec.mid
    centres = [(mid[0] + offset(rng, near[0], reach[0]), mid[1] + offset(rng, near[1], reach[1]))
               for _ in range(count)]
    noise = [(rng.between(-1, 1), rng.between(-1, 1)) for _ in centres]
    spec.pairs = pairs_for(centres, mid, mv, random_warp(rng, strength), noise)
    return spec


def rounds_near_half(estimate):
    # True if the Round2Signed of a positive product by divFactor falls in
    # the lowest sixteenth above the half, where a lower rounding constant
    # turns the result down
    shift, factor, _ = wm.resolve_divisor(estimate.det)
    shift -= wm.WARPEDMODEL_PREC_BITS
    if shift < 4:
        return False
    a, bx, by = estimate.a, estimate.bx, estimate.by
    products = [a[1][1] * bx[0] - a[0][1] * bx[1], -a[0][1] * bx[0] + a[0][0] * bx[1],
                a[1][1] * by[0] - a[0][1] * by[1], -a[0][1] * by[0] + a[0][0] * by[1]]
    half = 1 << (shift - 1)
    return any(0 <= (v * factor) % (2 * half) - half < half >> 3 for v in products if v * factor > 0)


def case_solver():
    case = Case("solver", 79, "det of every length, least-squares sums near their limits")
    rng = case.rng

    # floor(log2(det)) from 5 to 36, so that divShift takes every value
    # from 3 to 34. A det is 16 ((S_uu + N) (S_vv + N) - S_uv^2) for N pairs
    # at odd half-sample offsets (u, v), at least 48 for one pair and 192
    # for more, so no det has bit length 6. From bit length 9 (divShift 7)
    # a second job rounds a product just above the half.
    lengths = [5] + list(range(7, 37))
    found = {}
    close = {}
    for _ in range(400000):
        if len(found) == len(lengths) and len(close) == len(lengths) - 3:
            break
        reach = rng.choice((1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64))
        spec = synthetic_block(rng, len(found) % 16, 3, rng.between(1, 8), (reach, reach), 2000)
        if not pairs_legal(spec):
            continue
        block = spec.fit()
        length = block.estimate.det.bit_length() - 1 if block.estimate.det > 0 else -1
        if block.reason or length not in lengths:
            continue
        if length not in found:
            found[length] = (spec, block)
        elif length >= 9 and length not in close and rounds_near_half(block.estimate):
            close[length] = (spec, block)
    assert sorted(found) == lengths, sorted(found)
    assert sorted(close) == lengths[3:], sorted(close)
    for length in lengths:
        for jobs in (found, close):
            if length in jobs:
                spec, block = jobs[length]
                case.add_block(spec, block, [(0, 0, 1, 1)])
    case.notes.append("det from 2^5 to 2^37 - 1, one job for each bit length but 6, and one more"
                      " from 2^9 whose product by divFactor rounds just above the half")

    # eight pairs far from the centre in y, in x and in both
    for tag, (near, reach) in enumerate((((160, 0), (255, 16)), ((0, 160), (16, 255)),
                                         ((160, 160), (255, 255)), ((200, 200), (255, 255)))):
        for _ in range(20000):
            spec = synthetic_block(rng, tag, 4, 8, reach, 300, near)
            if not pairs_legal(spec):
                continue
            block = spec.fit()
            if block.reason == 0:
                break
        else:
            raise RuntimeError("no far pair set found")
        case.add_block(spec, block, [(0, 0, 1, 1)])
        a = block.estimate.a
        case.notes.append("eight pairs %d to %d rows and %d to %d columns from the centre: "
                          "A[0][0] %d, A[0][1] %d, A[1][1] %d"
                          % (near[0], reach[0], near[1], reach[1], a[0][0], a[0][1], a[1][1]))
    return case


# status reasons
def case_invalid():
    case = Case("invalid", 71, "reasons 1, 2, 4 and 5, reason priority")
    rng = case.rng

    # continuation before any new-block job
    spec, block = random_block(rng, 3, 0, 2, 2)
    case.add(place_window(rng, spec.job(0, 0, 0, 2, 2), block.estimate.params), wm.REASON_STALE)

    # det 0: the kept first pair fails LS_MV_MAX
    spec, _ = random_block(rng, 1, 0, 3, 3)
    mid_y, mid_x = spec.mid
    spec.pairs = [(mid_y - 16, mid_x, spec.mv_row + 300, spec.mv_col + 2),
                  (mid_y, mid_x - 16, spec.mv_row + 1, spec.mv_col - 40)]
    assert spec.fit().reason == wm.REASON_DET
    case.add(small_window(spec.job(1, 0, 0, 4, 4), 100, 100), wm.REASON_DET)
    case.add(small_window(spec.job(0, 0, 0, 2, 4), -5, -5), wm.REASON_DET)
    case.add(small_window(spec.job(0, 2, 0, 2, 4), 4000, 2000), wm.REASON_DET)

    # det 0 without pairs
    empty = BlockSpec(6, 0, 0, 3, 2, 300, 640, -20, 12)
    case.add(small_window(empty.job(1, 0, 0, 2, 4), 2560, 1200), wm.REASON_DET)
    case.add(small_window(empty.job(0, 0, 2, 2, 2), 2560, 1200), wm.REASON_DET)

    # warpValid 0
    spec, _ = random_block(rng, 2, 0, 4, 4)
    for _ in range(4000):
        neighbors = scan_neighbors(rng, spec.mi_row, spec.mi_col, 16, 16)
        if len(neighbors) < 3:
            continue
        warp = (rng.between(4000, 8000), rng.between(5000, 9000), rng.between(-9000, 9000),
                rng.between(-9000, -4000))
        spec.pairs = pairs_for([centre_of(n) for n in neighbors], spec.mid,
                               (spec.mv_row, spec.mv_col), warp)
        shear_block = spec.fit()
        if pairs_legal(spec) and shear_block.estimate.valid and not shear_block.shear.valid:
            break
    else:
        raise RuntimeError("no shear failure found")
    case.add(small_window(spec.job(1, 0, 0, 5, 8)), wm.REASON_SHEAR)
    case.add(small_window(spec.job(0, 5, 0, 3, 8)), wm.REASON_SHEAR)
    case.notes.append("warpValid 0: warpParams %s, %s"
                      % (describe(shear_block.estimate.params), describe_shear(shear_block.shear)))

    # stale continuation naming the det-0 block
    stale = BlockSpec(1, 0, 0, 3, 3, 120, 400, 0, 0)
    case.add(small_window(stale.job(0, 0, 0, 1, 1)), wm.REASON_STALE)

    # valid block, then rectangles of six rows
    spec, block = random_block(rng, 4, 0, 2, 4)
    params = block.estimate.params
    case.add(random_margin(rng, spec.job(1, 0, 0, 5, 2), params), wm.REASON_NONE, params)
    case.add(small_window(spec.job(0, 2, 0, 6, 2)), wm.REASON_RECTANGLE)
    case.add(small_window(spec.job(0, 2, 0, 6, 2, tag=9)), wm.REASON_RECTANGLE)
    case.add(random_margin(rng, spec.job(0, 5, 0, 3, 2), params), wm.REASON_NONE, params)
    return case


# stale continuation after a miss
def case_stale():
    case = Case("stale", 83, "miss, stale continuation, resend as new block")
    rng = case.rng
    spec_a, block_a = random_block(rng, 5, 0, 4, 4)
    params_a = block_a.estimate.params
    case.add(random_margin(rng, spec_a.job(1, 0, 0, 5, 8), params_a), wm.REASON_NONE, params_a)

    missed = spec_a.job(0, 5, 0, 3, 8)
    place_window(rng, missed, params_a, 0, 0, slack=False)
    missed.win_y += 3
    assert not wm.window_hit(missed, params_a)
    case.add(missed, wm.REASON_MISS, params_a)
    need = wm.needed_window(missed, params_a)

    spec_b, block_b = random_block(rng, 6, 0, 2, 2)
    params_b = block_b.estimate.params
    case.add(random_margin(rng, spec_b.job(1, 0, 0, 2, 2), params_b), wm.REASON_NONE, params_b)

    again = spec_a.job(0, 5, 0, 3, 8)
    again.win_x, again.win_y, again.win_rows_m1, again.win_beats_m1 = need
    case.add(again, wm.REASON_STALE, params_a)

    renewed = spec_a.job(1, 5, 0, 3, 8)
    renewed.win_x, renewed.win_y, renewed.win_rows_m1, renewed.win_beats_m1 = need
    case.add(renewed, wm.REASON_NONE, params_a)

    case.add(random_margin(rng, spec_b.job(0, 0, 0, 2, 2), params_b), wm.REASON_STALE, params_b)
    return case


# full rectangles at the parameter clamps
WIDEST_SPREAD = (66, 43)


def clamped_block(rng, tag, compound, signs, position):
    # warpParams[2], [4] and [5] sit at their clamps. warpParams[3] is 4703,
    # the largest that keeps warpValid once alpha is 8192, because with alpha
    # and beta both at their clamps the shear test fails and nothing is read.
    mi_row, mi_col = position
    target = [73727, signs[0] * 4703, signs[1] * 8191, 73727]
    mid = wm.block_centre(mi_row, mi_col, 16, 16)
    for _ in range(100000):
        neighbors = scan_neighbors(rng, mi_row, mi_col, 16, 16, skip=0, split=100)[:8]
        if len(neighbors) < 4:
            continue
        warp = (rng.between(8300, 10000), signs[0] * rng.between(4600, 4800),
                signs[1] * rng.between(8300, 10000), rng.between(8300, 10000))
        noise = [(rng.between(-1, 1), rng.between(-1, 1)) for _ in neighbors]
        spec = BlockSpec(tag, 0, compound, 4, 4, mi_row, mi_col, 0, 0,
                         pairs_for([centre_of(n) for n in neighbors], mid, (0, 0), warp, noise))
        if not pairs_legal(spec):
            continue
        block = spec.fit()
        if block.reason == 0 and block.estimate.params[2:] == target:
            return spec
    raise RuntimeError("no clamped warp found")


def widest_motion(spec, row8, rows, base):
    # The MV sets the fractions of the corner positions in steps of 1/8
    # sample, and only some fractions give the largest spread of their floors.
    pairs = list(spec.pairs)
    for mv_row in range(base[0], base[0] + 8):
        for mv_col in range(base[1], base[1] + 8):
            spec.mv_row = mv_row
            spec.mv_col = mv_col
            spec.pairs = [(cy, cx, r + mv_row, c + mv_col) for cy, cx, r, c in pairs]
            block = spec.fit()
            min_x, min_y, max_x, max_y = wm.corner_bounds(spec.job(1, row8, 0, rows, 8),
                                                          block.estimate.params)
            if (max_x - min_x, max_y - min_y) == WIDEST_SPREAD:
                return block
    raise RuntimeError("no MV gives the widest spread")


def check_widest(job, params):
    # The most that a valid warp reaches, just inside the bound of 83
    # columns and 59 rows in the block specification, section 4.
    need = wm.needed_window(job, params)
    min_x, _, max_x, _ = wm.corner_bounds(job, params)
    columns = max_x - min_x + wm.FOOTPRINT
    assert (columns, need[2] + 1, need[3] + 1) == (81, 58, 7), (columns, need)
    return need, columns


def case_s3_window():
    case = Case("s3_window", 113, "8 x 5 jobs at the parameter clamps, largest window")
    rng = case.rng

    # window one row short, then the reported window as a continuation
    spec = clamped_block(rng, 10, 0, (1, -1), (64, 96))
    block = widest_motion(spec, 0, 5, (-40, 24))
    params = block.estimate.params
    first = spec.job(1, 0, 0, 5, 8)
    need, columns = check_widest(first, params)
    first.win_x, first.win_y, first.win_rows_m1, first.win_beats_m1 = need
    first.win_rows_m1 -= 1
    assert not wm.window_hit(first, params)
    case.add(first, wm.REASON_MISS, params)

    again = spec.job(0, 0, 0, 5, 8)
    again.win_x, again.win_y, again.win_rows_m1, again.win_beats_m1 = need
    case.add(again, wm.REASON_NONE, params)
    case.add(random_margin(rng, spec.job(0, 5, 0, 3, 8), params), wm.REASON_NONE, params)
    case.notes.append("final output, MV (%d, %d), warpParams %s, %s"
                      % (spec.mv_row, spec.mv_col, describe(params), describe_shear(block.shear)))
    case.notes.append("rows 0 to 4: ix4 spread %d, iy4 spread %d, %d columns and %d rows needed, "
                      "reported after a miss by one row as x %d, y %d, %d rows, %d beats"
                      % (WIDEST_SPREAD + (columns, need[2] + 1, need[0], need[1], need[2] + 1,
                                          need[3] + 1)))

    # compound, lower rectangle, window exactly as high as needed
    spec = clamped_block(rng, 11, 1, (-1, 1), (40, 128))
    block = widest_motion(spec, 3, 5, (30, -20))
    params = block.estimate.params
    job = spec.job(1, 3, 0, 5, 8)
    need, columns = check_widest(job, params)
    place_window(rng, job, params)
    assert job.win_rows_m1 == need[2] and job.win_beats_m1 == need[3]
    case.add(job, wm.REASON_NONE, params)
    case.notes.append("compound output, MV (%d, %d), warpParams %s, %s"
                      % (spec.mv_row, spec.mv_col, describe(params), describe_shear(block.shear)))
    case.notes.append("rows 3 to 7: ix4 spread %d, iy4 spread %d, %d columns and %d rows needed, "
                      "window %d rows, %d beats"
                      % (WIDEST_SPREAD + (columns, need[2] + 1, need[2] + 1, need[3] + 1)))
    return case


# full rectangles at the clamps, far plane positions
def ring_centres(rng, mid, half, count):
    # above, left and above-right of the block, as the scan order finds them
    centres = []
    for _ in range(count):
        side = rng.below(3)
        far = -(half + rng.between(2, 16))
        near = rng.between(-half, half)
        if side == 0:
            centres.append((mid[0] + far, mid[1] + near))
        elif side == 1:
            centres.append((mid[0] + near, mid[1] + far))
        else:
            centres.append((mid[0] + far, mid[1] + half + rng.between(1, 16)))
    return centres


def clamp_search(rng, tag, sub, compound, log2, position, mv, ranges, accept, tries=200000):
    # ranges: (low, high) of warpParams[2] to [5] less identity, drawn past the clamps
    mi_row, mi_col = position
    half = 2 << log2
    for _ in range(tries):
        spec = BlockSpec(tag, sub, compound, log2, log2, mi_row, mi_col, mv[0], mv[1])
        mid = spec.mid
        centres = ring_centres(rng, mid, half, rng.between(5, 8))
        warp = tuple(rng.between(low, high) for low, high in ranges)
        noise = [(rng.between(-1, 1), rng.between(-1, 1)) for _ in centres]
        spec.pairs = pairs_for(centres, mid, mv, warp, noise)
        if not pairs_legal(spec):
            continue
        block = spec.fit()
        if block.reason == 0 and accept(block):
            return spec, block
    raise RuntimeError("no warp found at the clamps")


def case_clamps():
    case = Case("clamps", 127, "8 x 5 jobs at the parameter and translation clamps, far positions")
    rng = case.rng

    # The far jobs read rows and columns past 16384, so the planes are
    # large enough that no window sample comes from an extended edge.
    case.luma = Plane(32768, 32768, 127 * 7 + 1)
    case.chroma = Plane(16384, 16384, 127 * 7 + 2)
    top = wm.WARPEDMODEL_TRANS_CLAMP - 1
    bottom = -wm.WARPEDMODEL_TRANS_CLAMP
    past = (8300, 10000)
    below = (-10000, -8300)
    layouts = [
        # diagonals at the lower clamp, beta and gamma the largest that stay valid
        ("final, diagonals at the lower clamp", 1, 0, 0, 4, (4080, 4080), (37, -52),
         (below, (-4800, -4600), (7400, 7900), below), 3,
         lambda b: b.estimate.params[2] == b.estimate.params[5] == 57345
         and (b.shear.alpha, b.shear.beta, b.shear.gamma) == (-8192, -4672, 8768)
         and b.estimate.params[:2] == [top, top]),
        # diagonals and off-diagonal warpParams[4] at the upper clamp
        ("compound, diagonals at the upper clamp", 2, 0, 1, 4, (4080, 4080), (-41, 29),
         (past, (4600, 4800), past, past), 3,
         lambda b: b.estimate.params[2:] == [73727, 4703, 8191, 73727]
         and b.estimate.params[:2] == [bottom, bottom]),
        # both off-diagonals at the upper clamp, alpha the largest beside them
        ("final 4:2:0 chroma, off-diagonals at the upper clamp", 3, 1, 0, 5, (32, 32),
         (-900, -1100), ((1900, 2050), past, past, past), 0,
         lambda b: b.estimate.params[3:] == [8191, 8191, 73727] and b.shear.alpha == 1984),
        # off-diagonals at opposite clamps, warpParams[5] at the lower clamp
        ("compound, off-diagonals at opposite clamps", 4, 0, 1, 4, (0, 4080), (60, 35),
         ((-2050, -1900), below, past, below), 0,
         lambda b: b.estimate.params[3:] == [-8191, 8191, 57345]
         and (b.shear.alpha, b.shear.delta) == (-1984, -7168)
         and b.estimate.params[0] == top),
    ]
    for what, tag, sub, compound, log2, position, mv, ranges, row8, accept in layouts:
        spec, block = clamp_search(rng, tag, sub, compound, log2, position, mv, ranges, accept)
        params = block.estimate.params
        shear = block.shear

        # within one rounding step of the warpValid limit
        assert 4 * abs(shear.alpha) + 7 * abs(shear.beta) >= 65536 - 7 * 64 or \
            4 * abs(shear.gamma) + 4 * abs(shear.delta) >= 65536 - 4 * 64, what
        job = spec.job(1, row8, 0, 5, 8)
        place_window(rng, job, params)
        case.add(job, wm.REASON_NONE, params)
        need = wm.needed_window(job, params)
        case.notes.append("%s, MiRow %d, MiCol %d, MV (%d, %d), warpParams %s, %s, window x %d, y %d, "
                          "%d rows, %d beats"
                          % (what, spec.mi_row, spec.mi_col, spec.mv_row, spec.mv_col,
                             describe(params), describe_shear(shear), job.win_x, job.win_y,
                             need[2] + 1, need[3] + 1))
    return case


# sustained stream
def case_workload():
    case = Case("workload", 97, "120 small luma jobs with tight windows")
    rng = case.rng
    for index in range(120):
        log2 = rng.choice((1, 2))
        spec, block = random_block(rng, index % 16, 0, log2, log2, compound=int(rng.chance(25)),
                                   max_pairs=rng.between(1, 8), strength=2500, outliers=5)
        side = 1 << (log2 - 1)
        job = spec.job(1, 0, 0, side, side)
        place_window(rng, job, block.estimate.params, 0, rng.below(2))
        case.add(job, wm.REASON_NONE, block.estimate.params)
    return case


# register ring companion
def case_ring_jobs():
    case = Case("ring_jobs", 101, "three short jobs for the register tests")
    rng = case.rng
    for tag, (sub, log2) in enumerate(((0, 1), (0, 2), (1, 2))):
        spec, block = random_block(rng, tag, sub, log2, log2)
        side = max(1, (1 << (log2 - 1)) >> sub)
        case.add_block(spec, block, [(0, 0, side, side)])
    return case


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def write_readme(cases):
    lines = [
        ".. =====================================================================",
        ".. README.rst  test cases generated by model/make_cases.py",
        ".. =====================================================================",
        "",
        "==========",
        "Test cases",
        "==========",
        "",
        "The files in this folder are generated by model/make_cases.py and must",
        "not be edited. Each case NAME has four files read with $readmemh.",
        "NAME.len.hex holds the numbers of command, fill and expected output",
        "beats. NAME.cmd.hex holds one command beat a line, NAME.fill.hex one fill",
        "beat a line, and NAME.exp.hex one output beat a line, whose first digit",
        "is {2'b00, pred_invalid, pred_last} followed by pred_data. Every case",
        "starts after a core reset.",
        "",
        "1 Cases",
        "=======",
        "",
        "The cases are listed below with their job and beat counts.",
        "",
    ]
    rows = []
    for case in cases:
        reasons = ", ".join("%d x%d" % (reason, count) for reason, count in sorted(case.reasons().items()))
        rows.append((case.name, str(len(case.jobs)), str(len(case.out)), reasons, case.summary))
    heads = ("Case", "Jobs", "Out beats", "Reasons", "Coverage")
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(heads)]
    rule = " ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append(" ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    lines += ["", "Reasons are given as reason x count, with 0 for a predicted job.", ""]

    lines += ["2 Reached values", "================", "",
              "The generator searches for the warps of the corner cases and checks",
              "the values below each time it runs.", ""]
    for case in cases:
        if not case.notes:
            continue
        lines.append("The case %s reaches the following." % case.name)
        lines.append("")
        for note in case.notes:
            lines.append("- %s" % note)
        lines.append("")
    with open(os.path.join(CASE_DIR, "README.rst"), "w") as f:
        f.write("\n".join(lines).rstrip() + "\n")


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    ranges = wm.Ranges()
    cases = [case_basic(), case_compound(), case_r2_divlut(), case_r3_miss(), case_r4_extreme(),
             case_r6_allfail(), case_solver(), case_invalid(), case_stale(), case_s3_window(),
             case_clamps(), case_workload(), case_ring_jobs()]
    total = 0
    for case in cases:
        case.build(ranges)
        if case.name == "r4_extreme":
            check_extremes(case)
        case.write()
        case.reread()
        size = sum(os.path.getsize(os.path.join(CASE_DIR, "%s.%s.hex" % (case.name, kind)))
                   for kind in ("len", "cmd", "fill", "exp"))
        total += size
        print("%-11s jobs %4d  cmd %5d  fill %6d  out %6d  reasons %s  %d bytes"
              % (case.name, len(case.jobs), len(case.cmd), len(case.fill), len(case.out),
                 case.reasons(), size))

    # number ranges of the block specification
    assert -48081 <= ranges.hsum[0] and ranges.hsum[1] <= 179025
    assert -6010 <= ranges.inter[0] and ranges.inter[1] <= 22378
    assert -2103516 <= ranges.vsum[0] and ranges.vsum[1] <= 4198620
    assert ranges.compound == [wm.COMPOUND_MIN, wm.COMPOUND_MAX]
    print("ranges: hsum %s, intermediate %s, vsum %s, compound %s, final before clip %s"
          % (ranges.hsum, ranges.inter, ranges.vsum, ranges.compound, ranges.final))
    write_readme(cases)
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
