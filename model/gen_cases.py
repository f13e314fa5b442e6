#!/usr/bin/env python3
"""Generates the stimulus and expected results of every bench run in tests/cases."""

import argparse
import math
import os
import random
import shutil
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rast_model as rm  # noqa: E402

GROUP = rm.GROUP_UNITS
TILE = rm.TILE_UNITS
PX = 16

MAX_BEATS = 65536
MAX_TILES = 64
MAX_PHASES = 4

# Culled triangles of the clock_gate run, each offered around a gate closing
CLOSE_TRIALS = 12

RUN_ORDER = ("full_load", "partial_load", "idle", "random", "fill_rule", "overflow",
             "backpressure", "resets", "apb", "errors", "mbist", "clock_gate")


# Stimulus building

class Stream:
    """Vertex-link beats of one phase, with triangles given in group coordinates."""

    def __init__(self, table):
        self.table = table
        self.beats = []
        self.origin = (0, 0)

    def open(self, column, row):
        self.beats.append(rm.open_beat(column, row))
        self.origin = (column, row)

    def close(self):
        self.beats.append(rm.close_beat())

    def reserved(self, payload=0):
        self.beats.append(rm.reserved_beat(payload))

    def vertex(self, die, x, y):
        self.beats.append(rm.vertex_beat(die, x, y))

    def die_point(self, die, point):
        column, row = self.origin
        return rm.inverse_transform(self.table[die], point[0] + GROUP * column, point[1] + TILE * row)

    def triangle(self, die, points, dies=None):
        dies = dies or (die, die, die)
        for vertex_die, point in zip(dies, points):
            self.vertex(vertex_die, *self.die_point(vertex_die, point))

    def fits(self, die, points):
        for point in points:
            x, y = self.die_point(die, point)
            if not (rm.fits_signed(x, 24) and rm.fits_signed(y, 24)):
                return False
        return True

    def group(self, column, row, triangles):
        self.open(column, row)
        for die, points in triangles:
            self.triangle(die, points)
        self.close()


class Phase:
    def __init__(self, stream, commit, reset_before=False):
        self.stream = stream
        self.commit = commit
        self.reset_before = reset_before


def rotation(degrees, ox, oy):
    angle = math.radians(degrees)
    cos = round(65536 * math.cos(angle))
    sin = round(65536 * math.sin(angle))
    return rm.DieEntry(cos, sin, ox, oy)


def small_rotation_table(seed):
    rng = random.Random(seed)
    table = []
    for die in range(rm.DIES):
        if die in (0, 5):
            table.append(rm.DieEntry(65536, 0, rng.randint(-40, 40) * PX, rng.randint(-40, 40) * PX))
        else:
            table.append(rotation(rng.uniform(-1.0, 1.0), rng.randint(-3000, 3000), rng.randint(-3000, 3000)))
    return table


def shift(points, dx, dy=0):
    return [(x + dx, y + dy) for x, y in points]


def centre(index):
    return PX * index + 8


# Dense traffic

def spanning_triangles(rng, count):
    """Big triangles across several tiles, each covering the whole tile row."""
    triangles = []
    for _ in range(count):
        mid = rng.randint(-600, GROUP + 600)
        half = rng.randint(1000, 2300)
        top = (mid + rng.randint(-800, 800), rng.randint(-300, 60))
        left = (mid - half, rng.randint(950, 1300))
        right = (mid + half, rng.randint(950, 1300))
        triangles.append((rng.randrange(rm.DIES), [top, left, right]))
    return triangles


def row_triangles(rng, count):
    """Triangles across the whole group row, so every partition walks the same blocks."""
    triangles = []
    for _ in range(count):
        left = (rng.randint(-2400, -200), rng.randint(-400, 1400))
        right = (GROUP + rng.randint(200, 2400), rng.randint(-400, 1400))
        apex_y = rng.choice((rng.randint(-1400, -300), rng.randint(1300, 2400)))
        apex = (rng.randint(0, GROUP), apex_y)
        triangles.append((rng.randrange(rm.DIES), [left, right, apex]))
    return triangles


def tile_triangles(rng, partition, count, margin=24):
    """Large triangles kept inside the tile of one partition."""
    low = TILE * partition + margin
    high = TILE * partition + TILE - 1 - margin
    triangles = []
    while len(triangles) < count:
        points = [(rng.randint(low, high), rng.randint(margin, TILE - 1 - margin)) for _ in range(3)]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if max(xs) - min(xs) < 500 or max(ys) - min(ys) < 500:
            continue
        triangles.append((rng.randrange(rm.DIES), points))
    return triangles


