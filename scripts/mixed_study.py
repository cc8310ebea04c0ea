#!/usr/bin/env python3
# Mixed-trace fill study: the top bench's mixed run at many start cycles
#
# plan     prints one line for each run: its name and its plusargs. Each run
#          starts trace cycle 0 in cycle F+start, F being the first cycle the
#          partitions are out of reset, at one CANDIDATES count.
# summary  reads each run's log and writes, for each count, the lowest,
#          median and highest fill, the starts that give the lowest, the worst
#          at each bank of the walk and at each quarter of REFI, and how the
#          repeated starts compare with the same start one walk earlier.
# A run without its fill line or its BENCH PASS line fails the summary.

import argparse
import re
import statistics
import sys
from pathlib import Path

REFI = 256
BANKS = 16
WALK = REFI * BANKS
FIRST_STEP = 255


def plan(counts, first, number, stride, repeat):
    starts = list(range(first, first + number * stride, stride))
    repeats = [start + WALK for start in starts[::repeat]] if repeat else []
    for count in counts:
        for start in starts + repeats:
            print(f"c{count}_s{start}", f"+test=mixed +mixed_start={start}")


def read_log(path):
    text = path.read_text(errors="replace") if path.exists() else ""
    passed = re.search(r"^BENCH PASS", text, re.M) is not None
    fill = re.search(r"^bench: mixed start F\+(\d+) window (\d+) free column slots, (\d+) filled", text, re.M)
    if not fill:
        return passed, None
    return passed, (int(fill.group(1)), int(fill.group(3)), int(fill.group(2)))


def walk_place(start):
    """The bank that the pointer last stepped onto and the cycles since that step."""
    since = start - FIRST_STEP
    return (since // REFI) % BANKS, since % REFI


def percent(used, free):
    return 100.0 * used / free if free else 0.0


def summary(study_dir, plan_file, out, table):
    results = {}
    failed = []
    for line in Path(plan_file).read_text().splitlines():
        if not line.strip():
            continue
        name = line.split()[0]
        count, start = (int(value) for value in re.fullmatch(r"c(\d+)_s(\d+)", name).groups())
        passed, fill = read_log(Path(study_dir) / f"{name}.log")
        if not passed or fill is None or fill[0] != start:
            failed.append(name)
            continue
        results.setdefault(count, {})[start] = fill[1:]

    lines = []
    rows = ["candidates\tstart\tbank\tsince_step\tused\tfree\tfill_pct"]
    for count in sorted(results):
        runs = results[count]
        first = min(runs)
        walk = {start: value for start, value in runs.items() if start < first + WALK}
        repeats = {start: value for start, value in runs.items() if start >= first + WALK}
        fills = sorted((percent(*value), start) for start, value in runs.items())
        figures = [fill for fill, _ in fills]
        worst_fill, worst_start = fills[0]
        bank, since = walk_place(worst_start)
        used, free = runs[worst_start]
        lines.append(f"CANDIDATES {count}: {len(runs)} starts ({len(walk)} over one walk from F+{first}, "
                     f"{len(repeats)} one walk later)")
        lines.append(f"  fill {figures[0]:.1f}% to {figures[-1]:.1f}%, median {statistics.median(figures):.1f}%, "
                     f"{sum(fill < 50 for fill in figures)} below 50%")
        lines.append(f"  worst F+{worst_start}: {used} of {free} free column slots, {worst_fill:.2f}%, "
                     f"{since} cycles after the pointer's step onto bank {bank}")
        lines.append("  lowest: " + ", ".join(f"F+{start} {fill:.1f}%" for fill, start in fills[:8]))
        by_bank = {}
        by_quarter = {}
        for start, value in walk.items():
            place_bank, place_since = walk_place(start)
            fill = percent(*value)
            by_bank.setdefault(place_bank, []).append((fill, start))
            by_quarter.setdefault(place_since // (REFI // 4), []).append((fill, start))
        lines.append("  by the bank of the pointer's last step: lowest, median, highest")
        for place_bank in sorted(by_bank):
            values = sorted(by_bank[place_bank])
            lines.append(f"    bank {place_bank:2d}: {values[0][0]:5.1f}% (F+{values[0][1]})  "
                         f"{statistics.median(fill for fill, _ in values):5.1f}%  {values[-1][0]:5.1f}%")
        lines.append("  by cycles since that step: lowest, median, highest")
        for quarter in sorted(by_quarter):
            values = sorted(by_quarter[quarter])
            low = quarter * REFI // 4
            lines.append(f"    {low:3d} to {low + REFI // 4 - 1:3d}: {values[0][0]:5.1f}% (F+{values[0][1]})  "
                         f"{statistics.median(fill for fill, _ in values):5.1f}%  {values[-1][0]:5.1f}%")
        if repeats:
            same = sum(1 for start, value in repeats.items() if walk.get(start - WALK) == value)
            known = sum(1 for start in repeats if start - WALK in walk)
            lines.append(f"  one walk later: {same} of {known} starts give the same used and free slots")
        for start in sorted(runs):
            place_bank, place_since = walk_place(start)
            used, free = runs[start]
            rows.append(f"{count}\t{start}\t{place_bank}\t{place_since}\t{used}\t{free}\t{percent(used, free):.2f}")
    if failed:
        lines.append(f"FAILED: {len(failed)} runs without a passing verdict and a fill line: {' '.join(failed[:20])}"
                     + (" ..." if len(failed) > 20 else ""))
    text = "\n".join(lines) + "\n"
    Path(out).write_text(text)
    Path(table).write_text("\n".join(rows) + "\n")
    sys.stdout.write(text)
    return 1 if failed or not results else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan")
    plan_parser.add_argument("--candidates", nargs="+", type=int, required=True)
    plan_parser.add_argument("--first", type=int, required=True)
    plan_parser.add_argument("--number", type=int, required=True)
    plan_parser.add_argument("--stride", type=int, default=1)
    plan_parser.add_argument("--repeat", type=int, default=0,
                             help="also play every Nth start one walk later (0: none)")
    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("--dir", required=True)
    summary_parser.add_argument("--plan", required=True)
    summary_parser.add_argument("--out", required=True)
    summary_parser.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.command == "plan":
        plan(args.candidates, args.first, args.number, args.stride, args.repeat)
        return 0
    return summary(args.dir, args.plan, args.out, args.table)


if __name__ == "__main__":
    sys.exit(main())
