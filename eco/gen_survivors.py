#!/usr/bin/env python3
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import search_survivors as search  # noqa: E402

OUTPUT = ROOT / "eco" / "cases" / "survivors.hex"
TOP_OUTPUT = ROOT / "tests" / "survivors" / "survivors.hex"
FILE_NUMBER = 15

# records found by model/search_survivors.py:
# mutant, pool, index, block rotation, lane shift, bf field, ms field
SURVIVORS = [
    (30, "main", 910, 2, 4, 8, 4),
    (96, "main", 1073, 0, 10, 8, 4),
    (106, "minsum", 15, 0, -3, 8, 4),
]

# records found by model/search_survivors.py --top for the 2.1 top draw's survivors 4, 12 and 109
# (run 79), in the same form. The locked bench sends exactly three survivor records, so these go,
# after those three, to tests/survivors/survivors.hex, which the survivor bench sends.
TOP_SURVIVORS = [
    (4, "minsum", 467, 3, 0, 8, 4),
    (12, "main", 382, 2, 9, 1, 4),
    (109, "main", 1370, 1, 0, 1, 4),
    (109, "main", 150, 0, 0, 8, 4),
    (109, "main", 404, 2, 0, 8, 4),
]
HELD = search.HeldMetricMutant.TILE


def top_input(kind, index, rotation, shift):
    sign, magnitude = search.pool_input(kind, index, rotation)
    return search.shift_lanes(sign, shift), search.shift_lanes(magnitude, shift)


def held_misses(results):
    """Start values of tile 10's held metric for which every record of the list gives the design's output."""
    misses = []
    for start in range(search.METRIC_MODULO):
        held = start
        caught = False
        for result in results:
            if not result.eligible:
                continue
            metrics = list(result.metrics)
            metrics[HELD] = (held + result.metrics[HELD]) % search.METRIC_MODULO
            caught |= min(result.eligible, key=lambda t: (metrics[t], t)) != result.winner
            held = metrics[HELD]
        if not caught:
            misses.append(start)
    return misses


def top_records(first):
    values = []
    notes = []
    statuses = []
    held = []
    for offset, (number, kind, index, rotation, shift, bf_field, ms_field) in enumerate(TOP_SURVIVORS, first):
        sign, magnitude = top_input(kind, index, rotation, shift)
        value, result = gen_cases.record((FILE_NUMBER << 8) | offset, bf_field, ms_field, sign, magnitude)
        where = (f"{kind} pool {index}, rotation {rotation}, lanes shifted by {shift}, fields bf {bf_field} "
                 f"ms {ms_field}, status {result.status:02x}")
        if number == 109:
            others = min((result.metrics[t], t) for t in result.eligible if t != HELD)
            if result.winner != HELD:
                raise SystemExit(f"record {offset + 1}: tile {HELD} does not win")
            notes.append(f"top mutant 109 (tile {HELD} metric held): {where}, tile {HELD} wins at metric "
                         f"{result.metrics[HELD]} against tile {others[1]} at {others[0]}")
            held.append((sign, magnitude, bf_field, ms_field, result))
        else:
            wrong = search.TOP_MUTANTS[number]().decode_llr(sign, magnitude, bf_field, ms_field)
            if gen_cases.outcome(wrong) == gen_cases.outcome(result):
                raise SystemExit(f"record {offset + 1} gives the same output under top mutant {number}")
            notes.append(f"top mutant {number}: {where}, the mutant gives {wrong.status:02x}")
        values.append(value)
        statuses.append(result.status)

    # Tile 10's metric is never cleared, so it enters each record with an unknown sum. The records
    # must catch every start value, and the fault model itself must agree from a start of 0.
    misses = held_misses([entry[4] for entry in held])
    if misses:
        raise SystemExit(f"the records miss top mutant 109 from held metrics {misses[:8]}")
    mutant = search.HeldMetricMutant(0)
    outcomes = [gen_cases.outcome(mutant.decode_llr(*entry[:4])) for entry in held]
    if outcomes == [gen_cases.outcome(entry[4]) for entry in held]:
        raise SystemExit("the records give the same outputs under top mutant 109 from a held metric of 0")
    return values, notes, statuses


def records():
    values = []
    notes = []
    for offset, (number, kind, index, rotation, shift, bf_field, ms_field) in enumerate(SURVIVORS):
        sign, magnitude = search.pool_input(kind, index, rotation)
        sign = search.shift_lanes(sign, shift)
        magnitude = search.shift_lanes(magnitude, shift)
        value, result = gen_cases.record((FILE_NUMBER << 8) | offset, bf_field, ms_field, sign, magnitude)
        wrong = search.CounterMutant(number).decode_llr(sign, magnitude, bf_field, ms_field)
        if gen_cases.outcome(wrong) == gen_cases.outcome(result):
            raise SystemExit(f"record {offset + 1} gives the same output under tile mutant {number}")
        block, lane, _ = search.MUTANTS[number]
        values.append(value)
        notes.append(f"tile mutant {number} (block {block}, lane {lane}): {kind} pool {index}, rotation {rotation}, "
                     f"lanes shifted by {shift}, fields bf {bf_field} ms {ms_field}, status {result.status:02x}, "
                     f"the mutant gives {wrong.status:02x}")
    return values, notes


def text(values, notes):
    lines = ["// generated by eco/gen_survivors.py", f"{len(values):0{gen_cases.DIGITS}x}"]
    for value, note in zip(values, notes):
        lines.append(f"// {note}")
        lines.append(f"{value:0{gen_cases.DIGITS}x}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="records that catch mutant survivors of the tile and the 2.1 top")
    parser.add_argument("--check", type=pathlib.Path, nargs="?", const=True, default=None,
                        help="compare both files, or the one given with the first three records, instead of writing")
    args = parser.parse_args()
    values, notes = records()
    top_values, top_notes, _ = top_records(len(values))
    files = {OUTPUT: (text(values, notes), len(values)),
             TOP_OUTPUT: (text(values + top_values, notes + top_notes), len(values) + len(top_values))}
    if args.check is None:
        for path, (wanted, count) in files.items():
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(wanted)
            print(f"{path.relative_to(ROOT)}: {count} records")
        return 0
    if args.check is not True:
        files = {args.check: files[OUTPUT]}
    for path, (wanted, count) in files.items():
        if not path.is_file() or path.read_text() != wanted:
            print(f"FAIL {path} does not hold the records that eco/gen_survivors.py writes")
            return 1
        print(f"{path}: {count} records as generated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
