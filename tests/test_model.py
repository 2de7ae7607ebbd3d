"""Reference model tests against hand-worked cases"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import tsunami_model as model  # noqa: E402


def tile_of(rows):
    return [list(row) for row in rows]


def zero_tile():
    return [[0] * 32 for _ in range(32)]


def bitmap_tile_in(rows_present, tlast_beat=None, extra_beats=0):
    """Pack rows given with None for absent elements and return parse_tile's result."""
    records = [model.bitmap_record(row) for row in rows_present]
    beats, _ = model.pack_records(records)
    tlasts = [0] * len(beats)
    if tlast_beat is not None:
        beats = beats[:tlast_beat + 1]
        tlasts = [0] * len(beats)
    beats += [[0xAAAA] * 32 for _ in range(extra_beats)]
    tlasts += [0] * extra_beats
    tlasts[-1] = 1
    return model.parse_tile(model.BITMAP, beats, tlasts)


# Elements

def test_zero_codes():
    assert model.is_zero(0x0000)
    assert model.is_zero(0x8000)
    assert not model.is_zero(0x0001)
    assert not model.is_zero(0x7E00)
    assert not model.is_zero(0xFFFF)


# Ingress records

def test_bitmap_record_expands_in_mask_order():
    row, error = model.decode_record(model.BITMAP, [0x0005, 0x0000, 0x1111, 0x2222])
    assert row[0] == 0x1111
    assert row[2] == 0x2222
    assert sum(1 for e in row if e) == 2
    assert not error
    assert model.record_length(model.BITMAP, 0x0005, 0x0000) == 4


def test_bitmap_record_high_mask_half():
    row, _ = model.decode_record(model.BITMAP, [0x0000, 0x8000, 0x4242])
    assert row[31] == 0x4242
    assert model.record_length(model.BITMAP, 0xFFFF, 0xFFFF) == 34


def test_sparse24_record_positions():
    # Group 0 has p0 = 1 and p1 = 3 (nibble 0xD), the others p0 = 0 and p1 = 1 (nibble 0x4)
    values = []
    for g in range(8):
        values += [0x1000 + g, 0x2000 + g]
    row, error = model.decode_record(model.SPARSE24, [0x444D, 0x4444] + values)
    assert not error
    assert row[0:4] == [0, 0x1000, 0, 0x2000]
    assert row[4:8] == [0x1001, 0x2001, 0, 0]
    assert row[28:32] == [0x1007, 0x2007, 0, 0]
    assert model.record_length(model.SPARSE24, 0x444D, 0x4444) == 18


def test_sparse24_pair_out_of_order_zeroes_the_group():
    # Group 0 p0 = 2 and p1 = 2 (nibble 0xA), group 1 p0 = 3 and p1 = 1 (nibble 0x7)
    values = [0x5555] * 16
    row, error = model.decode_record(model.SPARSE24, [0x447A, 0x4444] + values)
    assert error
    assert row[0:8] == [0] * 8
    assert row[8:10] == [0x5555, 0x5555]


def test_encoders_round_trip():
    row = [None] * 32
    row[3] = 0x0001
    row[17] = 0x8000
    record = model.bitmap_record(row)
    assert record == [0x0008, 0x0002, 0x0001, 0x8000]
    groups = [(0, 3, 0x1111, 0x2222)] + [(1, 2, 0x3333, 0x4444)] * 7
    record = model.sparse24_record(groups)
    assert record[0] == 0x999C
    assert record[1] == 0x9999


# Ingress tiles and tlast errors

def test_dense_tile_takes_34_beats_with_record_15_at_halfword_30():
    records = [model.bitmap_record([0x3C00] * 32) for _ in range(32)]
    beats, ends = model.pack_records(records)
    assert len(beats) == 34
    assert ends[14] == 510
    assert 510 % 32 == 30


def test_all_zero_tile_is_two_beats():
    tile = bitmap_tile_in([[None] * 32] * 32)
    assert tile.beats == 2
    assert tile.errors == 0
    assert tile.close_beat == 1