def small_triangle(rng, partition):
    x = TILE * partition + rng.randint(40, 900)
    y = rng.randint(40, 900)
    return (rng.randrange(rm.DIES), [(x, y), (x + rng.randint(40, 90), y + 10), (x + 20, y + rng.randint(40, 90))])


# Runs

def run_full_load():
    rng = random.Random(1101)
    table = small_rotation_table(1102)
    stream = Stream(table)
    origins = [(column, row) for row in (0, 1) for column in (3, 4, 5, 6, 7)]
    for column, row in origins:
        triangles = row_triangles(rng, 30) + spanning_triangles(rng, 6)
        rng.shuffle(triangles)
        stream.group(column, row, triangles)
    return [Phase(stream, commit=True)]


def run_partial_load():
    rng = random.Random(1201)
    table = small_rotation_table(1102)
    stream = Stream(table)
    origins = [(column, row) for row in (0, 1) for column in (3, 4, 5, 6, 7)]
    for column, row in origins:
        triangles = tile_triangles(rng, 2, 14) + tile_triangles(rng, 5, 14)
        rng.shuffle(triangles)
        stream.group(column, row, triangles)
    return [Phase(stream, commit=True)]


def run_idle():
    stream = Stream(rm.identity_table())
    for column in range(4):
        stream.open(column, 0)
        stream.close()
    return [Phase(stream, commit=False)]


def random_table(rng):
    table = [
        rm.DieEntry(0, 65536, 1_000_000, -2_000_000),
        rm.DieEntry(-65536, 0, -1_500_000, 700_000),
        rotation(rng.uniform(0, 360), rng.randint(-2_000_000, 2_000_000), rng.randint(-2_000_000, 2_000_000)),
        rotation(rng.uniform(0, 360), rng.randint(-2_000_000, 2_000_000), rng.randint(-2_000_000, 2_000_000)),
        rotation(rng.uniform(-3, 3), rng.randint(-2_000_000, 2_000_000), rng.randint(-2_000_000, 2_000_000)),
        rm.DieEntry(-131072, 131071, -3_000_000, 3_000_000),
        rotation(rng.uniform(0, 360), 100_000_000, -100_000_000),
        rm.DieEntry(40000, -20000, 1_500_000, 1_500_000),
    ]
    return table


