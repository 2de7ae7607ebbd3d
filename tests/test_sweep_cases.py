"""Arrangements of the throughput sweep"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sweep_cases as sweep  # noqa: E402


def test_each_family_has_1080_arrangements_at_or_below_870():
    for family in sweep.FAMILIES:
        listed = sweep.arrangements(family)
        assert len(listed) == 1080
        assert len({name for name, _, _ in listed}) == len(listed)
        assert len({tuple(counts) for _, counts, _ in listed}) == len(listed)
        assert all(sum(counts) <= 870 for _, counts, _ in listed)
        assert all(counts.count(32) >= 19 for _, counts, _ in listed)


def test_short_rows_hold_their_counts_in_every_tile():
    name, counts, number = sweep.arrangements("rows")[7]
    tiles = sweep.arrangement_tiles("rows", counts, number, name)
    assert len(tiles) == sweep.TILES
    for tile in tiles:
        assert [sum(1 for e in row if e) for row in tile.parsed.rows] == counts
        assert tile.parsed.errors == 0


def test_short_columns_hold_their_counts_in_every_tile():
    name, counts, number = sweep.arrangements("columns")[7]
    tiles = sweep.arrangement_tiles("columns", counts, number, name)
    for tile in tiles:
        assert [sum(1 for row in tile.parsed.rows if row[j]) for j in range(32)] == counts


def test_arrangements_are_reproducible():
    name, counts, number = sweep.arrangements("columns")[500]
    first = sweep.arrangement_tiles("columns", counts, number, name)
    second = sweep.arrangement_tiles("columns", counts, number, name)
    assert [t.beats for t in first] == [t.beats for t in second]