def test_early_tlast_drops_the_cut_record():
    # Records of 3 halfwords: ten end by halfword 30, the eleventh is cut at the end of beat 0
    rows = []
    for r in range(32):
        row = [None] * 32
        row[r] = 0x3C00 + r
        rows.append(row)
    tile = bitmap_tile_in(rows, tlast_beat=0)
    assert tile.errors == model.ERR_TLAST_EARLY
    assert tile.records == 10
    assert tile.rows[9][9] == 0x3C09
    assert tile.rows[10] == [0] * 32
    assert tile.beats == 1


def test_late_tlast_discards_up_to_the_tlast_beat():
    tile = bitmap_tile_in([[None] * 32] * 32, extra_beats=2)
    assert tile.errors == model.ERR_TLAST_LATE
    assert tile.close_beat == 1
    assert tile.beats == 4
    assert tile.rows == zero_tile()


def test_padding_after_record_31_is_ignored():
    records = [model.bitmap_record([None] * 32) for _ in range(31)]
    records.append(model.bitmap_record([0x1234] + [None] * 31))
    beats, _ = model.pack_records(records, lambda n: [0xFFFF] * n)
    # 31 empty records of 2 halfwords and one of 3 end at halfword 65, in the third beat
    assert len(beats) == 3
    tile = model.parse_tile(model.BITMAP, beats, [0, 0, 1])
    assert tile.errors == 0
    assert tile.rows[31][0] == 0x1234
    assert beats[2][1:] == [0xFFFF] * 31


# Egress

def test_all_zero_tile_egress():
    beats = model.egress_beats(zero_tile())
    assert len(beats) == 4
    trailer, tlast = beats[-1]
    assert tlast == 1
    assert trailer == [0] + [32 + 2 * (j - 1) for j in range(1, 32)]
    assert trailer[31] == 92
    assert all(h == 0 for beat, _ in beats[:-1] for h in beat)
    assert [last for _, last in beats] == [0, 0, 0, 1]


def test_dense_tile_egress():
    rows = [[0x3C00 + 32 * i + j for j in range(32)] for i in range(32)]
    beats = model.egress_beats(rows)
    assert len(beats) == 35
    trailer, _ = beats[-1]
    assert trailer == [34 * j for j in range(32)]
    assert trailer[31] == 1054
    first, _ = beats[0]
    assert first[0:2] == [0xFFFF, 0xFFFF]
    assert first[2:32] == [0x3C00 + 32 * i for i in range(30)]
    second, _ = beats[1]
    assert second[0:2] == [0x3C00 + 32 * 30, 0x3C00 + 32 * 31]
    assert second[2:4] == [0xFFFF, 0xFFFF]


def test_diagonal_tile_egress():
    rows = zero_tile()
    for i in range(32):
        rows[i][i] = 0x4000 + i
    beats = model.egress_beats(rows)
    assert len(beats) == 5
    first, _ = beats[0]
    assert first[0:3] == [0x0001, 0x0000, 0x4000]
    assert first[3:] == [0] * 29
    second, _ = beats[1]
    assert second[0:6] == [0x0002, 0x0000, 0x4001, 0x0004, 0x0000, 0x4002]
    trailer, _ = beats[-1]
    assert trailer[1] == 32
    assert trailer[2] == 35
    assert trailer[31] == 32 + 3 * 30
    fourth, _ = beats[3]
    assert fourth[26:29] == [0x0000, 0x8000, 0x401F]
    assert fourth[29:] == [0, 0, 0]


def test_negative_zero_is_dropped_at_egress():
    rows = zero_tile()
    rows[0][0] = 0x8000
    rows[1][0] = 0x8001
    beats = model.egress_beats(rows)
    first, _ = beats[0]
    assert first[0:4] == [0x0002, 0x0000, 0x8001, 0x0000]


def test_record_0_of_33_halfwords_runs_into_the_second_beat():
    rows = zero_tile()
    for i in range(31):
        rows[i][0] = 0x1000 + i
    beats = model.egress_beats(rows)
    trailer, _ = beats[-1]
    assert trailer[1] == 33
    second, _ = beats[1]
    assert second[0] == 0x101E
    assert second[1:3] == [0x0000, 0x0000]


