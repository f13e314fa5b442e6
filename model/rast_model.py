"""Reference model of the core, the binner and the partitions, from the interface specification."""

import numpy as np

TILE_PIXELS = 64
TILE_UNITS = 1024
GROUP_UNITS = 8192
PARTITIONS = 8
DIES = 8
EXTENT_LIMIT = 16384
BLOCK_ROWS = 8
TILE_WORDS = 64

KIND_VERTEX = 0
KIND_OPEN = 1
KIND_CLOSE = 2
KIND_RESERVED = 3

ERROR_OVERSIZE = 1 << 0
ERROR_DIE_MISMATCH = 1 << 1
ERROR_ORPHAN = 1 << 2
ERROR_BAD_KIND = 1 << 3

COUNTER_NAMES = ("DROP_OVERSIZE", "DROP_DIE", "DROP_ORPHAN", "CULLED", "TRIANGLES")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def ceil_div(a, b):
    return -((-a) // b)


# Beat encoding

def vertex_beat(die, x, y):
    assert 0 <= die < DIES
    assert fits_signed(x, 24) and fits_signed(y, 24), (x, y)
    return (KIND_VERTEX << 62) | (die << 59) | ((y & 0xFFFFFF) << 24) | (x & 0xFFFFFF)


def open_beat(column, row):
    assert fits_signed(column, 20) and fits_signed(row, 20), (column, row)
    return (KIND_OPEN << 62) | ((row & 0xFFFFF) << 24) | (column & 0xFFFFF)


def close_beat():
    return KIND_CLOSE << 62


def reserved_beat(payload=0):
    return (KIND_RESERVED << 62) | (payload & ((1 << 62) - 1))


def decode_beat(word):
    kind = (word >> 62) & 3
    if kind == KIND_VERTEX:
        die = (word >> 59) & 7
        y = to_signed(word >> 24, 24)
        x = to_signed(word, 24)
        return kind, (die, x, y)
    if kind == KIND_OPEN:
        return kind, (to_signed(word, 20), to_signed(word >> 24, 20))
    return kind, ()


# Die table

class DieEntry:
    def __init__(self, cos=65536, sin=0, ox=0, oy=0):
        assert fits_signed(cos, 18) and fits_signed(sin, 18), (cos, sin)
        assert fits_signed(ox, 28) and fits_signed(oy, 28), (ox, oy)
        self.cos = cos
        self.sin = sin
        self.ox = ox
        self.oy = oy

    def registers(self):
        return (self.cos, self.sin, self.ox, self.oy)

    def __eq__(self, other):
        return self.registers() == other.registers()

    def __repr__(self):
        return "DieEntry(cos=%d, sin=%d, ox=%d, oy=%d)" % self.registers()


def identity_table():
    return [DieEntry() for _ in range(DIES)]


def transform(entry, x, y):
    """Panel coordinates of a die vertex. Python's >> is an arithmetic shift."""
    c, s = entry.cos, entry.sin
    xp = ((c * x - s * y + 32768) >> 16) + entry.ox
    yp = ((s * x + c * y + 32768) >> 16) + entry.oy
    assert fits_signed(xp, 29) and fits_signed(yp, 29)
    return xp, yp


def inverse_transform(entry, xp, yp):
    """Nearest die coordinates for a wanted panel point (stimulus helper only)."""
    c, s = entry.cos, entry.sin
    dx = xp - entry.ox
    dy = yp - entry.oy
    norm = c * c + s * s
    x = round((c * dx + s * dy) * 65536 / norm)
    y = round((-s * dx + c * dy) * 65536 / norm)
    return x, y


# Rasterization

def edges_of(vertices):
    """Oriented edges (A, B, xa, ya, top_left), or None for a zero-area triangle."""
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area2 = (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0)
    if area2 == 0:
        return None
    if area2 < 0:
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
    edges = []
    for (xa, ya), (xb, yb) in (((x0, y0), (x1, y1)), ((x1, y1), (x2, y2)), ((x2, y2), (x0, y0))):
        a = ya - yb
        b = xb - xa
        top_left = a > 0 or (a == 0 and b > 0)
        edges.append((a, b, xa, ya, top_left))
    return edges


def pixel_range(low, high):
    """Pixel indices whose centres lie in [low, high], clipped to the tile."""
    first = max(ceil_div(low - 8, 16), 0)
    last = min((high - 8) // 16, TILE_PIXELS - 1)
    return first, last


def rasterize(vertices, block_cols=8):
    """Coverage of one triangle in tile coordinates and the blocks it walks.

    Returns (coverage, blocks), coverage a 64 x 64 bool array indexed [j, i]
    (row, column).
    """
    coverage = np.zeros((TILE_PIXELS, TILE_PIXELS), dtype=bool)
    edges = edges_of(vertices)
    if edges is None:
        return coverage, 0

    xs = [v[0] for v in vertices]
    ys = [v[1] for v in vertices]
    i_lo, i_hi = pixel_range(min(xs), max(xs))
    j_lo, j_hi = pixel_range(min(ys), max(ys))
    if i_lo > i_hi or j_lo > j_hi:
        return coverage, 0
    blocks = (i_hi // block_cols - i_lo // block_cols + 1) * (j_hi // BLOCK_ROWS - j_lo // BLOCK_ROWS + 1)

    sample_x = 16 * np.arange(i_lo, i_hi + 1, dtype=np.int64) + 8
    sample_y = 16 * np.arange(j_lo, j_hi + 1, dtype=np.int64) + 8
    inside = np.ones((j_hi - j_lo + 1, i_hi - i_lo + 1), dtype=bool)
    for a, b, xa, ya, top_left in edges:
        value = a * (sample_x[None, :] - xa) + b * (sample_y[:, None] - ya)
        if top_left:
            inside &= value >= 0
        else:
            inside &= value > 0
    coverage[j_lo:j_hi + 1, i_lo:i_hi + 1] = inside
    return coverage, blocks


def tile_words(coverage):
    """The 64 cov_data words of a tile, beat k = block row k / 8, block column k % 8."""
    blocks = coverage.reshape(8, 8, 8, 8).transpose(0, 2, 1, 3).reshape(TILE_WORDS, 64)
    weights = np.left_shift(np.uint64(1), np.arange(64, dtype=np.uint64))
    words = (blocks.astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)
    return [int(w) for w in words]


def coverage_from_words(words):
    coverage = np.zeros((TILE_PIXELS, TILE_PIXELS), dtype=bool)
    for k, word in enumerate(words):
        for bit in range(64):
            if (word >> bit) & 1:
                r, c = divmod(bit, 8)
                coverage[8 * (k // 8) + r, 8 * (k % 8) + c] = True
    return coverage


class Tile:
    def __init__(self, coverage, triangles):
        self.coverage = coverage
        self.triangles = triangles

    @property
    def blank(self):
        return not self.coverage.any()

    def words(self):
        if self.blank:
            return [0] * TILE_WORDS
        return tile_words(self.coverage)


# Partition

class Partition:
    def __init__(self, index, block_cols=8):
        self.index = index
        self.block_cols = block_cols
        self.reset()

    def reset(self):
        self.coverage = np.zeros((TILE_PIXELS, TILE_PIXELS), dtype=bool)
        self.tile_triangles = 0
        self.blocks = 0
        self.tiles = []

    def accept_triangle(self, group_vertices):
        """Triangle bus beat, coordinates group-relative and 16-bit signed."""
        for x, y in group_vertices:
            assert fits_signed(x, 16) and fits_signed(y, 16), group_vertices
        offset = TILE_UNITS * self.index
        local = [(x - offset, y) for x, y in group_vertices]
        coverage, blocks = rasterize(local, self.block_cols)
        self.coverage |= coverage
        self.blocks += blocks
        self.tile_triangles += 1
        return blocks

    def accept_close(self):
        self.tiles.append(Tile(self.coverage, self.tile_triangles))
        self.coverage = np.zeros((TILE_PIXELS, TILE_PIXELS), dtype=bool)
        self.tile_triangles = 0


# Binning rules

def partition_mask(group_vertices):
    xs = [v[0] for v in group_vertices]
    ys = [v[1] for v in group_vertices]
    xmin, xmax, ymin, ymax = min(xs), max(xs), min(ys), max(ys)
    if ymax < 0 or ymin > TILE_UNITS - 1:
        return []
    return [p for p in range(PARTITIONS)
            if xmax >= TILE_UNITS * p and xmin <= TILE_UNITS * p + TILE_UNITS - 1]


def oversize(group_vertices):
    xs = [v[0] for v in group_vertices]
    ys = [v[1] for v in group_vertices]
    return max(xs) - min(xs) > EXTENT_LIMIT or max(ys) - min(ys) > EXTENT_LIMIT


# Core

class Core:
    """Top level and eight partitions, as seen from the vertex link and the lanes."""

    def __init__(self, block_cols=8):
        assert block_cols in (4, 8)
        self.block_cols = block_cols
        self.staging = identity_table()
        self.table_valid = False
        self.partitions = [Partition(p, block_cols) for p in range(PARTITIONS)]
        self.core_reset()

    # Resets and table

    def core_reset(self):
        """rst_n alone, or power-up: the staging copy and TABLE_VALID survive."""
        self.active = list(self.staging) if self.table_valid else identity_table()
        self.origin = (0, 0)
        self.pending = []
        self.clear_counters()
        for part in self.partitions:
            part.reset()

    def commit(self, table):
        assert len(table) == DIES
        self.staging = list(table)
        self.active = list(table)
        self.table_valid = True

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.error = 0
        for part in self.partitions:
            part.blocks = 0

    def start_phase(self):
        """Counts and tile lists from here on belong to the new phase."""
        self.clear_counters()
        for part in self.partitions:
            part.tiles = []

    # Vertex link

    def accept(self, word):
        kind, fields = decode_beat(word)
        if kind == KIND_VERTEX:
            self.accept_vertex(*fields)
        elif kind == KIND_RESERVED:
            self.error |= ERROR_BAD_KIND
        else:
            self.drop_pending()
            if kind == KIND_OPEN:
                self.origin = fields
            else:
                for part in self.partitions:
                    part.accept_close()

    def accept_stream(self, words):
        for word in words:
            self.accept(word)

    def drop_pending(self):
        if self.pending:
            self.counters["DROP_ORPHAN"] += len(self.pending)
            self.error |= ERROR_ORPHAN
            self.pending = []

    def accept_vertex(self, die, x, y):
        xp, yp = transform(self.active[die], x, y)
        column, row = self.origin
        self.pending.append((die, xp - GROUP_UNITS * column, yp - TILE_UNITS * row))
        if len(self.pending) == 3:
            triangle = self.pending
            self.pending = []
            self.bin_triangle(triangle)

    def bin_triangle(self, triangle):
        dies = {v[0] for v in triangle}
        vertices = [(v[1], v[2]) for v in triangle]
        if len(dies) != 1:
            self.counters["DROP_DIE"] += 1
            self.error |= ERROR_DIE_MISMATCH
            return "die"
        if oversize(vertices):
            self.counters["DROP_OVERSIZE"] += 1
            self.error |= ERROR_OVERSIZE
            return "oversize"
        mask = partition_mask(vertices)
        if not mask:
            self.counters["CULLED"] += 1
            return "culled"
        self.counters["TRIANGLES"] += 1
        for p in mask:
            self.partitions[p].accept_triangle(vertices)
        return "sent"

    # Results

    def tiles(self, partition):
        return self.partitions[partition].tiles

    def blocks(self):
        return [part.blocks for part in self.partitions]
