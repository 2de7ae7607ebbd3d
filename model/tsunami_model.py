#!/usr/bin/env python3
"""Tsunami-SRE reference model"""

import argparse
import os
import random
import sys

BEAT_HALFWORDS = 32
TILE_ROWS = 32
BITMAP = 0
SPARSE24 = 1

ERR_TLAST_EARLY = 1
ERR_TLAST_LATE = 2
ERR_PAIR_ORDER = 4

HDR_TILE = 0x0001
HDR_IN = 0x0002
HDR_OUT = 0x0003
HDR_LAST = 0x0100
HDR_END = 0x00FF

LAST_RECORDS = 12
PAIR_BARRED_ROWS = (6, 14, 22, 30, 31)
CYCLES_AFTER_ALIGN = 7

CLASS_PLAIN = 0
CLASS_85PCT = 1
CLASS_DENSE = 2


def is_zero(element):
    return (element & 0x7FFF) == 0


def popcount(value):
    return bin(value).count("1")


# Records

def bitmap_record(row):
    """Encode a row given as 32 entries, None for an absent element."""
    mask = 0
    values = []
    for j, element in enumerate(row):
        if element is not None:
            mask |= 1 << j
            values.append(element)
    return [mask & 0xFFFF, mask >> 16] + values


def sparse24_record(groups):
    """Encode eight groups (p0, p1, v0, v1) as a 2:4 record."""
    index = 0
    values = []
    for g, (p0, p1, v0, v1) in enumerate(groups):
        index |= (p0 & 3) << (4 * g)
        index |= (p1 & 3) << (4 * g + 2)
        values += [v0, v1]
    return [index & 0xFFFF, index >> 16] + values


def record_length(form, hw0, hw1):
    if form == SPARSE24:
        return 18
    return 2 + popcount(hw0 | (hw1 << 16))


def decode_record(form, halfwords):
    """Return the dense row of one record and whether a 2:4 pair was out of order."""
    word = halfwords[0] | (halfwords[1] << 16)
    row = [0] * TILE_ROWS
    pair_error = False
    if form == BITMAP:
        k = 2
        for j in range(32):
            if word >> j & 1:
                row[j] = halfwords[k]
                k += 1
        return row, pair_error
    for g in range(8):
        p0 = word >> (4 * g) & 3
        p1 = word >> (4 * g + 2) & 3
        if p0 >= p1:
            pair_error = True
            continue
        row[4 * g + p0] = halfwords[2 + 2 * g]
        row[4 * g + p1] = halfwords[3 + 2 * g]
    return row, pair_error


# Ingress

def pack_records(records, padding=None):
    """Pack records back to back into beats, returning the beats and each record's end halfword."""
    stream = []
    ends = []
    for record in records:
        stream += record
        ends.append(len(stream))
    beat_count = (len(stream) + BEAT_HALFWORDS - 1) // BEAT_HALFWORDS
    fill = beat_count * BEAT_HALFWORDS - len(stream)
    stream += padding(fill) if padding else [0] * fill
    beats = [stream[i:i + BEAT_HALFWORDS] for i in range(0, len(stream), BEAT_HALFWORDS)]
    return beats, ends


class TileIn:
    def __init__(self):
        self.rows = [[0] * 32 for _ in range(TILE_ROWS)]
        self.errors = 0
        self.beats = 0
        self.close_beat = 0
        self.records = 0
        self.tail_records = 0
        self.starts = []
        self.ends = []
        self.zeros = []


def parse_tile(form, beats, tlasts):
    """Parse one tile from the start of beats; beats past the tile are not read."""
    tile = TileIn()
    halfwords = []
    position = 0
    beat = 0
    row = 0
    while True:
        halfwords += beats[beat]
        available = len(halfwords)
        start_row = row
        while row < TILE_ROWS and position + 2 <= available:
            length = record_length(form, halfwords[position], halfwords[position + 1])
            if position + length > available:
                break
            values, pair_error = decode_record(form, halfwords[position:position + length])
            tile.rows[row] = values
            tile.starts.append(position)
            tile.ends.append(position + length)
            tile.zeros.append(form == BITMAP and length == 2)
            if pair_error:
                tile.errors |= ERR_PAIR_ORDER
            position += length
            row += 1
        if row == TILE_ROWS:
            tile.close_beat = beat
            tile.tail_records = row - start_row
            tile.records = row
            if not tlasts[beat]:
                tile.errors |= ERR_TLAST_LATE
                while not tlasts[beat]:
                    beat += 1
            tile.beats = beat + 1
            return tile
        if tlasts[beat]:
            tile.errors |= ERR_TLAST_EARLY
            tile.close_beat = beat
            tile.tail_records = row - start_row
            tile.records = row
            tile.beats = beat + 1
            return tile
        beat += 1


def loop_steps(tile):
    """Records at which the loop steps start, a zero record and its follower taking one step.

    Returns None where the pairing depends on timing, which is when a zero record ends before the
    close beat and its follower ends in it.
    """
    close_start = BEAT_HALFWORDS * tile.close_beat
    steps = []
    row = 0
    while row < tile.records:
        steps.append(row)
        if (tile.zeros[row] and row + 1 < tile.records and row not in PAIR_BARRED_ROWS
                and tile.starts[row] % BEAT_HALFWORDS < BEAT_HALFWORDS - 2):
            if tile.ends[row] <= close_start < tile.ends[row + 1]:
                return None
            row += 2
        else:
            row += 1
    return steps