def test_egress_beats_for_85_percent_fit_in_32():
    # 870 nonzeros with an empty record 0, the worst arrangement: 2 + ceil((62 + 870) / 32)
    rows = zero_tile()
    count = 0
    for j in range(1, 32):
        for i in range(32):
            if count < 870:
                rows[i][j] = 0x3C00
                count += 1
    beats = model.egress_beats(rows)
    assert len(beats) == 2 + (62 + 870 + 31) // 32
    assert len(beats) <= 32


def nonzeros(tile):
    return sum(1 for row in tile.parsed.rows for e in row if not model.is_zero(e))


def row_counts(tile):
    return [sum(1 for e in row if not model.is_zero(e)) for row in tile.parsed.rows]


def column_counts(tile):
    return [sum(1 for i in range(32) if not model.is_zero(tile.parsed.rows[i][j])) for j in range(32)]


def test_split_density_tiles():
    # 16 records of 30 halfwords and 16 of 28 fill 29 beats exactly, 864 nonzeros (84.4%)
    gen = model.Generator(8)
    full = gen.tile(model.BITMAP, model.split_density_rows(gen, False))
    assert len(full.beats) == 29
    assert nonzeros(full) == 864
    # Column 0 is empty, so record 0 is 2 halfwords and 30 payload beats hold 32 + 926 halfwords
    assert full.out[0][0][0:2] == [0, 0]
    assert full.out[-1][0][1] == 32
    assert len(full.out) == 31

    # The same top half, then 16 zero masks, all in beat 15
    top = gen.tile(model.BITMAP, model.split_density_rows(gen, True))
    assert len(top.beats) == 16
    assert top.parsed.tail_records == 16
    assert top.beats[15] == [0] * 32
    assert nonzeros(top) == 448


def test_clustered_tiles():
    gen = model.Generator(8)
    tile = model.clustered_bitmap_tile(gen)
    # 5 records of 3 halfwords and 27 of 34 take 933 halfwords
    assert len(tile.beats) == 30
    assert nonzeros(tile) == 869
    assert [sum(1 for e in row if not model.is_zero(e)) for row in tile.parsed.rows[:6]] == [1, 1, 1, 1, 1, 32]
    assert len(tile.out) == 31
    tile = model.clustered_sparse24_tile(gen)
    assert tile.form == model.SPARSE24
    assert len(tile.beats) == 18
    assert nonzeros(tile) == 5 + 27 * 16
    assert tile.parsed.errors == 0


def test_directed_case_set():
    tiles = model.case_directed(8)
    assert len(tiles) >= 11
    assert [len(t.beats) for t in tiles[:4]] == [34, 2, 3, 3]
    assert len(tiles[10].beats) == 2
    assert tiles[10].parsed.records == 1
    # Tlast on beat 0 keeps the records that end in it and zero-fills the rest
    assert tiles[4].parsed.errors == model.ERR_TLAST_EARLY
    assert tiles[4].parsed.records == 1
    assert tiles[5].parsed.records == 2
    assert all(e == 0 for row in tiles[4].parsed.rows[1:] for e in row)


def record_starts(tile):
    halfwords = [h for beat in tile.beats for h in beat]
    starts = []
    position = 0
    while len(starts) < 32 and position + 2 <= len(halfwords):
        starts.append(position)
        position += model.record_length(tile.form, halfwords[position], halfwords[position + 1])
    return starts