def random_triangle(rng, snap):
    size = rng.choice(("tiny", "tiny", "medium", "medium", "medium", "large", "large", "huge"))
    span = {"tiny": 160, "medium": 3200, "large": 12000, "huge": 20000}[size]
    cx = rng.randint(-2000, GROUP + 2000)
    cy = rng.randint(-1500, TILE + 1500)
    points = [(cx + rng.randint(-span, span) // 2, cy + rng.randint(-span, span) // 2) for _ in range(3)]
    if snap:
        grid = rng.choice((0, 8))
        points = [(16 * (x // 16) + grid, 16 * (y // 16) + grid) for x, y in points]
    return points


def run_random():
    rng = random.Random(1401)
    table = random_table(rng)
    stream = Stream(table)
    for group_index in range(24):
        if group_index == 23:
            column, row = 12207, -97657
        else:
            column, row = rng.randint(-300, 300), rng.randint(-2000, 2000)
        stream.open(column, row)
        for _ in range(rng.randint(6, 18)):
            snap = rng.random() < 0.3
            points = random_triangle(rng, snap)
            if snap:
                candidates = [0, 1]
            elif group_index == 23:
                candidates = [6]
            else:
                candidates = [0, 1, 2, 3, 4, 5, 7]
            candidates = [d for d in candidates if stream.fits(d, points)]
            if not candidates:
                continue
            stream.triangle(rng.choice(candidates), points)
        stream.close()
    return [Phase(stream, commit=True)]


def fill_rule_cases():
    """Tile-local triangles per partition, one list per group."""
    small = [(8, 8), (40, 8), (8, 40)]
    small_reversed = [(264, 8), (264, 40), (296, 8)]
    on_centres = [(centre(30), centre(30)), (centre(36), centre(33)), (centre(32), centre(41))]
    top_edge = [(0, 40), (64, 40), (0, 104)]
    bottom_edge = [(0, 24), (64, 88), (0, 88)]
    left_edge = [(40, 0), (104, 0), (40, 64)]
    right_edge = [(24, 0), (88, 0), (88, 64)]
    square_lower = [(8, 8), (136, 8), (136, 136)]
    square_upper = [(8, 8), (136, 136), (8, 136)]
    slope_first = [(centre(2), centre(2)), (centre(34), centre(18)), (centre(34), centre(2))]
    slope_second = [(centre(2), centre(2)), (centre(2), centre(18)), (centre(34), centre(18))]

    group_a = {
        0: [small, small_reversed, on_centres],
        1: [top_edge, shift(bottom_edge, 512, 512)],
        2: [left_edge, shift(right_edge, 512, 512)],
        3: [square_lower, shift(slope_first, 400, 300)],
        4: [square_upper, shift(slope_second, 400, 300)],
        5: [square_lower, square_upper, shift(slope_first, 400, 300), shift(slope_second, 400, 300)],
        6: [shift(top_edge, 5, 3), shift(left_edge, 600, 0)],
        7: [shift(small, 1000, 1000), [(1016, 1016), (1040, 1016), (1016, 1040)]],
    }

    column_line = [(200, 0), (201, 0), (200, 1000)]
    empty_sliver = [(4, 0), (1004, 1000), (1010, 1000)]
    needle = [(100, 600), (900, 608), (100, 609)]
    facing = []
    for n, (bx, by) in enumerate([(0, 0), (2, 0), (4, 0), (6, 0), (1, 2), (3, 2), (5, 2), (7, 2)]):
        x0 = 128 * bx
        y0 = 128 * by
        if n % 2 == 0:
            facing.append([(x0, y0), (x0 + 64, y0), (x0 + 64, y0 + 128)])
        else:
            facing.append([(x0 + 64, y0), (x0 + 64, y0 + 128), (x0 + 128, y0)])
    facing_rows = []
    for n, (bx, by) in enumerate([(0, 4), (1, 5), (2, 4), (3, 5), (4, 4), (5, 5), (6, 4), (7, 5)]):
        x0 = 128 * bx
        y0 = 128 * by
        if n % 2 == 0:
            facing_rows.append([(x0, y0 + 64), (x0 + 128, y0 + 64), (x0, y0)])
        else:
            facing_rows.append([(x0, y0 + 64), (x0 + 128, y0 + 64), (x0 + 128, y0 + 128)])
    sloped = []
    for n in range(8):
        x0 = 128 * n
        y0 = 128 * 7
        if n % 2 == 0:
            sloped.append([(x0, y0), (x0 + 100, y0), (x0, y0 + 120)])
        else:
            sloped.append([(x0 + 120, y0 + 120), (x0 + 20, y0 + 120), (x0 + 120, y0)])

    group_b = {
        0: [column_line],
        1: [empty_sliver],
        2: facing,
        3: facing_rows + sloped,
        4: [needle, [(600, 100), (603, 100), (601, 900)]],
        5: list(reversed(facing)),
        6: [],
        7: [[(16, 16), (17, 16), (16, 17)]],
    }
    return group_a, group_b


def block_edge_cases():
    """Left, right, top and bottom edges through the pixel centres of every
    column and row of a block, each as every edge index of its triangle and
    in both vertex orders. Each triangle stays inside a block of its own, so
    the pixels on its edge show the fill rule alone."""
    cases = []
    for side in ("left", "right", "top", "bottom"):
        for position in range(8):
            for rotation in range(3):
                for reverse in (False, True):
                    cases.append((side, position, rotation, reverse))

    triangles = {p: [] for p in range(rm.PARTITIONS)}
    for n, (side, position, rotation, reverse) in enumerate(cases):
        part = n % rm.PARTITIONS
        block = n // rm.PARTITIONS
        x0 = 128 * (block % 8)
        y0 = 128 * (2 * (block // 8))
        line = 16 * position + 8
        if side == "left":
            points = [(x0 + line, y0), (x0 + line, y0 + 127), (x0 + 127, y0 + 64)]
        elif side == "right":
            points = [(x0 + line, y0), (x0 + line, y0 + 127), (x0, y0 + 64)]
        elif side == "top":
            points = [(x0, y0 + line), (x0 + 127, y0 + line), (x0 + 64, y0 + 127)]
        else:
            points = [(x0, y0 + line), (x0 + 127, y0 + line), (x0 + 64, y0)]
        points = points[rotation:] + points[:rotation]
        if reverse:
            points.reverse()
        triangles[part].append(points)
    return triangles


def run_fill_rule():
    table = rm.identity_table()
    stream = Stream(table)
    group_a, group_b = fill_rule_cases()
    for column, cases in ((0, group_a), (1, group_b)):
        stream.open(column, 0)
        for p in range(rm.PARTITIONS):
            for points in cases[p]:
                stream.triangle(0, shift(points, TILE * p))
        stream.close()

    # 1,000-pixel sliver, sent in both groups that it touches
    sliver = [(2 * GROUP + 320, 100), (2 * GROUP + 320 + 16000, 900), (2 * GROUP + 320 + 16000, 948)]
    for column in (2, 3):
        stream.open(column, 0)
        stream.triangle(0, shift(sliver, -GROUP * column))
        stream.close()

    # Extent limit at exactly 1,024 pixels
    kept = [(16, 200), (16 + 16384, 296), (16, 392)]
    kept_tall = [(3000, -15000), (3100, 1000 + 384), (3160, 1000 + 384)]
    dropped = [(16, 500), (16 + 16400, 560), (16, 620)]
    dropped_by_one = [(16, 700), (16 + 16385, 760), (16, 820)]
    dropped_tall = [(5000, -15100), (5100, 1300), (5160, 1300)]
    for column in (4, 5, 6):
        stream.open(column, 0)
        local = -GROUP * (column - 4)
        stream.triangle(0, shift(kept, local))
        if column == 4:
            stream.triangle(0, kept_tall)
            stream.triangle(0, dropped)
            stream.triangle(0, dropped_by_one)
            stream.triangle(0, dropped_tall)
        stream.close()

    # Tile corners and a negative origin
    stream.open(-1, -1)
    stream.triangle(0, [(TILE, 0), (3 * TILE, 0), (TILE, TILE)])
    stream.triangle(0, [(6 * TILE, TILE), (5 * TILE, 0), (6 * TILE, 0)])
    stream.triangle(0, [(-TILE, -TILE), (centre(40), centre(20)), (-TILE, centre(20))])
    stream.close()

    stream.open(0, 1)
    for p, cases in block_edge_cases().items():
        for points in cases:
            stream.triangle(0, shift(points, TILE * p))
    stream.close()
    return [Phase(stream, commit=False)]


def overflow_cells(rng, count):
    cells = list(range(512))
    rng.shuffle(cells)
    triangles = []
    for cell in cells[:count]:
        x0 = 64 * (cell % 16)
        y0 = 32 * (cell // 16)
        shape = cell % 3
        if shape == 0:
            points = [(x0 + 8, y0 + 8), (x0 + 41, y0 + 8), (x0 + 8, y0 + 25)]
        elif shape == 1:
            points = [(x0 + 60, y0 + 4), (x0 + 60, y0 + 30), (x0 + 20, y0 + 30)]
        else:
            points = [(x0 + 4, y0 + 4), (x0 + 60, y0 + 4), (x0 + 30, y0 + 30)]
        assert all(x0 <= x < x0 + 64 and y0 <= y < y0 + 32 for x, y in points)
        assert rm.rasterize(points)[0].any()
        triangles.append(points)
    return triangles


def run_overflow():
    rng = random.Random(1601)
    stream = Stream(rm.identity_table())
    part = 6
    for column, count in ((0, 256), (1, 257), (2, 512)):
        stream.open(column, 0)
        for points in overflow_cells(rng, count):
            stream.triangle(0, shift(points, TILE * part))
        if column == 2:
            stream.triangle(0, small_triangle(rng, 1)[1])
        stream.close()
    stream.open(3, 0)
    stream.close()
    stream.open(4, 0)
    for points in overflow_cells(rng, 3):
        stream.triangle(0, shift(points, TILE * part))
    stream.close()

    # Lists that close with 128 to 255 triangles, on both lists: 200 and the
    # 150 after a full pass land on list 1, and 180 on list 0
    for column, count in ((5, 200), (6, 406), (7, 180)):
        stream.open(column, 0)
        for points in overflow_cells(rng, count):
            stream.triangle(0, shift(points, TILE * part))
        stream.close()
    return [Phase(stream, commit=False)]


def run_backpressure():
    rng = random.Random(1701)
    stream = Stream(rm.identity_table())
    part = 1
    others = [p for p in range(rm.PARTITIONS) if p != part]
    stream.group(0, 0, tile_triangles(rng, part, 24) + [small_triangle(rng, p) for p in others])
    stream.group(1, 0, [small_triangle(rng, part)])
    for column in (2, 3, 4):
        stream.group(column, 0, [small_triangle(rng, p) for p in others])
    stream.group(5, 0, tile_triangles(rng, part, 3) + [small_triangle(rng, 0)])
    return [Phase(stream, commit=False)]


def moderate_groups(rng, stream, origins, count):
    for column, row in origins:
        triangles = spanning_triangles(rng, count // 2)
        for p in range(rm.PARTITIONS):
            triangles.append(small_triangle(rng, p))
        rng.shuffle(triangles)
        stream.group(column, row, triangles)


def run_resets():
    rng = random.Random(1801)
    table0 = small_rotation_table(1802)
    table3 = small_rotation_table(1803)

    phase0 = Stream(table0)
    moderate_groups(rng, phase0, [(c, 2) for c in range(8)], 12)

    # The first beats after the reset are vertices at the origin (0, 0)
    phase1 = Stream(table0)
    for _ in range(3):
        phase1.triangle(rng.randrange(rm.DIES), tile_triangles(rng, rng.randrange(8), 1)[0][1])
    phase1.close()
    moderate_groups(rng, phase1, [(c, 3) for c in range(3)], 12)

    phase2 = Stream(table0)
    moderate_groups(rng, phase2, [(c, 4) for c in range(6)], 12)

    phase3 = Stream(table3)
    moderate_groups(rng, phase3, [(c, 5) for c in range(3)], 12)

    return [Phase(phase0, commit=True), Phase(phase1, commit=False, reset_before=True),
            Phase(phase2, commit=False), Phase(phase3, commit=True)]


def run_apb():
    rng = random.Random(1901)
    table_a = small_rotation_table(1902)
    table_b = list(table_a)
    table_b[2] = rm.DieEntry(table_a[2].cos, table_a[2].sin, table_a[2].ox + 5 * PX + 3, table_a[2].oy - 7 * PX)
    table_b[5] = rotation(2.5, -1000, 2000)
    table_b[7] = rotation(-1.5, 4000, -700)

    phase0 = Stream(table_a)
    moderate_groups(rng, phase0, [(c, 0) for c in range(4)], 10)
    phase0.group(4, 0, spanning_triangles(rng, 40))
    phase0.group(5, 0, spanning_triangles(rng, 40))

    phase1 = Stream(table_b)
    moderate_groups(rng, phase1, [(c, 1) for c in range(4)], 10)
    return [Phase(phase0, commit=True), Phase(phase1, commit=True)]


def run_errors():
    rng = random.Random(2001)
    table = small_rotation_table(2002)
    stream = Stream(table)

    def good():
        return small_triangle(rng, rng.randrange(8))

    stream.open(0, 0)
    stream.triangle(*good())
    die, points = good()
    stream.triangle(die, points, dies=(3, 3, 4))
    stream.triangle(*good())
    stream.close()

    # Orphans: one vertex before an open, two before a close
    die, points = good()
    stream.vertex(die, *stream.die_point(die, points[0]))
    stream.open(1, 0)
    stream.triangle(*good())
    die, points = good()
    stream.vertex(die, *stream.die_point(die, points[0]))
    stream.vertex(die, *stream.die_point(die, points[1]))
    stream.close()

    stream.open(2, 0)
    stream.triangle(*good())
    stream.triangle(1, [(100, 100), (100 + 16500, 200), (300, 400)])
    stream.reserved(0x1234_5678_9ABC)
    stream.triangle(*good())
    stream.triangle(2, [(-20000, -9000), (-19000, -9000), (-19500, -8000)])
    for n in range(8):
        die, points = good()
        stream.triangle(die, points, dies=(n % 8, (n + 1) % 8, n % 8))
    stream.triangle(*good())
    for n in range(8):
        stream.triangle(n, [(-9000 + 100 * n, 200), (9000, 300), (0, 500)])
    stream.triangle(*good())
    stream.reserved()
    stream.close()

    stream.open(3, 0)
    for _ in range(4):
        stream.triangle(*good())
    stream.close()
    return [Phase(stream, commit=True)]


def run_mbist():
    rng = random.Random(2101)
    table = small_rotation_table(2102)
    phase0 = Stream(table)
    moderate_groups(rng, phase0, [(c, 0) for c in range(6)], 14)
    phase1 = Stream(table)
    moderate_groups(rng, phase1, [(c, 1) for c in range(4)], 12)
    return [Phase(phase0, commit=True), Phase(phase1, commit=False)]


def run_clock_gate():
    rng = random.Random(2201)
    phase0 = Stream(rm.identity_table())
    phase0.group(0, 0, tile_triangles(rng, 3, 12) + [small_triangle(rng, 6)])
    phase0.open(1, 0)
    phase0.close()
    phase1 = Stream(rm.identity_table())
    phase1.group(2, 0, [small_triangle(rng, 6), small_triangle(rng, 3)])
    phase1.group(3, 0, [small_triangle(rng, 0)])

    # Top gate, identity table: a group whose first vertex is offered with
    # the gate closed, an empty group whose close is, then culled triangles
    # behind an open each, one die apiece, and a reserved beat
    top = random.Random(2202)
    phase2 = Stream(rm.identity_table())
    phase2.group(4, 0, [small_triangle(top, 2), small_triangle(top, 5)])
    phase2.group(5, 0, [])
    for trial in range(CLOSE_TRIALS):
        phase2.open(0, 0)
        phase2.triangle(trial % rm.DIES, [(200 + 37 * trial, -3000), (700, -2900), (400, -2400)])
    phase2.reserved(0x0C10_5ED0)

    # Top gate, a committed table after rst_n alone: vertices at the origin
    # first, larger triangles for partition 5, and group (0, 0) last, so that the
    # phase can be sent again with the same result
    phase3 = Stream(small_rotation_table(2203))
    phase3.triangle(*small_triangle(top, 0))
    phase3.triangle(*small_triangle(top, 4))
    phase3.close()
    phase3.group(1, 0, tile_triangles(top, 5, 6) + [small_triangle(top, 2)])
    phase3.group(0, 0, [small_triangle(top, 3)])
    return [Phase(phase0, commit=False), Phase(phase1, commit=False), Phase(phase2, commit=False),
            Phase(phase3, commit=True, reset_before=True)]


RUNS = {
    "full_load": run_full_load,
    "partial_load": run_partial_load,
    "idle": run_idle,
    "random": run_random,
    "fill_rule": run_fill_rule,
    "overflow": run_overflow,
    "backpressure": run_backpressure,
    "resets": run_resets,
    "apb": run_apb,
    "errors": run_errors,
    "mbist": run_mbist,
    "clock_gate": run_clock_gate,
}


# Expected results

class PhaseResult:
    def __init__(self, core, phase):
        self.beats = len(phase.stream.beats)
        self.table = list(core.active)
        self.commit = phase.commit
        self.tiles = [list(core.tiles(p)) for p in range(rm.PARTITIONS)]
        self.blocks = core.blocks()
        self.counters = dict(core.counters)
        self.error = core.error
        self.vtx = list(phase.stream.beats)

    def meta(self):
        words = [self.beats]
        words += [len(t) for t in self.tiles]
        words += self.blocks
        words += [self.counters[name] for name in rm.COUNTER_NAMES]
        words += [self.error, 1 if self.commit else 0]
        return words


def simulate(name, phases, block_cols):
    core = rm.Core(block_cols)
    results = []
    for phase in phases:
        if phase.reset_before:
            core.core_reset()
        if phase.commit:
            core.commit(phase.stream.table)
        else:
            assert phase.stream.table == core.active, name + ": phase table is not the active one"
        core.start_phase()
        core.accept_stream(phase.stream.beats)
        assert not core.pending, name + ": phase ends with pending vertices"
        for part in core.partitions:
            assert part.tile_triangles == 0, name + ": triangles after the last close"
        results.append(PhaseResult(core, phase))
    return results


def check_run(name, results):
    """Limits of the file contract and what each run is meant to contain."""
    assert 1 <= len(results) <= MAX_PHASES
    for result in results:
        assert 0 < result.beats <= MAX_BEATS
        counts = {len(t) for t in result.tiles}
        assert len(counts) == 1 and 0 < counts.pop() <= MAX_TILES

    first = results[0]
    if name == "full_load":
        for p in range(rm.PARTITIONS):
            lane = first.tiles[p]
            assert not any(tile.blank for tile in lane), "full_load: blank tile on lane %d" % p
            assert first.blocks[p] >= 300 * len(lane), "full_load: partition %d is not dense" % p
        assert first.error == 0
    elif name == "partial_load":
        for p in range(rm.PARTITIONS):
            busy = p in (2, 5)
            assert (first.blocks[p] > 0) == busy
            assert all(tile.blank != busy for tile in first.tiles[p])
    elif name == "idle":
        assert sum(first.blocks) == 0
    elif name == "fill_rule":
        assert first.counters["DROP_OVERSIZE"] == 3 and first.error == rm.ERROR_OVERSIZE
    elif name == "overflow":
        assert [tile.triangles for tile in first.tiles[6]] == [256, 257, 512, 0, 3, 200, 406, 180]
    elif name == "backpressure":
        lane = first.tiles[1]
        assert [tile.blank for tile in lane] == [False, False, True, True, True, False]
    elif name == "errors":
        assert first.error == 0xF
        assert first.counters["DROP_DIE"] == 9 and first.counters["DROP_OVERSIZE"] == 9
        assert first.counters["DROP_ORPHAN"] == 3
    elif name == "clock_gate":
        assert not first.tiles[3][0].blank and first.tiles[3][1].blank
        gate = results[2]
        assert gate.counters["CULLED"] == CLOSE_TRIALS and gate.counters["TRIANGLES"] == 2
        assert gate.error == rm.ERROR_BAD_KIND
        assert [tile.blank for tile in results[3].tiles[5]] == [True, False, True]


# Files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def write_phase(folder, result):
    os.makedirs(folder)
    write_lines(os.path.join(folder, "meta.hex"), result.meta(), 8)
    write_lines(os.path.join(folder, "vtx.hex"), result.vtx, 16)
    registers = [value for entry in result.table for value in entry.registers()]
    write_lines(os.path.join(folder, "die.hex"), registers, 8)
    for p in range(rm.PARTITIONS):
        lines = []
        for tile in result.tiles[p]:
            lines.append(1 if tile.blank else 0)
            lines.extend(tile.words())
        write_lines(os.path.join(folder, "tiles_p%d.hex" % p), lines, 16)


README_HEAD = """\
Bench run cases
===============

Everything under ``tests/cases`` is generated by ``model/gen_cases.py`` from the
reference model in ``model/rast_model.py``, including this file. Never edit it by
hand. To regenerate it after a change of the model or of a run, type::

    python3 model/gen_cases.py

from the top of the repository (NumPy is needed). The seeds are fixed, so the
output is the same on every machine. The block counts assume ``BLOCK_COLS`` = {block_cols}.
Run ``python3 model/gen_cases.py --block-cols 4`` if the partition is built with
4-pixel blocks.

Each run has one folder with a folder ``phase<k>`` for every vertex stream that
is sent with one committed die table. The testbench performs what happens
between two phases. All files are hex with one value a line, for ``$readmemh``.

================== =============================================================
file               contents
================== =============================================================
``meta.hex``       32-bit words: [0] vertex beats N, [1..8] tiles on lanes 0 to 7,
                   [9..16] blocks walked by partitions 0 to 7, [17] DROP_OVERSIZE,
                   [18] DROP_DIE, [19] DROP_ORPHAN, [20] CULLED, [21] TRIANGLES,
                   [22] ERROR bits set in the phase, [23] 1 when ``die.hex`` is
                   written and committed before the phase. Counts are for the
                   phase alone.
``vtx.hex``        N vertex-link beats (``vtx_data``), 16 digits
``die.hex``        COS, SIN, OX and OY of dies 0 to 7, sign-extended to 32 bits.
                   With [23] = 0 it holds the table that is already active
``tiles_p<p>.hex`` for every tile of lane p, a flag word (bit 0 blank) and the
                   64 ``cov_data`` words of beats 0 to 63 (zero for a blank tile,
                   which is sent as one beat)
================== =============================================================

Runs
----
"""

RUN_NOTES = {
    "full_load": "Ten groups of large triangles. Most span the whole group row, "
                 "so that every partition walks about the same several hundred "
                 "blocks a tile, and a few are two to four tiles wide. Every die "
                 "has a small rotation or offset in the committed table.",
    "partial_load": "The table and group origins of full_load, with dense tiles for "
                    "partitions 2 and 5 only. The other six lanes get blank tiles.",
    "idle": "Four empty groups with the identity table.",
    "random": "Random triangles of every size over all eight dies, with random "
              "rotations, two scaled dies, negative coordinates and random group "
              "origins. About a third of them have their vertices snapped to pixel "
              "centres or corners on dies 0 and 1, whose 90 and 180 degree rotations "
              "are exact. The last group lies far from the panel origin and uses "
              "die 6. Some triangles are culled and a few are dropped as oversize.",
    "fill_rule": "The identity table is active. In group 0 each tile holds its own "
                 "hand-made cases: small triangles in both orientations and with "
                 "vertices on pixel centres (tile 0), top and bottom edges through "
                 "pixel centres (tile 1), left and right edges (tile 2), and two pairs "
                 "of triangles that share an edge, one triangle of each pair in tile 3 "
                 "and the other in tile 4, with both pairs together in tile 5. In "
                 "group 1, tile 0 has a one-pixel column, tile 1 a sliver that walks "
                 "64 blocks and covers nothing, tiles 2, 3 and 5 one-block triangles "
                 "with opposite edge directions back to back, and tile 4 two needles. "
                 "Groups 2 and 3 carry a 1,000-pixel sliver, and groups 4 to 6 a "
                 "triangle exactly 1,024 pixels wide, which is kept. Group 4 also "
                 "has one exactly 1,024 pixels tall (kept) and three just over the "
                 "limit, which are dropped with OVERSIZE. Group (-1, -1) has "
                 "vertices on tile corners. In the last group, group (0, 1), every "
                 "column and row of a block has a left, right, top and bottom edge "
                 "through its pixel centres, as each of the three edges of a "
                 "triangle and in both vertex orders, one triangle a block.",
    "overflow": "Partition 6 gets tiles of 256, 257 and 512 one-block triangles, "
                "each covering pixels that no other triangle covers, then an empty "
                "group, a tile of three triangles and tiles of 200, 406 and 180, "
                "whose last lists close with 128 to 255 triangles.",
    "backpressure": "Lane 1 is the one to stall. Its tile 0 is long (24 large "
                    "triangles), tile 1 holds one small triangle, tiles 2 to 4 are "
                    "blank while the other partitions get traffic, and tile 5 is "
                    "dense again.",
    "resets": "Phase 0 is cut by rst_n. The partial table that is written before "
              "that reset can be taken from phase 3. Phase 1 begins with three "
              "triangles at the origin (0, 0) before its first close, with the "
              "table of phase 0. Phase 2 runs through a presetn pulse. Phase 3 "
              "commits a new table.",
    "apb": "Table A in phase 0, whose last two groups are dense, so that the "
           "partitions are still busy when table B is committed. Table B differs "
           "in dies 2, 5 and 7.",
    "errors": "Die mismatches (one alone and a burst of eight), an orphan vertex "
              "before an open and two before a close, oversize triangles (one alone "
              "and a burst of eight), two reserved beats between triangles, one "
              "culled triangle and good triangles between them.",
    "mbist": "Phase 0 traffic, during which BIST_START is refused, and phase 1 "
             "traffic after MBIST with the same table.",
    "clock_gate": "Partition 3 has a dense tile in group 0, followed by an empty "
                  "group. Phase 1 follows a pause and sends to partitions 6, 3 and 0. "
                  "Phases 2 and 3 are for the top's clock gate. Phase 2 has a group of "
                  "two small triangles and an empty group, then %d culled triangles, each behind an "
                  "open of group (0, 0) and each on its own die, and a reserved beat at "
                  "the end. Phase 3 follows rst_n alone and commits a table with small "
                  "rotations. It begins with two triangles at the origin (0, 0) before "
                  "its first close, has six larger triangles for partition 5 in group (1, 0), "
                  "and ends with group (0, 0), so that it can be sent again with the "
                  "same tiles." % CLOSE_TRIALS,
}


def write_readme(path, block_cols, all_results):
    text = README_HEAD.format(block_cols=block_cols)
    for name in RUN_ORDER:
        text += "\n%s\n%s\n\n%s\n" % (name, "~" * len(name), textwrap.fill(RUN_NOTES[name], 79))
    text += "\nSizes\n-----\n\n"
    text += textwrap.fill("Tiles are per lane. Blocks are those walked by partitions 0 "
                          "to 7, which is roughly the number of cycles that each "
                          "partition needs.", 79) + "\n\n"
    header = ("run", "phase", "beats", "tiles", "blocks per partition", "commit", "ERROR")
    rows = []
    for name in RUN_ORDER:
        for k, result in enumerate(all_results[name]):
            rows.append((name, str(k), str(result.beats), str(len(result.tiles[0])),
                          " ".join(str(b) for b in result.blocks),
                          "yes" if result.commit else "no", "0x%x" % result.error))
    widths = [max(len(header[i]), max(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    text += "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--block-cols", type=int, default=8, choices=(4, 8))
    args = parser.parse_args()

    all_results = {}
    for name in RUN_ORDER:
        results = simulate(name, RUNS[name](), args.block_cols)
        check_run(name, results)
        all_results[name] = results

    # Other checks keep their own inputs under tests/cases, so only the
    # bench runs' folders are replaced.
    out = os.path.normpath(args.out)
    for name in RUN_ORDER:
        if os.path.isdir(os.path.join(out, name)):
            shutil.rmtree(os.path.join(out, name))
    os.makedirs(out, exist_ok=True)
    for name in RUN_ORDER:
        for k, result in enumerate(all_results[name]):
            write_phase(os.path.join(out, name, "phase%d" % k), result)
    write_readme(os.path.join(out, "README.rst"), args.block_cols, all_results)


if __name__ == "__main__":
    main()