def alone_latency(tile):
    """Latency of a tile sent alone to an idle engine, where the specification fixes it, else 0.

    With more than LAST_RECORDS records ending in the close beat, the guard takes that beat in the
    cycle after the step that reaches record 20. The steps that start from record 20 on then follow
    one a cycle from the handshake on.
    """
    if tile.errors & (ERR_TLAST_EARLY | ERR_TLAST_LATE) or tile.tail_records <= LAST_RECORDS:
        return 0
    steps = loop_steps(tile)
    if steps is None:
        return 0
    late_steps = sum(1 for row in steps if row >= TILE_ROWS - LAST_RECORDS)
    return late_steps - 1 + CYCLES_AFTER_ALIGN


# Egress

def column_records(rows):
    records = []
    for j in range(32):
        mask = 0
        values = []
        for i in range(TILE_ROWS):
            element = rows[i][j]
            if not is_zero(element):
                mask |= 1 << i
                values.append(element)
        records.append([mask & 0xFFFF, mask >> 16] + values)
    return records


def record_offsets(records):
    """Offsets in halfwords from the start of payload beat 0."""
    offsets = [0, max(BEAT_HALFWORDS, len(records[0]))]
    for record in records[1:-1]:
        offsets.append(offsets[-1] + len(record))
    return offsets


