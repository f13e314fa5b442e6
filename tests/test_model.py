"""Hand-worked checks of the reference model against the rasterization and binning rules."""

import filecmp
import os
import random
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rast_model as rm  # noqa: E402


def covered(vertices, block_cols=8):
    coverage, _ = rm.rasterize(vertices, block_cols)
    return {(int(i), int(j)) for j, i in np.argwhere(coverage)}


def blocks(vertices, block_cols=8):
    return rm.rasterize(vertices, block_cols)[1]


def run_core(beats, table=None):
    core = rm.Core()
    if table is not None:
        core.commit(table)
    core.accept_stream(beats)
    return core


def identity_vertices(points, die=0):
    return [rm.vertex_beat(die, x, y) for x, y in points]


# Fill rule, pixel (i, j) = column i, row j, centre (16 i + 8, 16 j + 8)

def test_small_triangle_on_pixel_centres():
    # Vertices on the centres of pixels (0, 0), (2, 0) and (0, 2). The top and
    # left edges keep their centres and the diagonal x + y = 48 drops its own.
    expected = {(0, 0), (1, 0), (0, 1)}
    assert covered([(8, 8), (40, 8), (8, 40)]) == expected
    assert covered([(8, 8), (8, 40), (40, 8)]) == expected
    assert blocks([(8, 8), (40, 8), (8, 40)]) == 1


def test_top_edge_through_centres():
    # Top edge on row 2, diagonal x + y = 104
    expected = {(0, 2), (1, 2), (2, 2), (3, 2),
                (0, 3), (1, 3), (2, 3),
                (0, 4), (1, 4),
                (0, 5)}
    assert covered([(0, 40), (64, 40), (0, 104)]) == expected


def test_bottom_edge_through_centres():
    # Bottom edge on row 5 is not top-left, so row 5 stays empty
    expected = {(0, 2),
                (0, 3), (1, 3),
                (0, 4), (1, 4), (2, 4)}
    assert covered([(0, 24), (64, 88), (0, 88)]) == expected


def test_left_edge_through_centres():
    # Left edge on column 2 keeps it
    expected = {(2, 0), (2, 1), (2, 2), (2, 3),
                (3, 0), (3, 1), (3, 2),
                (4, 0), (4, 1),
                (5, 0)}
    assert covered([(40, 0), (104, 0), (40, 64)]) == expected


def test_right_edge_through_centres():
    # Right edge on column 5 drops it
    expected = {(2, 0),
                (3, 0), (3, 1),
                (4, 0), (4, 1), (4, 2)}
    assert covered([(24, 0), (88, 0), (88, 64)]) == expected


def test_shared_diagonal_covers_every_pixel_once():
    # Square from centre (0, 0) to centre (8, 8), split on the diagonal through
    # the centres of (0, 0) .. (7, 7). The lower triangle holds the diagonal
    # because there it is a left edge.
    lower = covered([(8, 8), (136, 8), (136, 136)])
    upper = covered([(8, 8), (136, 136), (8, 136)])
    assert lower == {(i, j) for i in range(8) for j in range(8) if i >= j}
    assert upper == {(i, j) for i in range(8) for j in range(8) if j > i}
    assert len(lower) == 36 and len(upper) == 28