def test_directed_ring_slot_tiles():
    tiles = model.case_directed(8)
    assert len(tiles) == 11 + 2 + len(model.CUT_STARTS) + 1

    # An empty row starts a pair at halfword 9 or 12 of the last beat
    for tile, row, halfword, beats in ((tiles[11], 21, 9, 22), (tiles[12], 23, 12, 24)):
        starts = record_starts(tile)
        assert len(tile.beats) == beats
        assert starts[row] == 32 * (beats - 1) + halfword
        assert tile.beats[-1][halfword:halfword + 2] == [0, 0]
        assert starts[row - 1] < starts[row] - 2
        assert tile.parsed.errors == 0
        assert tile.parsed.tail_records <= 13

    # Tlast on beat 0 cuts row 1 at each start
    for tile, start in zip(tiles[13:], model.CUT_STARTS):
        assert len(tile.beats) == 1
        beat = tile.beats[0]
        assert model.record_length(model.BITMAP, beat[0], beat[1]) == start
        assert tile.parsed.records == 1
        assert tile.parsed.errors == model.ERR_TLAST_EARLY

    # Tlast on beat 1 cuts a dense row 1 that would end two beats after its start
    tile = tiles[13 + len(model.CUT_STARTS)]
    starts = record_starts(tile)
    assert len(tile.beats) == 2
    assert starts[1] == 31
    assert model.record_length(model.BITMAP, tile.beats[0][31], tile.beats[1][0]) == 34
    assert tile.parsed.records == 1
    assert tile.parsed.errors == model.ERR_TLAST_EARLY
    assert all(e == 0 for row in tile.parsed.rows[1:] for e in row)


def counted_rows(counts):
    return [[0x3C00] * count + [None] * (32 - count) for count in counts]


def late_steps(tile):
    return [row for row in model.loop_steps(tile) if row >= 20]


def test_alone_latency_counts_steps_from_record_20():
    tiles = model.case_directed(8)

    # Row 20 alone, 21 with 22, four pairs of zero rows and row 31 alone
    assert tiles[11].parsed.tail_records == 13
    assert late_steps(tiles[11].parsed) == [20, 21, 23, 25, 27, 29, 31]
    assert model.alone_latency(tiles[11].parsed) == 13

    # Ten records end in the last beat, so only the bound applies
    assert tiles[12].parsed.tail_records == 10
    assert model.alone_latency(tiles[12].parsed) == 0

    # Row 15 starts at halfword 30 and stays alone, row 16 starts the last beat
    tile = bitmap_tile_in([[None] * 32] * 32)
    steps = model.loop_steps(tile)
    assert [row for row in steps if row < 20] == [0, 2, 4, 6, 7, 9, 11, 13, 15, 16, 18]
    assert late_steps(tile) == [20, 22, 23, 25, 27, 29, 31]
    assert model.alone_latency(tile) == 13
    assert model.alone_latency(tiles[1].parsed) == 13


def test_alone_latency_pair_across_record_20():
    # Rows 0 to 18 fill two beats, then 13 records in the last one, 19 paired with 20
    tile = bitmap_tile_in(counted_rows([8] + [1] * 18 + [0, 1, 0, 1] + [0] * 8 + [1]))
    assert tile.beats == 3
    assert tile.ends[18] == 64
    assert tile.tail_records == 13
    assert late_steps(tile) == [21, 23, 25, 27, 29, 31]
    assert model.alone_latency(tile) == 12


def test_alone_latency_left_open():
    # Zero row 18 ends at halfword 31 of beat 1 and row 19 ends in the last beat
    tile = bitmap_tile_in(counted_rows([8] + [1] * 17 + [0] * 14))
    assert tile.starts[18] == 61
    assert tile.ends[19] == 65
    assert tile.tail_records == 13
    assert model.loop_steps(tile) is None
    assert model.alone_latency(tile) == 0


def test_alone_latency_needs_a_correct_tlast():
    tile = bitmap_tile_in([[None] * 32] * 32, tlast_beat=0)
    assert tile.tail_records == 16
    assert model.alone_latency(tile) == 0
    tile = bitmap_tile_in([[None] * 32] * 32, extra_beats=1)
    assert tile.errors == model.ERR_TLAST_LATE
    assert model.alone_latency(tile) == 0


def test_workload_mix_holds_the_clustered_tiles():
    tiles = model.case_workload(1)
    mix = [t for t in tiles if t.klass == model.CLASS_85PCT]
    assert len(mix) == 41
    assert sum(1 for t in mix if t.note.startswith("clustered")) == 2
    assert sum(1 for t in mix if t.note.startswith("2:4 clustered")) == 2