def egress_beats(rows):
    """Return the egress beats of a tile as (halfwords, tlast) pairs, trailer last."""
    records = column_records(rows)
    offsets = record_offsets(records)
    end = offsets[31] + len(records[31])
    stream = [0] * (((end + BEAT_HALFWORDS - 1) // BEAT_HALFWORDS) * BEAT_HALFWORDS)
    for record, offset in zip(records, offsets):
        stream[offset:offset + len(record)] = record
    beats = [(stream[i:i + BEAT_HALFWORDS], 0) for i in range(0, len(stream), BEAT_HALFWORDS)]
    beats.append((offsets, 1))
    return beats


def transform(rows):
    return [list(column) for column in zip(*rows)]


# Test cases

class Tile:
    """A tile as sent: form, descriptor fields, ingress beats and the expected result."""

    def __init__(self, form, beats, tlasts, tag, dest, klass=CLASS_PLAIN, note=""):
        self.form = form
        self.beats = beats
        self.tlasts = tlasts
        self.tag = tag
        self.dest = dest
        self.klass = klass
        self.note = note
        self.parsed = parse_tile(form, beats, tlasts)
        self.out = egress_beats(self.parsed.rows)
        if self.parsed.beats != len(beats):
            raise ValueError("tile beats do not end at the tile's tlast")


def beat_hex(halfwords):
    return "".join("%04x" % (h & 0xFFFF) for h in reversed(halfwords))


def header_hex(tile, number):
    nonzeros = sum(1 for row in tile.parsed.rows for e in row if not is_zero(e))
    fields = [
        (0, 32, tile.dest),
        (32, 12, tile.tag),
        (44, 2, tile.form),
        (48, 16, len(tile.beats)),
        (64, 16, len(tile.out)),
        (80, 3, tile.parsed.errors),
        (88, 8, tile.parsed.close_beat),
        (96, 8, tile.klass),
        (112, 16, number),
        (128, 16, nonzeros),
        (144, 8, tile.parsed.tail_records),
        (152, 8, tile.parsed.records),
        (160, 8, alone_latency(tile.parsed)),
    ]
    value = 0
    for low, width, field in fields:
        value |= (field & ((1 << width) - 1)) << low
    return "%0128x" % value


def write_case(path, tiles, command, title):
    with open(path, "w") as handle:
        handle.write("// Generated by %s; do not edit\n" % command)
        handle.write("// %s: %d tiles\n" % (title, len(tiles)))
        for number, tile in enumerate(tiles):
            if tile.note:
                handle.write("// tile %d: %s\n" % (number, tile.note))
            handle.write("%04x%s\n" % (HDR_TILE, header_hex(tile, number)))
            for beat, tlast in zip(tile.beats, tile.tlasts):
                handle.write("%04x%s\n" % (HDR_IN | (HDR_LAST if tlast else 0), beat_hex(beat)))
            for beat, tlast in tile.out:
                handle.write("%04x%s\n" % (HDR_OUT | (HDR_LAST if tlast else 0), beat_hex(beat)))
        handle.write("%04x%s\n" % (HDR_END, "0" * 128))


def read_case(path):
    """Read a case file back as a list of (header fields, ingress beats, egress beats)."""
    tiles = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            kind = int(line[:4], 16)
            value = int(line[4:], 16)
            halfwords = [value >> (16 * h) & 0xFFFF for h in range(32)]
            if kind == HDR_TILE:
                tiles.append({"header": value, "in": [], "out": []})
            elif kind & 0xFF == HDR_IN:
                tiles[-1]["in"].append((halfwords, kind >> 8))
            elif kind & 0xFF == HDR_OUT:
                tiles[-1]["out"].append((halfwords, kind >> 8))
            elif kind == HDR_END:
                break
    return tiles


# Tile generators

class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.tag = 0x100 + seed

    def value(self):
        value = self.rng.randrange(1, 0x10000)
        return value if not is_zero(value) else 0x3C00

    def next_tag(self):
        self.tag = (self.tag * 5 + 0x2B) & 0xFFF
        return self.tag

    def dest(self):
        return self.rng.randrange(0, 1 << 32)

    def padding(self, count):
        return [self.rng.randrange(0, 0x10000) for _ in range(count)]

    def bitmap_row(self, count, zero_codes=0.0):
        row = [None] * 32
        for j in self.rng.sample(range(32), count):
            if self.rng.random() < zero_codes:
                row[j] = self.rng.choice([0x0000, 0x8000])
            else:
                row[j] = self.value()
        return row

    def column_row(self, columns):
        row = [None] * 32
        for j in columns:
            row[j] = self.value()
        return row

    def bitmap_rows(self, counts, zero_codes=0.0):
        return [self.bitmap_row(count, zero_codes) for count in counts]

    def density_counts(self, nonzeros):
        """Row counts adding up to the given total, spread evenly with random placement."""
        base, extra = divmod(nonzeros, TILE_ROWS)
        counts = [base] * TILE_ROWS
        for i in self.rng.sample(range(TILE_ROWS), extra):
            counts[i] += 1
        return counts

    def groups(self, bad_groups=0, zero_codes=0.0):
        groups = []
        bad = set(self.rng.sample(range(8), bad_groups))
        for g in range(8):
            if g in bad:
                p1 = self.rng.randrange(0, 4)
                p0 = self.rng.randrange(p1, 4)
            else:
                p0, p1 = sorted(self.rng.sample(range(4), 2))
            values = []
            for _ in range(2):
                if self.rng.random() < zero_codes:
                    values.append(self.rng.choice([0x0000, 0x8000]))
                else:
                    values.append(self.value())
            groups.append((p0, p1, values[0], values[1]))
        return groups

    def tile(self, form, records, klass=CLASS_PLAIN, note="", random_padding=True,
             early_beats=None, late_beats=0):
        """Build a tile from records; early_beats cuts it short, late_beats adds beats after it."""
        beats, _ = pack_records(records, self.padding if random_padding else None)
        tlasts = [0] * len(beats)
        if early_beats is not None:
            beats = beats[:early_beats]
            tlasts = [0] * early_beats
        for _ in range(late_beats):
            beats.append(self.padding(BEAT_HALFWORDS))
            tlasts.append(0)
        tlasts[-1] = 1
        return Tile(form, beats, tlasts, self.next_tag(), self.dest(), klass, note)

    def bitmap_tile(self, counts, **options):
        zero_codes = options.pop("zero_codes", 0.0)
        records = [bitmap_record(row) for row in self.bitmap_rows(counts, zero_codes)]
        return self.tile(BITMAP, records, **options)

    def sparse24_tile(self, bad_rows=(), zero_codes=0.0, **options):
        records = []
        for r in range(TILE_ROWS):
            records.append(sparse24_record(self.groups(1 + r % 3 if r in bad_rows else 0, zero_codes)))
        return self.tile(SPARSE24, records, **options)

    def sparse24_sparse_row(self, group):
        """A 2:4 record whose only nonzero value is v0 of the given group."""
        groups = []
        for g in range(8):
            p0, p1 = sorted(self.rng.sample(range(4), 2))
            groups.append((p0, p1, self.value() if g == group else 0, 0))
        return sparse24_record(groups)

    def sparse24_values_tile(self, value_rows=(), **options):
        """A 2:4 tile whose values are all zero codes except v0 of one group in each of value_rows."""
        records = []
        for r in range(TILE_ROWS):
            if r in value_rows:
                records.append(self.sparse24_sparse_row(r % 8))
            else:
                groups = [tuple(sorted(self.rng.sample(range(4), 2))) + (0, 0) for _ in range(8)]
                records.append(sparse24_record(groups))
        return self.tile(SPARSE24, records, **options)

    def scattered_tile(self, nonzeros, **options):
        """A bitmap tile with its nonzero elements at random places."""
        rows = [[None] * 32 for _ in range(TILE_ROWS)]
        for place in self.rng.sample(range(TILE_ROWS * 32), nonzeros):
            rows[place // 32][place % 32] = self.value()
        return self.tile(BITMAP, [bitmap_record(row) for row in rows], **options)

    def column_tile(self, counts, **options):
        """A bitmap tile with counts[j] nonzero elements in column j, in random rows."""
        rows = [[None] * 32 for _ in range(TILE_ROWS)]
        for j, count in enumerate(counts):
            for i in self.rng.sample(range(TILE_ROWS), count):
                rows[i][j] = self.value()
        return self.tile(BITMAP, [bitmap_record(row) for row in rows], **options)

    def dense_tile(self, **options):
        return self.bitmap_tile([32] * TILE_ROWS, **options)

    def random_tile(self):
        pick = self.rng.random()
        if pick < 0.3:
            return self.sparse24_tile(zero_codes=0.1, note="2:4")
        if pick < 0.4:
            return self.dense_tile(note="dense")
        if pick < 0.45:
            return self.bitmap_tile([0] * TILE_ROWS, note="all zero")
        counts = [min(32, max(0, int(self.rng.gauss(self.rng.randrange(0, 33), 6)))) for _ in range(TILE_ROWS)]
        return self.bitmap_tile(counts, zero_codes=0.05, note="bitmap %d nonzeros" % sum(counts))


# Case sets

def case_workload(seed):
    gen = Generator(seed)
    tiles = []
    shapes = ["85", "24", "85", "75", "24", "85", "60", "24", "85", "50"] * 2
    for shape in shapes:
        if shape == "24":
            tiles.append(gen.sparse24_tile(klass=CLASS_85PCT, random_padding=False, note="2:4"))
        else:
            nonzeros = int(TILE_ROWS * 32 * int(shape) / 100)
            tiles.append(gen.bitmap_tile(gen.density_counts(nonzeros), klass=CLASS_85PCT,
                                         random_padding=False, note="bitmap %s%%" % shape))
    for _ in range(20):
        tiles.append(gen.dense_tile(klass=CLASS_DENSE, random_padding=False, note="dense"))

    # Mix two clustered tiles of each format into the 85% set
    tiles.insert(5, clustered_bitmap_tile(gen, klass=CLASS_85PCT, random_padding=False))
    tiles.insert(9, clustered_sparse24_tile(gen, klass=CLASS_85PCT, random_padding=False))
    tiles.insert(14, clustered_bitmap_tile(gen, klass=CLASS_85PCT, random_padding=False))
    tiles.insert(18, clustered_sparse24_tile(gen, klass=CLASS_85PCT, random_padding=False))

    # Add sparse tiles and the worst arrangements, each group followed by one of the tiles above.
    # They are made last, so the tiles above keep their data.
    options = {"klass": CLASS_85PCT, "random_padding": False}
    sparse = sparse_tiles(gen, **options)
    groups = [sparse[0:4], [sparse[4]], [sparse[5]], [sparse[6]]]
    groups += [[tile] for tile in short_column_tiles(gen, **options)]
    groups += [[tile] for tile in short_row_tiles(gen, **options)[1:]]
    groups += [[tile] for tile in long_record0_tiles(gen, **options)]
    position = 1
    for group in groups:
        tiles[position:position] = group
        position += len(group) + 1
    return tiles


def spread(total, count):
    """Counts for count lines adding up to total, the larger ones first."""
    base, extra = divmod(total, count)
    return [base + 1] * extra + [base] * (count - extra)


def sparse_tiles(gen, **options):
    """All-zero tiles of both formats, alternating, then tiles with a few nonzeros."""
    return [
        gen.bitmap_tile([0] * TILE_ROWS, note="all zero", **options),
        gen.sparse24_values_tile(note="2:4, all values zero", **options),
        gen.bitmap_tile([0] * TILE_ROWS, note="all zero", **options),
        gen.sparse24_values_tile(note="2:4, all values zero", **options),
        gen.bitmap_tile(gen.density_counts(1), note="one nonzero", **options),
        gen.bitmap_tile(gen.density_counts(4), note="4 nonzeros", **options),
        gen.sparse24_values_tile((3, 11, 19, 27), note="2:4, 4 nonzeros", **options),
    ]


def short_column_tiles(gen, **options):
    """Runs of empty or one-element columns among dense ones, 807 to 870 nonzeros."""
    shapes = (
        ([0] * 4 + [6] + [32] * 27, "columns 0 to 3 empty, column 4 with 6 elements, 870 nonzeros"),
        ([32] + [1] * 7 + [32] * 24, "columns 1 to 7 with one element, 807 nonzeros"),
        ([32] * 20 + [0] * 5 + [32] * 7, "columns 20 to 24 empty, 864 nonzeros"),
        ([32] + [0] * 4 + spread(838, 27), "column 0 dense, columns 1 to 4 empty, 870 nonzeros"),
    )
    return [gen.column_tile(counts, note=note, **options) for counts, note in shapes]


def short_row_tiles(gen, **options):
    """One-element rows among dense ones: rows 0 to 4, 1 to 5, 1 to 7, 20 to 26 and 12 to 19."""
    tiles = []
    for first, count in ((0, 5), (1, 5), (1, 7), (20, 7), (12, 8)):
        counts = [32] * first + [1] * count + [32] * (TILE_ROWS - first - count)
        note = "rows %d to %d with one element, %d nonzeros" % (first, first + count - 1, sum(counts))
        tiles.append(gen.bitmap_tile(counts, note=note, **options))
    return tiles


def long_record0_tiles(gen, **options):
    """870 nonzeros with column 0 holding 31 and 32 elements, so egress record 0 is 33 and 34 halfwords."""
    return [gen.column_tile([first] + spread(870 - first, 31),
                            note="column 0 with %d elements, 870 nonzeros" % first, **options)
            for first in (31, 32)]


def partial_column_tiles(gen, **options):
    """Runs of partly filled columns among dense ones at 870 nonzeros: columns 2 to 11 and 4 to 11."""
    shapes = (
        ([32] * 2 + spread(166, 10) + [32] * 20, "columns 2 to 11 with 17 or 16 elements, 870 nonzeros"),
        ([32] * 4 + spread(102, 8) + [32] * 20, "columns 4 to 11 with 13 or 12 elements, 870 nonzeros"),
    )
    return [gen.column_tile(counts, note=note, **options) for counts, note in shapes]


def column_ramp_counts(total):
    """Column j with min(32, 2j) elements, then columns filled from column 31 down until total."""
    counts = [min(32, 2 * j) for j in range(32)]
    for j in reversed(range(32)):
        counts[j] += min(32 - counts[j], total - sum(counts))
    return counts


def column_ramp_tile(seed, **options):
    return Generator(seed).column_tile(column_ramp_counts(870), **options,
                                       note="columns rising by two elements, 870 nonzeros, seed %d" % seed)


def partial_row_tiles(gen, **options):
    """Short rows among dense ones at 870 nonzeros: rows 16 to 20 and 10 to 14 with 2, 1, 1, 1 and 1
    elements, rows 12 to 18 with 10 each."""
    shapes = (
        (16, [2, 1, 1, 1, 1], "rows 16 to 20 with 2, 1, 1, 1 and 1 elements, 870 nonzeros"),
        (10, [2, 1, 1, 1, 1], "rows 10 to 14 with 2, 1, 1, 1 and 1 elements, 870 nonzeros"),
        (12, [10] * 7, "rows 12 to 18 with 10 elements each, 870 nonzeros"),
    )
    tiles = []
    for first, short, note in shapes:
        counts = [32] * first + short + [32] * (TILE_ROWS - first - len(short))
        tiles.append(gen.bitmap_tile(counts, note=note, **options))
    return tiles


def clustered_bitmap_tile(gen, **options):
    """Rows 0 to 4 with one nonzero each and rows 5 to 31 dense: 869 nonzeros in 30 beats."""
    rows = [gen.column_row([r + 1]) for r in range(5)] + [gen.column_row(range(32)) for _ in range(27)]
    return gen.tile(BITMAP, [bitmap_record(row) for row in rows], note="clustered 84.9%, rows 0 to 4 sparse",
                    **options)


def clustered_sparse24_tile(gen, **options):
    """The 2:4 tile nearest to it: rows 0 to 4 with one nonzero value, rows 5 to 31 with 16."""
    records = [gen.sparse24_sparse_row(r) for r in range(5)]
    records += [sparse24_record(gen.groups()) for _ in range(27)]
    return gen.tile(SPARSE24, records, note="2:4 clustered, rows 0 to 4 with one value", **options)


def split_density_rows(gen, tail_zero):
    """Rows 0 to 15 with 28 nonzeros, rows 16 to 31 with 26, or empty when tail_zero is set.

    Column 0 stays empty, so egress record 0 is short and the first payload beat is padded.
    """
    rows = [gen.column_row(range(4, 32)) for _ in range(16)]
    if tail_zero:
        rows += [[None] * 32 for _ in range(16)]
    else:
        rows += [gen.column_row(range(6, 32)) for _ in range(16)]
    return [bitmap_record(row) for row in rows]


def case_latency(seed):
    gen = Generator(seed)
    tiles = []

    def tail_empty():
        counts = gen.density_counts(16 * 24)[:24] + [0] * 8
        return gen.bitmap_tile(counts, note="rows 24 to 31 empty")

    def tail_single():
        counts = [gen.rng.randrange(8, 24) for _ in range(20)] + [1] * 12
        return gen.bitmap_tile(counts, note="rows 20 to 31 one nonzero each")

    def quarter():
        return gen.bitmap_tile([8] * TILE_ROWS, note="25% (10 halfword records)")

    def zero():
        return gen.bitmap_tile([0] * TILE_ROWS, note="all zero")

    def dense():
        return gen.dense_tile(note="dense")

    def single_everywhere():
        return gen.bitmap_tile([1] * TILE_ROWS, note="one nonzero a row")

    def tail_single_after_empty():
        return gen.bitmap_tile([0] * 16 + [1] * 16, note="rows 0 to 15 empty, 16 to 31 one nonzero")

    def last_long():
        return gen.bitmap_tile([4] * 31 + [32], note="sparse rows, dense last row")

    def sparse24():
        return gen.sparse24_tile(note="2:4")

    def ten_percent():
        return gen.bitmap_tile(gen.density_counts(102), note="10%")

    for make in (tail_empty, tail_single, quarter, zero, single_everywhere, tail_single_after_empty,
                 last_long, ten_percent, sparse24):
        tiles.append(make())
    for make in (tail_empty, tail_single, quarter, zero, ten_percent, single_everywhere, sparse24,
                 tail_single_after_empty, zero):
        tiles.append(dense())
        tiles[-1].note = "dense before a sparse tile"
        tiles.append(make())
        tiles[-1].note += ", after a dense tile"
    for _ in range(4):
        tiles.append(zero())
    tiles.append(dense())
    tiles.append(dense())
    tiles.append(quarter())
    return tiles


def case_window(seed):
    gen = Generator(seed)
    tiles = []

    # Row 0 of 31 halfwords puts a dense row 1 at halfwords 31 to 64
    counts = [29, 32] + [gen.rng.randrange(0, 33) for _ in range(30)]
    tiles.append(gen.bitmap_tile(counts, note="row 0 with 29 nonzeros, dense row 1"))
    tiles.append(gen.dense_tile(note="dense, record 15 at halfword 30"))
    tiles.append(gen.bitmap_tile([31] * TILE_ROWS, note="33 halfword records, every offset"))
    tiles.append(gen.bitmap_tile([29, 32] * 16, note="31 and 34 halfword records alternating"))
    tiles.append(gen.bitmap_tile([30] + [32] * 31, note="record 0 of 32 halfwords, then dense"))

    # Alternate the forms back to back
    for i in range(10):
        if i % 2:
            tiles.append(gen.sparse24_tile(zero_codes=0.1, note="2:4 after bitmap"))
        else:
            counts = [gen.rng.randrange(0, 33) for _ in range(TILE_ROWS)]
            tiles.append(gen.bitmap_tile(counts, zero_codes=0.1, note="bitmap after 2:4"))
    tiles.append(gen.sparse24_tile(note="2:4"))
    tiles.append(gen.sparse24_tile(note="2:4 after 2:4"))
    tiles.append(gen.dense_tile(note="dense after 2:4"))
    tiles.append(gen.sparse24_tile(note="2:4 after dense"))
    tiles.append(gen.bitmap_tile([0] * TILE_ROWS, note="all zero after 2:4"))
    tiles.append(gen.sparse24_tile(note="2:4 after all zero"))
    tiles.append(gen.bitmap_tile([32, 0] * 16, note="dense and empty rows alternating"))
    tiles.append(gen.bitmap_tile([0] * 31 + [32], note="only row 31 dense"))
    tiles.append(gen.bitmap_tile([32] + [0] * 31, note="only row 0 dense"))
    tiles.append(gen.bitmap_tile([0] * TILE_ROWS, zero_codes=1.0, note="all zero"))
    tiles.append(gen.bitmap_tile([32] * TILE_ROWS, zero_codes=0.5, note="present zero codes"))
    return tiles


def case_stalls(seed):
    gen = Generator(seed)

    # Three 2:4 tiles, the second with 18 payload beats and the third all zero
    tiles = [gen.sparse24_tile(zero_codes=0.1, note="2:4")]
    while True:
        tile = gen.sparse24_tile(zero_codes=0.1, note="2:4 of 18 payload beats")
        if len(tile.out) == 19:
            break
    tiles.append(tile)
    tiles.append(gen.sparse24_values_tile(note="2:4, all values zero"))

    # A mix of both formats, with early and late tlast beats among them
    for i in range(5):
        tiles.append(gen.sparse24_tile(zero_codes=0.1 * i, note="2:4"))
    tiles.append(gen.sparse24_values_tile(value_rows=(3, 17, 30), note="2:4, three values"))
    tiles.append(gen.sparse24_values_tile(note="2:4, all values zero"))
    tiles.append(gen.sparse24_tile(early_beats=9, note="2:4, tlast early on beat 8"))
    tiles.append(gen.sparse24_tile(early_beats=16, note="2:4, tlast early on beat 15"))
    for _ in range(3):
        tiles.append(gen.bitmap_tile([0] * TILE_ROWS, note="all zero"))
    for _ in range(2):
        tiles.append(gen.dense_tile(note="dense"))
    for _ in range(3):
        tiles.append(gen.bitmap_tile(gen.density_counts(870), note="85%"))
    for nonzeros in (4, 32, 100, 300, 500, 700):
        tiles.append(gen.scattered_tile(nonzeros, note="%d nonzeros at random places" % nonzeros))
    tiles.append(gen.bitmap_tile([1] * TILE_ROWS, note="one nonzero a row"))
    tiles.append(gen.bitmap_tile([0] * 20 + [1] * 12, note="rows 20 to 31 with one nonzero each"))
    tiles.append(gen.bitmap_tile([32, 0] * 16, note="dense and empty rows alternating"))
    for _ in range(4):
        counts = [gen.rng.randrange(0, 33) for _ in range(TILE_ROWS)]
        tiles.append(gen.bitmap_tile(counts, zero_codes=0.1, note="bitmap %d nonzeros" % sum(counts)))
    tiles += early_short_tiles(gen)
    records = [bitmap_record(row) for row in gen.bitmap_rows([gen.rng.randrange(4, 30) for _ in range(TILE_ROWS)])]
    tiles.append(gen.tile(BITMAP, records, early_beats=12, note="tlast early on beat 11"))
    tiles.append(gen.bitmap_tile([0] * TILE_ROWS, early_beats=1, note="all zero, tlast early on beat 0"))
    tiles.append(gen.bitmap_tile([gen.rng.randrange(0, 33) for _ in range(TILE_ROWS)], late_beats=1,
                                 note="tlast one beat late"))
    tiles.append(gen.sparse24_tile(late_beats=1, note="2:4, tlast one beat late"))
    return tiles


def case_errors(seed):
    gen = Generator(seed)
    tiles = []
    counts = [gen.rng.randrange(4, 30) for _ in range(TILE_ROWS)]

    # Early tlast with a record cut at the tlast beat
    records = [bitmap_record(row) for row in gen.bitmap_rows(counts)]
    _, ends = pack_records(records)
    early = next(k for k in range(7, 30) if k * BEAT_HALFWORDS not in ends)
    tiles.append(gen.tile(BITMAP, records, early_beats=early, note="tlast early, a record cut at the tlast beat"))
    tiles.append(gen.bitmap_tile([gen.rng.randrange(0, 33) for _ in range(TILE_ROWS)], note="normal"))
    tiles.append(gen.tile(BITMAP, [bitmap_record(row) for row in gen.bitmap_rows([32] * TILE_ROWS)],
                          early_beats=1, note="tlast on the first beat, record 0 cut"))
    tiles.append(gen.sparse24_tile(early_beats=9, note="2:4, tlast early on beat 8"))
    tiles.append(gen.sparse24_tile(late_beats=2, note="2:4, tlast two beats late"))
    tiles.append(gen.bitmap_tile(counts, late_beats=1, note="tlast one beat late"))
    tiles.append(gen.bitmap_tile([0] * TILE_ROWS, late_beats=3, note="all zero, tlast three beats late"))
    tiles.append(gen.sparse24_tile(bad_rows=(0, 5, 17, 31), note="2:4 with pairs out of order"))
    tiles.append(gen.sparse24_tile(note="normal 2:4"))
    tiles.append(gen.sparse24_tile(bad_rows=tuple(range(32)), note="2:4, every row with bad pairs"))
    tiles.append(gen.sparse24_tile(bad_rows=(3,), early_beats=4, note="2:4 bad pair and early tlast"))
    tiles.append(gen.bitmap_tile(counts, note="normal"))
    tiles.append(gen.dense_tile(late_beats=30, note="dense, tlast 30 beats late (64 beats)"))
    tiles.append(gen.bitmap_tile([1] * TILE_ROWS, note="normal after 30 discarded beats"))
    tiles += early_short_tiles(gen)
    return tiles


def early_short_tiles(gen):
    """Early tlast on a beat that ends up to 16 short records."""
    return [
        gen.bitmap_tile([1] * TILE_ROWS, early_beats=1,
                        note="one nonzero a row, tlast early on beat 0, which ends 10 records and starts an 11th"),
        gen.bitmap_tile([30] * 4 + [1] * 28, early_beats=5,
                        note="rows 0 to 3 with 30 nonzeros, then one a row, tlast early on beat 4"),
        gen.bitmap_tile([0] * TILE_ROWS, early_beats=1, note="all zero, tlast early on beat 0"),
        gen.bitmap_tile([0] * 16 + [1] * 16, early_beats=2,
                        note="rows 0 to 15 empty, then one nonzero a row, tlast early on beat 1"),
    ]


def case_random(seed, count=36):
    gen = Generator(seed)
    return [gen.random_tile() for _ in range(count)]


def case_worst(seed):
    gen = Generator(seed)
    tiles = []
    for _ in range(3):
        tiles.append(gen.dense_tile(note="dense"))
        tiles.append(gen.bitmap_tile([0] * TILE_ROWS, note="all zero"))
        tiles.append(gen.sparse24_tile(note="2:4"))
        tiles.append(gen.bitmap_tile([1] * TILE_ROWS, note="one nonzero a row"))
        tiles.append(gen.bitmap_tile(gen.density_counts(870), note="85%"))
    return tiles


def case_queue(seed):
    gen = Generator(seed)
    tiles = []
    for i in range(36):
        pick = i % 4
        if pick == 0:
            tiles.append(gen.bitmap_tile([0] * TILE_ROWS, note="all zero"))
        elif pick == 1:
            tiles.append(gen.bitmap_tile([1] * TILE_ROWS, zero_codes=0.2, note="one element a row"))
        elif pick == 2:
            tiles.append(gen.sparse24_tile(note="2:4"))
        else:
            tiles.append(gen.bitmap_tile(gen.density_counts(gen.rng.randrange(0, 300)), note="sparse"))
    return tiles


def case_resets(seed):
    gen = Generator(seed)
    tiles = []
    for i in range(40):
        if i % 4 == 3:
            tiles.append(gen.sparse24_tile(note="2:4"))
        elif i % 4 == 1:
            tiles.append(gen.dense_tile(note="dense"))
        else:
            tiles.append(gen.bitmap_tile(gen.density_counts(gen.rng.randrange(100, 900)), note="bitmap"))
    return tiles


CUT_STARTS = (5, 14, 25, 31)


def case_directed(seed):
    gen = Generator(seed)
    tiles = []

    # Half reuse: a dense tile, an all-zero tile, then tiles with data in row 0 only
    tiles.append(gen.dense_tile(note="dense"))
    tiles.append(gen.bitmap_tile([0] * TILE_ROWS, note="all zero"))
    tiles.append(gen.bitmap_tile([32] + [0] * 31, note="row 0 dense, 31 zero masks"))
    tiles.append(gen.bitmap_tile([5] + [0] * 31, note="row 0 with 5 nonzeros, 31 zero masks"))
    records = [bitmap_record(row) for row in gen.bitmap_rows([28, 12] + [8] * 30)]
    tiles.append(gen.tile(BITMAP, records, early_beats=1, note="row 0 with 28 nonzeros, tlast early on beat 0"))
    records = [bitmap_record(row) for row in gen.bitmap_rows([3, 3, 30] + [8] * 29)]
    tiles.append(gen.tile(BITMAP, records, early_beats=1, note="rows 0 and 1 short, tlast early on beat 0"))

    # Last-beat pacing: 84.4% in 29 beats, then the same top half with empty rows in one beat
    tiles.append(gen.tile(BITMAP, split_density_rows(gen, False), note="rows of 28 then 26 nonzeros, 29 beats"))
    tiles.append(gen.tile(BITMAP, split_density_rows(gen, True), note="rows of 28 then 16 zero masks, 16 beats"))

    # Clustered dense rows in both formats
    tiles.append(clustered_bitmap_tile(gen))
    tiles.append(clustered_sparse24_tile(gen))

    # Half reuse again, with row 0 in the first beat and the early tlast on the second
    records = [bitmap_record(row) for row in gen.bitmap_rows([32, 32] + [8] * 30)]
    tiles.append(gen.tile(BITMAP, records, early_beats=2, note="row 0 dense, tlast early on beat 1"))

    # Zero masks that start a pair at halfwords 9 and 12 of the last beat
    tiles.append(gen.bitmap_tile([32] * 18 + [31, 31, 1, 0, 1] + [0] * 9,
                                 note="row 21 empty at halfword 9 of the last beat, 22 beats"))
    tiles.append(gen.bitmap_tile([32] * 21 + [15, 15] + [0] * 9,
                                 note="row 23 empty at halfword 12 of the last beat, 24 beats"))

    # Tlast on beat 0 cutting row 1, which starts at one of several halfwords
    for start in CUT_STARTS:
        records = [bitmap_record(row) for row in gen.bitmap_rows([start - 2, 32] + [8] * 30)]
        tiles.append(gen.tile(BITMAP, records, early_beats=1,
                              note="tlast early on beat 0, row 1 cut at halfword %d" % start))

    # Tlast on beat 1 cutting a dense row 1 that starts at halfword 31 and would end in beat 2
    records = [bitmap_record(row) for row in gen.bitmap_rows([29, 32] + [8] * 30)]
    tiles.append(gen.tile(BITMAP, records, early_beats=2,
                          note="tlast early on beat 1, dense row 1 from halfword 31 cut"))
    return tiles


THROUGHPUT_VARIANTS = 8

# Seed of the column ramp, kept apart from the case set's because the ramp's figure depends on where its
# elements fall
COLUMN_RAMP_SEED = 119


def case_throughput(seed):
    gen = Generator(seed)
    tiles = [
        gen.bitmap_tile([0] * TILE_ROWS, note="all zero"),
        gen.sparse24_values_tile(note="2:4, all values zero"),
    ]
    for count in (1, 4, 32, 64):
        for _ in range(THROUGHPUT_VARIANTS):
            tiles.append(gen.scattered_tile(count, note="%d nonzero%s at random places" % (count, "s" * (count > 1))))
    tiles.append(gen.bitmap_tile([1] * TILE_ROWS, note="one nonzero a row, 11 records end in the last beat"))
    tiles.append(gen.dense_tile(note="dense"))
    tiles.append(gen.bitmap_tile(gen.density_counts(870), note="85%, 870 nonzeros"))
    tiles += short_column_tiles(gen)
    tiles += short_row_tiles(gen)
    tiles += long_record0_tiles(gen)

    # Add the 870-nonzero runs last, so the tiles above keep their data
    tiles += partial_column_tiles(gen)
    tiles.append(column_ramp_tile(COLUMN_RAMP_SEED))
    tiles += partial_row_tiles(gen)
    return tiles


CASES = {
    "workload": (case_workload, 1, "sustained workload, 40 tiles up to 85% then 20 dense"),
    "latency": (case_latency, 2, "latency cases"),
    "window": (case_window, 3, "alignment window cases and alternating forms"),
    "stalls": (case_stalls, 13, "tiles of both formats for the sink stalls of the window run"),
    "errors": (case_errors, 4, "tlast and 2:4 pair errors"),
    "random_1": (case_random, 11, "random tiles"),
    "random_2": (case_random, 12, "random tiles"),
    "worst": (case_worst, 5, "tiles for backpressure at tile boundaries"),
    "resets": (case_resets, 6, "tiles for the reset runs"),
    "queue": (case_queue, 7, "small tiles for the register and queue run"),
    "directed": (case_directed, 8, "directed tiles for half reuse, last-beat pacing, clustered rows and ring slots"),
    "throughput": (case_throughput, 9, "one tile of each shape for the throughput run"),
}


def generate(out, names):
    for name in names:
        maker, seed, title = CASES[name]
        tiles = maker(seed)
        path = os.path.join(out, name + ".hex")
        command = "python3 model/tsunami_model.py generate --out %s %s" % (out, name)
        write_case(path, tiles, command, "%s, seed %d" % (title, seed))
        print("wrote %s: %d tiles, %d ingress beats, %d egress beats" % (
            path, len(tiles), sum(len(t.beats) for t in tiles), sum(len(t.out) for t in tiles)))


def main(argv):
    parser = argparse.ArgumentParser(prog="tsunami_model.py")
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate", help="write case files for the testbench")
    gen.add_argument("--out", default="tests/cases")
    gen.add_argument("names", nargs="*", default=None)
    show = sub.add_parser("show", help="print a case file's tiles")
    show.add_argument("path")
    args = parser.parse_args(argv)

    if args.command == "generate":
        names = args.names or list(CASES)
        unknown = [n for n in names if n not in CASES]
        if unknown:
            parser.error("unknown case set: %s" % ", ".join(unknown))
        os.makedirs(args.out, exist_ok=True)
        generate(args.out, names)
    elif args.command == "show":
        for number, tile in enumerate(read_case(args.path)):
            header = tile["header"]
            print("tile %d: form %d tag 0x%03x dest 0x%08x in %d out %d errors %d" % (
                number, header >> 44 & 3, header >> 32 & 0xFFF, header & 0xFFFFFFFF,
                len(tile["in"]), len(tile["out"]), header >> 80 & 7))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