def test_shared_edges_never_overlap_or_leave_holes():
    rng = random.Random(7)
    for _ in range(300):
        snap = rng.random() < 0.5

        def point():
            x, y = rng.randint(0, 1023), rng.randint(0, 1023)
            if snap:
                x, y = 16 * (x // 16) + 8, 16 * (y // 16) + 8
            return x, y

        a, b, c, d = point(), point(), point(), point()
        # a and d on opposite sides of b-c make a quadrilateral split on b-c
        side_a = (c[0] - b[0]) * (a[1] - b[1]) - (c[1] - b[1]) * (a[0] - b[0])
        side_d = (c[0] - b[0]) * (d[1] - b[1]) - (c[1] - b[1]) * (d[0] - b[0])
        if side_a * side_d >= 0:
            continue
        first = rm.rasterize([a, b, c])[0]
        second = rm.rasterize([d, c, b])[0]
        assert not (first & second).any()


def scalar_coverage(vertices):
    (x0, y0), (x1, y1), (x2, y2) = vertices
    if (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0) < 0:
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
    edges = [((x0, y0), (x1, y1)), ((x1, y1), (x2, y2)), ((x2, y2), (x0, y0))]
    result = set()
    for j in range(64):
        for i in range(64):
            x, y = 16 * i + 8, 16 * j + 8
            inside = True
            for (xa, ya), (xb, yb) in edges:
                a, b = ya - yb, xb - xa
                value = a * (x - xa) + b * (y - ya)
                if not (value > 0 or (value == 0 and (a > 0 or (a == 0 and b > 0)))):
                    inside = False
            if inside:
                result.add((i, j))
    return result


def test_clipped_walk_matches_every_pixel_of_the_tile():
    rng = random.Random(11)
    for _ in range(40):
        vertices = [(rng.randint(-300, 1300), rng.randint(-300, 1300)) for _ in range(3)]
        if rng.random() < 0.5:
            vertices = [(16 * (x // 16) + 8, 16 * (y // 16) + 8) for x, y in vertices]
        expected = scalar_coverage(vertices)
        if (vertices[1][0] - vertices[0][0]) * (vertices[2][1] - vertices[0][1]) == \
                (vertices[1][1] - vertices[0][1]) * (vertices[2][0] - vertices[0][0]):
            expected = set()
        assert covered(vertices) == expected


def test_full_tile_split_on_diagonal():
    first = rm.rasterize([(0, 0), (1024, 0), (1024, 1024)])[0]
    second = rm.rasterize([(0, 0), (1024, 1024), (0, 1024)])[0]
    assert not (first & second).any()
    assert (first | second).all()


def test_zero_area_covers_nothing():
    coverage, walked = rm.rasterize([(8, 8), (40, 8), (72, 8)])
    assert not coverage.any() and walked == 0


def test_sliver_between_centres_walks_blocks_and_covers_nothing():
    # x - y stays between 4 and 10, and every centre has x - y a multiple of 16
    coverage, walked = rm.rasterize([(4, 0), (1004, 1000), (1010, 1000)])
    assert not coverage.any()
    assert walked == 8 * 8


# Blocks walked

def test_blocks_of_bounding_box():
    # Centres of columns and rows 0 to 9
    vertices = [(8, 8), (152, 8), (8, 152)]
    assert blocks(vertices, 8) == 2 * 2
    assert blocks(vertices, 4) == 3 * 2


def test_no_block_outside_pixel_centres():
    # xmax = 7 lies left of the first centre, xmin = 1017 right of the last one
    assert blocks([(-100, 8), (7, 8), (-100, 400)]) == 0
    assert blocks([(1017, 8), (1100, 8), (1100, 400)]) == 0
    assert blocks([(-100, 8), (8, 8), (-100, 400)]) == 4


# Coverage link words

def test_word_and_bit_of_a_pixel():
    # Pixel (10, 17) lies in block row 2 and block column 1, at row 1 and column 2 inside
    coverage = np.zeros((64, 64), dtype=bool)
    coverage[17, 10] = True
    words = rm.tile_words(coverage)
    assert words[17] == 1 << 10
    assert sum(1 for w in words if w) == 1
    assert (rm.coverage_from_words(words) == coverage).all()


def test_blank_tile_on_close():
    core = run_core([rm.open_beat(0, 0), rm.close_beat()])
    for p in range(8):
        (tile,) = core.tiles(p)
        assert tile.blank and tile.words() == [0] * 64


# Transform

def test_transform_by_hand():
    # 30 degrees: c = round(65536 cos 30) = 56756, s = 32768.
    # c x - s y + 32768 = 90,809,600 - 10,485,760 + 32,768 = 80,356,608 and
    # 80,356,608 >>> 16 = 1226. s x + c y + 32768 = 70,623,488 >>> 16 = 1077.
    entry = rm.DieEntry(56756, 32768, 160, -48)
    assert rm.transform(entry, 1600, 320) == (1226 + 160, 1077 - 48)


def test_transform_rounds_down_after_the_half():
    # c = 0.75. -1.5 units rounds to -1, -2.25 to -2 (an arithmetic shift, not a truncation)
    entry = rm.DieEntry(49152, 0, 0, 0)
    assert rm.transform(entry, -2, 0) == (-1, 0)
    assert rm.transform(entry, -3, 0) == (-2, 0)
    assert rm.transform(entry, 2, 0) == (2, 0)


def test_transform_quarter_turn_is_exact():
    entry = rm.DieEntry(0, 65536, 16, -32)
    assert rm.transform(entry, 100, -7) == (7 + 16, 100 - 32)


def test_transform_extremes_fit_29_bits():
    entry = rm.DieEntry(-131072, -131072, -(1 << 27), -(1 << 27))
    xp, yp = rm.transform(entry, (1 << 23) - 1, -(1 << 23))
    assert rm.fits_signed(xp, 29) and rm.fits_signed(yp, 29)


def test_transform_applies_to_beats():
    table = rm.identity_table()
    table[3] = rm.DieEntry(0, 65536, 4096, 0)
    # Die 3 turns (x, y) into (4096 - y, x)
    core = run_core([rm.open_beat(0, 0)] + identity_vertices([(8, 8), (40, 8), (8, 40)], die=3)
                    + [rm.close_beat()], table)
    assert core.counters["TRIANGLES"] == 1
    (tile,) = core.tiles(3)
    assert {(int(i), int(j)) for j, i in np.argwhere(tile.coverage)} == {(61, 0), (62, 0), (62, 1)}


# Binning and counters

def test_extent_of_exactly_1024_pixels_is_kept():
    core = run_core([rm.open_beat(0, 0)] + identity_vertices([(16, 200), (16 + 16384, 296), (16, 392)]))
    assert core.counters["TRIANGLES"] == 1
    assert core.counters["DROP_OVERSIZE"] == 0 and core.error == 0


def test_extent_of_1025_pixels_is_dropped():
    core = run_core([rm.open_beat(0, 0)] + identity_vertices([(16, 500), (16 + 16400, 560), (16, 620)]))
    assert core.counters["DROP_OVERSIZE"] == 1
    assert core.counters["TRIANGLES"] == 0
    assert core.error == rm.ERROR_OVERSIZE


def test_extent_one_unit_over_is_dropped_in_both_axes():
    core = run_core([rm.open_beat(0, 0)]
                    + identity_vertices([(16, 700), (16 + 16385, 760), (16, 820)])
                    + identity_vertices([(100, -15000), (200, 1385), (300, 1385)])
                    + identity_vertices([(100, -15000), (200, 1384), (300, 1384)]))
    assert core.counters["DROP_OVERSIZE"] == 2
    assert core.counters["TRIANGLES"] == 1


def test_die_mismatch_is_dropped():
    beats = [rm.open_beat(0, 0), rm.vertex_beat(0, 8, 8), rm.vertex_beat(0, 40, 8), rm.vertex_beat(1, 8, 40)]
    core = run_core(beats)
    assert core.counters["DROP_DIE"] == 1
    assert core.counters["TRIANGLES"] == 0
    assert core.error == rm.ERROR_DIE_MISMATCH
    assert all(part.tile_triangles == 0 for part in core.partitions)


def test_command_between_vertices():
    beats = [rm.open_beat(0, 0)] + identity_vertices([(8, 8), (40, 8)]) + [rm.open_beat(1, 0)]
    core = run_core(beats)
    assert core.counters["DROP_ORPHAN"] == 2
    assert core.error == rm.ERROR_ORPHAN
    assert core.origin == (1, 0)

    core.accept_stream(identity_vertices([(8, 8)]) + [rm.close_beat()])
    assert core.counters["DROP_ORPHAN"] == 3
    assert all(len(core.tiles(p)) == 1 for p in range(8))

    # Assembly starts again from the next vertex, in the new group's coordinates
    core.accept_stream(identity_vertices([(8192 + 8, 8), (8192 + 40, 8), (8192 + 8, 40)]))
    assert core.counters["TRIANGLES"] == 1
    assert core.partitions[0].tile_triangles == 1


def test_mask_edges():
    # xmax = 1024 puts partition 1 in the mask although it walks no block there
    core = run_core([rm.open_beat(0, 0)] + identity_vertices([(1000, 8), (1024, 8), (1000, 200)])
                    + [rm.close_beat()])
    assert core.counters["TRIANGLES"] == 1
    assert core.partitions[1].blocks == 0
    assert core.tiles(1)[0].triangles == 1 and core.tiles(1)[0].blank
    # Columns 62 and 63 and rows 0 to 12 of partition 0 lie in two blocks
    assert core.partitions[0].blocks == 2

    culled = run_core([rm.open_beat(0, 0)]
                      + identity_vertices([(8, 1024), (40, 1024), (8, 1100)])
                      + identity_vertices([(8, -100), (40, -1), (8, -50)])
                      + identity_vertices([(8, 1023), (40, 1023), (8, 1100)]))
    assert culled.counters["CULLED"] == 2
    assert culled.counters["TRIANGLES"] == 1


def test_group_origin_moves_coordinates():
    # Panel tile (8 G + p, R) with G = -1, R = 2 and p = 7 starts at (-1024, 2048)
    core = run_core([rm.open_beat(-1, 2)] + identity_vertices([(-1024 + 8, 2048 + 8), (-1024 + 40, 2048 + 8),
                                                               (-1024 + 8, 2048 + 40)]) + [rm.close_beat()])
    assert core.partitions[7].blocks == 1
    assert {(int(i), int(j)) for j, i in np.argwhere(core.tiles(7)[0].coverage)} == {(0, 0), (1, 0), (0, 1)}


def test_reserved_beat_sets_bad_kind_only():
    core = run_core([rm.open_beat(0, 0), rm.reserved_beat(0xABC)])
    assert core.error == rm.ERROR_BAD_KIND
    assert all(value == 0 for value in core.counters.values())

    # Between vertices it is discarded and the triangle still forms
    core = run_core([rm.open_beat(0, 0)] + identity_vertices([(8, 8), (40, 8)]) + [rm.reserved_beat()]
                    + identity_vertices([(8, 40)]))
    assert core.counters["TRIANGLES"] == 1
    assert core.counters["DROP_ORPHAN"] == 0
    assert core.error == rm.ERROR_BAD_KIND


def test_vertices_before_the_first_open_use_origin_zero():
    core = run_core(identity_vertices([(8, 8), (40, 8), (8, 40)]) + [rm.close_beat()])
    assert core.partitions[0].blocks == 1


def test_core_reset_reloads_the_committed_table():
    table = rm.identity_table()
    table[2] = rm.DieEntry(0, 65536, 0, 0)
    core = rm.Core()
    core.core_reset()
    assert core.active == rm.identity_table()
    core.commit(table)
    core.accept_stream([rm.open_beat(3, 4), rm.vertex_beat(0, 1, 1)])
    core.core_reset()
    assert core.active == table
    assert core.origin == (0, 0) and core.pending == []


def test_beat_fields():
    word = rm.vertex_beat(5, -3, -8388608)
    assert word >> 62 == 0 and (word >> 59) & 7 == 5
    assert rm.decode_beat(word) == (rm.KIND_VERTEX, (5, -3, -8388608))
    assert rm.decode_beat(rm.open_beat(-524288, 524287)) == (rm.KIND_OPEN, (-524288, 524287))
    # Bits outside the fields are ignored
    assert rm.decode_beat(rm.close_beat() | 0x1234) == (rm.KIND_CLOSE, ())


# Generated cases

# inputs of the floorplan, flow, scan and lane-view checks, not written by the generator
OWN_CASE_FOLDERS = ("floorplan", "flow", "scan", "ser_lane")


def test_committed_cases_match_the_generator(tmp_path):
    out = tmp_path / "cases"
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", str(out)], check=True)
    committed = os.path.join(ROOT, "tests", "cases")
    differences = []

    def compare(left, right):
        result = filecmp.dircmp(left, right)
        own = [name for name in result.left_only
               if not (left == committed and
                       not os.path.isdir(os.path.join(left, name, "phase0")))]
        differences.extend(os.path.join(left, name) for name in own + result.right_only)
        _, mismatch, errors = filecmp.cmpfiles(left, right, result.common_files, shallow=False)
        differences.extend(os.path.join(left, name) for name in mismatch + errors)
        for name in result.common_dirs:
            compare(os.path.join(left, name), os.path.join(right, name))

    assert os.path.isdir(committed)
    compare(committed, str(out))
    assert differences == []


@pytest.mark.parametrize("run", ["fill_rule", "overflow", "full_load"])
def test_case_tiles_read_back(run):
    folder = os.path.join(ROOT, "tests", "cases", run, "phase0")
    with open(os.path.join(folder, "meta.hex")) as handle:
        meta = [int(line, 16) for line in handle]
    assert len(meta) == 24
    for p in range(8):
        with open(os.path.join(folder, "tiles_p%d.hex" % p)) as handle:
            lines = [int(line, 16) for line in handle]
        assert len(lines) == 65 * meta[1 + p]
        for t in range(meta[1 + p]):
            flags = lines[65 * t]
            words = lines[65 * t + 1:65 * t + 65]
            assert (flags & 1) == (not any(words))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle]


RUNS = sorted(name for name in os.listdir(os.path.join(ROOT, "tests", "cases"))
              if os.path.isdir(os.path.join(ROOT, "tests", "cases", name, "phase0")))


@pytest.mark.parametrize("run", RUNS)
def test_case_files_replay(run):
    # Replays each phase from its own files, with the table registers cut to
    # their field widths as the die table holds them.
    core = rm.Core()
    folder = os.path.join(ROOT, "tests", "cases", run)
    phases = sorted(name for name in os.listdir(folder) if name.startswith("phase"))
    assert 1 <= len(phases) <= 4
    for k, phase in enumerate(phases):
        path = os.path.join(folder, phase)
        meta = read_hex(os.path.join(path, "meta.hex"))
        registers = read_hex(os.path.join(path, "die.hex"))
        beats = read_hex(os.path.join(path, "vtx.hex"))
        assert len(meta) == 24 and len(registers) == 32 and len(beats) == meta[0]

        table = []
        for die in range(rm.DIES):
            cos, sin, ox, oy = registers[4 * die:4 * die + 4]
            for value, bits in ((cos, 18), (sin, 18), (ox, 28), (oy, 28)):
                assert value == rm.to_signed(value, bits) & 0xFFFFFFFF
            table.append(rm.DieEntry(rm.to_signed(cos, 18), rm.to_signed(sin, 18),
                                     rm.to_signed(ox, 28), rm.to_signed(oy, 28)))
        if run == "resets" and k == 1:
            core.core_reset()
        if meta[23]:
            core.commit(table)
        assert core.active == table

        core.start_phase()
        core.accept_stream(beats)
        assert meta[1:9] == [len(core.tiles(p)) for p in range(8)]
        assert meta[9:17] == core.blocks()
        assert meta[17:22] == [core.counters[name] for name in rm.COUNTER_NAMES]
        assert meta[22] == core.error
        for p in range(8):
            expected = []
            for tile in core.tiles(p):
                expected.append(1 if tile.blank else 0)
                expected.extend(tile.words())
            assert read_hex(os.path.join(path, "tiles_p%d.hex" % p)) == expected
