#!/usr/bin/env python3
"""Compare two tsv_cmd traces written by the model trace run or the top bench."""

import argparse
import sys

HOST_DELAY = 12


def read_tsv(path):
    """Return the header line and the slots by (cycle, channel)."""
    with open(path) as tsv:
        lines = tsv.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("#") or lines[1].split("\t") != ["cycle", "channel", "row", "column"]:
        sys.exit(f"compare_tsv: {path} has no header")
    slots = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"compare_tsv: {path} line {number} has {len(fields)} columns")
        key = (int(fields[0]), int(fields[1]))
        if key in slots:
            sys.exit(f"compare_tsv: {path} line {number} repeats cycle {key[0]} channel {key[1]}")
        slots[key] = (fields[2], fields[3])
    return lines[0], slots


def host_slots(trace):
    """Host slots of a trace by (output cycle, channel), each slot None where the host left it empty."""
    slots = {}
    with open(trace) as records:
        for line in records:
            line = line.strip()
            if not line or line.startswith("//") or line[0] != "2":
                continue
            record = int(line, 16)
            cycle = (record >> 44) & 0xFFFF
            channel = (record >> 40) & 0xF
            row = record & 0xFFFFF
            column = (record >> 20) & 0xFFFF
            slots[(cycle + HOST_DELAY, channel)] = (f"{row:05x}" if row else None, f"{column:04x}" if column else None)
    return slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--trace", help="also check that every host command of this trace leaves 12 cycles later in FIRST")
    parser.add_argument("--show", type=int, default=10, help="differences to print")
    args = parser.parse_args()

    first_header, first = read_tsv(args.first)
    second_header, second = read_tsv(args.second)
    print(f"compare_tsv: {args.first}: {len(first)} lines, {first_header}")
    print(f"compare_tsv: {args.second}: {len(second)} lines, {second_header}")
    failed = False

    if first_header != second_header:
        print("compare_tsv: the headers differ")
        failed = True

    differences = []
    for key in sorted(set(first) | set(second)):
        if first.get(key) != second.get(key):
            differences.append((key, first.get(key), second.get(key)))
    for (cycle, channel), one, other in differences[:args.show]:
        one = " ".join(one) if one else "empty"
        other = " ".join(other) if other else "empty"
        print(f"compare_tsv: cycle {cycle} channel {channel}: {one} against {other}")
    if differences:
        print(f"compare_tsv: {len(differences)} cycle and channel pairs differ")
        failed = True

    if args.trace:
        missing = 0
        host = host_slots(args.trace)
        for key, (row, column) in sorted(host.items()):
            seen = first.get(key, ("00000", "0000"))
            if (row and seen[0] != row) or (column and seen[1] != column):
                if missing < args.show:
                    print(f"compare_tsv: host command {row or '-'} {column or '-'} of channel {key[1]} "
                          f"is not on cycle {key[0]} of {args.first}")
                missing += 1
        print(f"compare_tsv: {len(host) - missing} of {len(host)} host records found {HOST_DELAY} cycles later")
        if missing:
            failed = True

    if failed:
        print("COMPARE FAIL")
        return 1
    print("COMPARE MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