def test_workload_mix_holds_sparse_and_worst_tiles():
    tiles = model.case_workload(1)
    mix = [t for t in tiles if t.klass == model.CLASS_85PCT]
    assert all(nonzeros(t) <= 870 for t in mix)
    assert all(t.klass == model.CLASS_DENSE for t in tiles[len(mix):])

    # All-zero tiles of both formats, alternating
    zero = [i for i, t in enumerate(mix) if nonzeros(t) == 0]
    assert [mix[i].form for i in zero] == [model.BITMAP, model.SPARSE24] * 2
    assert zero == list(range(zero[0], zero[0] + 4))

    # A few nonzeros in both formats
    few = [t for t in mix if 0 < nonzeros(t) <= 4]
    assert sorted((t.form, nonzeros(t)) for t in few) == [(model.BITMAP, 1), (model.BITMAP, 4), (model.SPARSE24, 4)]

    # Short columns at the start and in mid-tile, record 0 of 33 and 34 halfwords
    columns = [column_counts(t) for t in mix]
    assert [0, 0, 0, 0, 6] + [32] * 27 in columns
    assert [32] + [1] * 7 + [32] * 24 in columns
    assert [32] * 20 + [0] * 5 + [32] * 7 in columns
    assert any(c[0] == 32 and c[1:5] == [0] * 4 and sum(c) == 870 for c in columns)
    record1_offsets = [t.out[-1][0][1] for t in mix if nonzeros(t) == 870]
    assert record1_offsets.count(33) == 1
    assert record1_offsets.count(34) == 2

    # Short rows in mid-tile
    rows = [row_counts(t) for t in mix if t.form == model.BITMAP]
    for first, count in ((1, 5), (1, 7), (20, 7), (12, 8)):
        assert [32] * first + [1] * count + [32] * (32 - first - count) in rows


def test_throughput_case_set():
    tiles = model.case_throughput(9)
    variants = model.THROUGHPUT_VARIANTS
    assert len(tiles) == 22 + 4 * variants
    assert [nonzeros(t) for t in tiles[:2]] == [0, 0]
    assert [t.form for t in tiles[:2]] == [model.BITMAP, model.SPARSE24]
    assert [len(t.beats) for t in tiles[:2]] == [2, 18]

    # Sparse tiles in several random arrangements each
    scattered = tiles[2:2 + 4 * variants]
    assert [nonzeros(t) for t in scattered] == [n for n in (1, 4, 32, 64) for _ in range(variants)]
    assert len(set(tuple(row_counts(t)) for t in scattered[2 * variants:3 * variants])) > 1
    rest = tiles[2 + 4 * variants:]
    assert row_counts(rest[0]) == [1] * 32
    assert rest[0].parsed.tail_records == 11
    assert [nonzeros(t) for t in rest[1:3]] == [1024, 870]

    # Short columns: egress beats and record 1's offset
    assert [nonzeros(t) for t in rest[3:7]] == [870, 807, 864, 870]
    assert [len(t.out) for t in rest[3:7]] == [32, 29, 30, 31]
    assert column_counts(rest[3])[:5] == [0, 0, 0, 0, 6]
    assert column_counts(rest[6])[:5] == [32, 0, 0, 0, 0]

    # Short rows, the first of them at the start of the tile
    assert [nonzeros(t) for t in rest[7:12]] == [869, 869, 807, 807, 776]
    assert row_counts(rest[7])[:6] == [1] * 5 + [32]
    assert row_counts(rest[11])[11:21] == [32] + [1] * 8 + [32]

    # Record 0 of 33 and 34 halfwords runs into the second payload beat
    assert [t.out[-1][0][1] for t in rest[12:14]] == [33, 34]

    # Partly filled columns and the column ramp at 870 nonzeros
    assert [nonzeros(t) for t in rest[14:20]] == [870] * 6
    assert [len(t.beats) for t in rest[14:20]] == [30] * 6
    assert [len(t.out) for t in rest[14:20]] == [31, 31, 32, 31, 31, 31]
    assert column_counts(rest[14]) == [32] * 2 + [17] * 6 + [16] * 4 + [32] * 20
    assert column_counts(rest[15]) == [32] * 4 + [13] * 6 + [12] * 2 + [32] * 20
    assert column_counts(rest[16]) == [0, 2, 4, 6, 8, 18] + [32] * 26

    # Short rows at 870 nonzeros
    assert row_counts(rest[17]) == [32] * 16 + [2, 1, 1, 1, 1] + [32] * 11
    assert row_counts(rest[18]) == [32] * 10 + [2, 1, 1, 1, 1] + [32] * 17
    assert row_counts(rest[19]) == [32] * 12 + [10] * 7 + [32] * 13
    assert all(t.parsed.errors == 0 for t in tiles)


