#!/usr/bin/env python3
# Idle throughput study: the top bench's workload run over many random streams
#
# plan  prints one line for each run: its name and its plusargs
# summary reads each run's log and writes, for each counting window and share
#         of new rows, the lowest, median and highest figure over the seeds.
# A run without its figure or its BENCH PASS line fails the summary.

import argparse
import re
import statistics
import sys
from pathlib import Path


def plan(seeds, windows, misses):
    for window in windows:
        for miss in misses:
            for seed in seeds:
                name = f"w{window}_m{miss}_s{seed}"
                print(name, f"+test=workload +seed={seed} +workload_window={window} +workload_miss={miss}")


def read_log(path):
    text = path.read_text(errors="replace") if path.exists() else ""
    passed = re.search(r"^BENCH PASS", text, re.M) is not None
    figure = re.search(r"^FIGURE idle_uops_per_kcycle (\d+)$", text, re.M)
    return passed, int(figure.group(1)) if figure else None


def summary(study_dir, plan_file, out):
    groups = {}
    failed = []
    for line in Path(plan_file).read_text().splitlines():
        if not line.strip():
            continue
        name = line.split()[0]
        window, miss, seed = re.fullmatch(r"w(\d+)_m(\d+)_s(\d+)", name).groups()
        passed, figure = read_log(Path(study_dir) / f"{name}.log")
        if not passed or figure is None:
            failed.append(name)
            continue
        groups.setdefault((int(window), int(miss)), []).append((figure, int(seed)))

    lines = ["window  new rows %  streams  lowest  median  highest  lowest seeds"]
    for (window, miss), values in sorted(groups.items()):
        figures = sorted(value for value, _ in values)
        low = sorted(values)[:3]
        lines.append(f"{window:6d}  {miss:10d}  {len(values):7d}  {figures[0]:6d}  "
                     f"{statistics.median(figures):6.0f}  {figures[-1]:7d}  "
                     + ", ".join(f"{value} (seed {seed})" for value, seed in low))
    if failed:
        lines.append(f"FAILED: {len(failed)} runs without a passing verdict and a figure: {' '.join(failed)}")
    text = "\n".join(lines) + "\n"
    Path(out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed or not groups else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan")
    plan_parser.add_argument("--seeds", nargs="+", type=int, required=True)
    plan_parser.add_argument("--windows", nargs="+", type=int, required=True)
    plan_parser.add_argument("--misses", nargs="+", type=int, required=True)
    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("--dir", required=True)
    summary_parser.add_argument("--plan", required=True)
    summary_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "plan":
        plan(args.seeds, args.windows, args.misses)
        return 0
    return summary(args.dir, args.plan, args.out)


if __name__ == "__main__":
    sys.exit(main())
