#!/usr/bin/env python3
# Short-row and short-column sweep cases

import argparse
import multiprocessing
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import tsunami_model as model  # noqa: E402

LINES = model.TILE_ROWS
LIMIT = 870
TILES = 40

# Runs of 5 to 13 short lines: five is the fewest that stay at or below 870 nonzeros, and 13 leaves 19 dense lines
SHORT_RUNS = range(5, 14)
FAMILIES = ("rows", "columns")


def short_fills(count, budget):
    """Counts for a run of short lines holding at most budget elements, by name."""
    fills = {"zero": [0] * count}
    if budget >= count:
        fills["one"] = [1] * count
    base, extra = divmod(budget, count)
    fills["even"] = [min(LINES - 1, base + (1 if i < extra else 0)) for i in range(count)]
    front = []
    left = budget
    for _ in range(count):
        front.append(min(LINES - 1, left))
        left -= front[-1]
    fills["front"] = front
    fills["back"] = front[::-1]
    return fills


def arrangements(family):
    """Every run of short lines among dense ones at or below 870 nonzeros, once each.

    Returns (name, counts, number) with number the arrangement's place before duplicates were dropped,
    which seeds its tiles.
    """
    result = []
    seen = set()
    number = 0
    for count in SHORT_RUNS:
        budget = LIMIT - LINES * (LINES - count)
        for start in range(LINES + 1 - count):
            for fill, short in short_fills(count, budget).items():
                counts = [LINES] * LINES
                counts[start:start + count] = short
                name = "%s_%d_at_%d_%s" % (family, count, start, fill)
                key = tuple(counts)
                if key not in seen:
                    seen.add(key)
                    result.append((name, counts, number))
                number += 1
    return result


def arrangement_tiles(family, counts, number, note):
    """Tiles of one arrangement, its places fixed and its values fresh in every tile."""
    gen = model.Generator(1000 + number)
    rng = random.Random(number)
    places = [sorted(rng.sample(range(LINES), c)) for c in counts]
    tiles = []
    for _ in range(TILES):
        if family == "rows":
            rows = [gen.column_row(columns) for columns in places]
        else:
            rows = [[None] * LINES for _ in range(LINES)]
            for j, present in enumerate(places):
                for i in present:
                    rows[i][j] = gen.value()
        records = [model.bitmap_record(row) for row in rows]
        tiles.append(gen.tile(model.BITMAP, records, klass=model.CLASS_85PCT, random_padding=False, note=note))
    return tiles


def write_arrangement(job):
    family, name, counts, number, path, command = job
    note = "%s, %d nonzeros" % (name, sum(counts))
    model.write_case(path, arrangement_tiles(family, counts, number, note), command, note)
    return path


def main(argv):
    parser = argparse.ArgumentParser(prog="sweep_cases.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", default=None, help="regular expression on the arrangement names")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args(argv)

    # List the arrangements of both families
    pattern = re.compile(args.only) if args.only else None
    command = "python3 tests/sweep_cases.py --out %s" % args.out
    if args.only:
        command += " --only '%s'" % args.only
    jobs = []
    for family in FAMILIES:
        folder = os.path.join(args.out, family)
        os.makedirs(folder, exist_ok=True)
        chosen = [a for a in arrangements(family) if not pattern or pattern.search(a[0])]
        print("%s: %d arrangements into %s" % (family, len(chosen), folder), flush=True)
        for name, counts, number in chosen:
            jobs.append((family, name, counts, number, os.path.join(folder, name + ".hex"), command))

    # Write the case files
    written = 0
    with multiprocessing.Pool(max(1, args.jobs)) as pool:
        for _ in pool.imap_unordered(write_arrangement, jobs, chunksize=8):
            written += 1
            if written % 500 == 0:
                print("%d of %d case files written" % (written, len(jobs)), flush=True)
    print("wrote %d case files" % written)
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
