#!/usr/bin/env python3
# Top bench sweep over the candidate count

import argparse
import json
import re
import sys
from pathlib import Path


# Name each run after its plusargs, without characters that make reads as assignments
def run_name(plusargs):
    words = [word.lstrip("+") for word in plusargs.split()]
    name = words[0].split("=", 1)[1]
    for word in words[1:]:
        key, _, value = word.partition("=")
        name += f"_{key}{value}"
    return name


def list_runs(design):
    bench = json.loads(Path(design).read_text())["bench"]
    for plusargs in bench["plusargs"]:
        print(run_name(plusargs), plusargs)


# Read one run's log: verdict, model comparison, figures and first mismatch
def read_log(path):
    text = path.read_text(errors="replace") if path.exists() else ""
    result = {"verdict": "no log", "reason": "", "mismatches": 0, "first": "", "figures": {}}
    if not text:
        return result
    verdicts = re.findall(r"^BENCH (PASS|FAIL)(.*)$", text, re.M)
    if verdicts:
        result["verdict"] = verdicts[-1][0].lower()
        result["reason"] = verdicts[-1][1].strip()
    else:
        result["verdict"] = "crash"
        errors = [line for line in text.splitlines() if "rror" in line]
        result["reason"] = errors[0].strip()[:80] if errors else "no verdict line"
    for kind in ("command output", "link_ready", "register access"):
        found = re.search(rf"^bench: (\d+) failed {kind} checks", text, re.M)
        if found:
            result["mismatches"] += int(found.group(1))
    first = re.search(r"^ERROR cycle (\d+): (tsv_cmd channel|link_ready is|register response)", text, re.M)
    if first:
        result["first"] = first.group(1)
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)", text, re.M):
        result["figures"][name] = value
    return result


def summary(sweep_dir, values, runs_file):
    runs = [line.split()[0] for line in Path(runs_file).read_text().splitlines() if line.strip()]
    rows = []
    failed = 0
    for value in values:
        for run in runs:
            log = read_log(Path(sweep_dir) / f"C{value}" / f"{run}.log")
            if log["verdict"] != "pass":
                failed += 1
            if log["verdict"] == "no log":
                model = "-"
            elif log["mismatches"] == 0:
                model = "match"
            else:
                model = f"{log['mismatches']} from {log['first']}" if log["first"] else f"{log['mismatches']}"
            figures = " ".join(f"{name}={value}" for name, value in log["figures"].items()
                               if name != "host_latency_cycles")
            if log["verdict"] != "pass" and log["reason"]:
                figures = f"{figures} [{log['reason']}]".strip()
            rows.append((str(value), run, log["verdict"], model, figures))

    header = ("CANDIDATES", "run", "result", "model", "figures")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(header[:4], widths)) + "  " + header[4]]
    lines.append("  ".join("-" * width for width in widths) + "  " + "-" * 7)
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row[:4], widths)) + "  " + row[4])
    lines.append("")
    lines.append(f"{len(rows) - failed} of {len(rows)} runs passed")
    return "\n".join(lines) + "\n", failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs", help="list the bench runs of a design file")
    runs.add_argument("design")
    table = commands.add_parser("summary", help="write the table of a finished sweep")
    table.add_argument("--dir", required=True)
    table.add_argument("--runs", required=True)
    table.add_argument("--out", required=True)
    table.add_argument("values", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "runs":
        list_runs(arguments.design)
        return 0
    text, failed = summary(arguments.dir, arguments.values, arguments.runs)
    Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