def test_column_ramp_counts():
    counts = model.column_ramp_counts(870)
    assert sum(counts) == 870
    assert counts[:5] == [min(32, 2 * j) for j in range(5)]
    assert counts[5] == 18
    assert model.column_ramp_counts(752) == [min(32, 2 * j) for j in range(32)]


def test_early_tlast_after_short_records():
    tiles = model.case_errors(4)[14:]
    assert len(tiles) == 4
    assert [len(t.beats) for t in tiles] == [1, 5, 1, 2]
    assert all(t.parsed.errors == model.ERR_TLAST_EARLY for t in tiles)
    assert [t.parsed.records for t in tiles] == [10, 14, 16, 26]
    assert [t.parsed.tail_records for t in tiles] == [10, 10, 16, 10]

    # The records that end in the tlast beat are kept, the cut one and the rest are zero
    assert row_counts(tiles[0])[:11] == [1] * 10 + [0]
    assert row_counts(tiles[1])[:15] == [30] * 4 + [1] * 10 + [0]
    assert all(e == 0 for row in tiles[2].parsed.rows for e in row)
    assert row_counts(tiles[3])[15:27] == [0] + [1] * 10 + [0]


def test_stalls_case_set():
    tiles = model.case_stalls(13)
    assert len(tiles) <= 64
    assert sum(1 + len(t.beats) + len(t.out) for t in tiles) < 4096

    # Tiles A, B and C of the directed stalls: 2:4, B with 18 payload beats, C all zero
    assert [t.form for t in tiles[:3]] == [model.SPARSE24] * 3
    assert [len(t.beats) for t in tiles[:3]] == [18] * 3
    assert len(tiles[1].out) == 19
    assert nonzeros(tiles[2]) == 0
    assert len(tiles[2].out) == 4

    # Both formats, early and late tlast beats among the others
    forms = [t.form for t in tiles]
    errors = [t.parsed.errors for t in tiles]
    assert forms.count(model.SPARSE24) >= 10 and forms.count(model.BITMAP) >= 20
    assert sum(1 for e in errors if e == model.ERR_TLAST_EARLY) >= 6
    assert sum(1 for e in errors if e == model.ERR_TLAST_LATE) == 2


def test_case_file_round_trip(tmp_path=None):
    import tempfile
    directory = tmp_path if tmp_path is not None else tempfile.mkdtemp()
    path = os.path.join(str(directory), "round_trip.hex")
    gen = model.Generator(9)
    tiles = [gen.sparse24_tile(bad_rows=(2,)), gen.bitmap_tile([0] * 32, late_beats=1)]
    model.write_case(path, tiles, "test", "round trip")
    with open(path) as handle:
        assert handle.readline().startswith("// Generated by test")
    read = model.read_case(path)
    assert len(read) == 2
    assert read[0]["header"] >> 80 & 7 == model.ERR_PAIR_ORDER
    assert read[1]["header"] >> 80 & 7 == model.ERR_TLAST_LATE
    assert [last for _, last in read[1]["in"]] == [0, 0, 1]
    assert read[0]["out"][-1][1] == 1


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
                print("PASS %s" % name)
            except AssertionError as error:
                failed += 1
                print("FAIL %s %s" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
