#!/usr/bin/env python3
"""Held micro-op writes: run the top bench on the reference model alone.

Each setting is a name and the model's plusargs. The mixed test runs once a
setting and trace seed, each trace in a folder of its own, and the goal tests
(workload, single_pc, latency) once a setting. The bench, its trace reader and
its fill count are those of the repository, unchanged.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

GOAL_TESTS = ["workload", "single_pc", "latency"]
LOSS_ORDER = ["turnaround_host", "turnaround_microop", "write_turn", "write_order", "ccd", "horizon", "bank",
              "maintenance", "choice", "landing", "supply", "budget", "other"]
TRIGGERS = ["host", "order", "full", "age", "idle"]
GOAL_FIGURES = ["idle_uops_per_kcycle", "pc_column_per_kcycle", "pc_column_random_group_per_kcycle",
                "idle_pc_latency_cycles", "host_latency_cycles"]


def parse_setting(text):
    name, _, plusargs = text.partition(":")
    if not name or "/" in name:
        raise SystemExit(f"write_hold_study: bad setting '{text}', want NAME:PLUSARGS")
    return name, plusargs.split()


def make_trace(root, out, seed):
    folder = os.path.join(out, "traces", f"seed{seed}")
    os.makedirs(os.path.join(folder, "tests", "cases"), exist_ok=True)
    path = os.path.join(folder, "tests", "cases", "mixed_trace.hex")
    subprocess.run([sys.executable, os.path.join(root, "tests", "cases", "make_mixed_trace.py"), "--seed", str(seed),
                    "--output", path], check=True, stdout=subprocess.DEVNULL)
    return folder


def run_one(root, out, listing, name, plusargs, test, seed, trace_folder):
    label = f"seed{seed}" if test == "mixed" else test
    folder = os.path.join(out, "runs", name, label)
    os.makedirs(folder, exist_ok=True)
    if trace_folder:
        link = os.path.join(folder, "tests")
        if os.path.islink(link):
            os.unlink(link)
        os.symlink(os.path.join(trace_folder, "tests"), link)
    arguments = [f"+test={test}", "+write_report"] + (["+loss_report"] if test == "mixed" else []) + plusargs
    log = os.path.join(folder, "run.log")
    with open(log, "w") as handle:
        result = subprocess.run(["make", "--no-print-directory", "-C", root, "study-run",
                                 f"STUDY_RUN_DIR={os.path.abspath(folder)}", f"STUDY_LIST={os.path.abspath(listing)}",
                                 "STUDY_PLUSARGS=" + " ".join(arguments)],
                                stdout=handle, stderr=subprocess.STDOUT)
    return parse_log(log, name, test, seed, result.returncode)


def parse_log(log, name, test, seed, code):
    text = open(log).read()
    row = {"setting": name, "test": test, "seed": seed, "exit": code, "log": log, "figures": {}, "loss": {},
           "triggers": {key: 0 for key in TRIGGERS}, "writes": {}}
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    row["verdict"] = verdicts[-1] if verdicts else "none"
    for key, value in re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M):
        row["figures"][key] = int(value)
    match = re.search(r"^NOTE loss window (\d+) free column slots, (\d+) used", text, re.M)
    if match:
        row["free"], row["used"] = int(match.group(1)), int(match.group(2))
    for cause, count in re.findall(r"^NOTE loss (\w+) (\d+) [\d.]+$", text, re.M):
        row["loss"][cause] = int(count)

    # count the bench's own model, not the copy that stands in for the design
    partitions = 0
    for line in re.findall(r"^NOTE write_hold (\S+) (.*)$", text, re.M):
        path, fields = line
        if ".dut." in path:
            continue
        partitions += 1
        values = dict(zip(fields.split()[0::2], (int(v) for v in fields.split()[1::2])))
        for key in TRIGGERS:
            row["triggers"][key] += values.get(key, 0)
        for key in ("turns", "held", "in_window", "dropped"):
            row["writes"][key] = row["writes"].get(key, 0) + values.get(key, 0)
        row["writes"]["wait_max"] = max(row["writes"].get("wait_max", 0), values.get("wait_max", 0))
    row["partitions"] = partitions
    return row


def check_row(row):
    problems = []
    if row["exit"] != 0 or row["verdict"] != "PASS":
        problems.append(f"bench {row['verdict']}, exit {row['exit']}")
    if row["partitions"] != 4:
        problems.append(f"{row['partitions']} partition reports, want 4")
    if row["test"] == "mixed":
        if "free" not in row or "mixed_fill_pct" not in row["figures"]:
            problems.append("no fill figure or loss report")
        elif sum(row["loss"].values()) != row["free"] - row["used"]:
            problems.append("loss causes do not add up to the unused slots")
    else:
        if not row["figures"]:
            problems.append("no figures")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/study")
    parser.add_argument("--seeds", type=int, nargs="+", default=[2, 3, 4, 5])
    parser.add_argument("--setting", action="append", required=True, help="NAME:PLUSARGS, plusargs split on spaces")
    parser.add_argument("--goals", action="store_true", help="also run the goal tests once a setting")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    listing = os.path.join(out, "files.f")
    with open(listing, "w") as handle:
        for path in ["model/nmci_model_partition.sv", "model/nmci_model_top.sv", "model/nmci_model_design.sv",
                     "tb/nmci_tb_pkg.sv", "tb/caracara_nmci_tb.sv", "model/nmci_loss_report.sv"]:
            handle.write(os.path.join(root, path) + "\n")

    settings = [parse_setting(text) for text in args.setting]
    traces = {seed: make_trace(root, out, seed) for seed in args.seeds}
    jobs = []
    for name, plusargs in settings:
        for seed in args.seeds:
            jobs.append((name, plusargs, "mixed", seed, traces[seed]))
        if args.goals:
            for test in GOAL_TESTS:
                jobs.append((name, plusargs, test, 1, None))
    print(f"write_hold_study: {len(jobs)} runs, {args.jobs} at a time, results in {out}", flush=True)

    start = time.time()
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, root, out, listing, *job) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            row = future.result()
            rows.append(row)
            print(f"write_hold_study: {row['setting']} {row['test']} seed {row['seed']}: {row['verdict']}", flush=True)

    # Print one line a run
    failed = 0
    lines = []
    header = ["setting", "test", "seed", "bench", "fill_pct"] + LOSS_ORDER + TRIGGERS + \
             ["turns", "held", "in_window", "dropped", "wait_max"] + GOAL_FIGURES
    lines.append("\t".join(header))
    order = {name: index for index, (name, _) in enumerate(settings)}
    rows.sort(key=lambda row: (order[row["setting"]], row["test"] != "mixed", row["test"], row["seed"]))
    for row in rows:
        problems = check_row(row)
        if problems:
            failed += 1
            print(f"write_hold_study: FAIL {row['setting']} {row['test']} seed {row['seed']}: {'; '.join(problems)}"
                  f" ({row['log']})", flush=True)
        free = row.get("free", 0)
        fill = f"{100.0 * row['used'] / free:.1f}" if free else ""
        losses = [f"{100.0 * row['loss'].get(cause, 0) / free:.1f}" if free else "" for cause in LOSS_ORDER]
        triggers = [str(row["triggers"][key]) for key in TRIGGERS]
        writes = [str(row["writes"].get(key, "")) for key in ("turns", "held", "in_window", "dropped", "wait_max")]
        figures = [str(row["figures"].get(key, "")) for key in GOAL_FIGURES]
        lines.append("\t".join([row["setting"], row["test"], str(row["seed"]), row["verdict"], fill] + losses +
                               triggers + writes + figures))
    table = os.path.join(out, "summary.tsv")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"write_hold_study: {len(rows)} runs in {time.time() - start:.0f} s, {failed} failed, table {table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
