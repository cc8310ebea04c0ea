#!/usr/bin/env python3
"""Busiest run of the partition bench"""

import json
import re
import subprocess
import sys

# Run every plusargs entry of the partition bench with the traffic count bound in
design = json.load(open("designs/nmci_partition.json"))
runs = design["bench"]["plusargs"]
period = design["clocks"][0]["period_ns"]
results = []
for plusargs in runs:
    print(f"busy_run: {plusargs}", flush=True)
    command = ["make", "--no-print-directory", "sim", "SIM_LIST=tests/busy_partition.f",
               "SIM_TOP=nmci_partition_tb", f"SIM_PLUSARGS={plusargs} +period_ns={period}"]
    finished = subprocess.run(command, capture_output=True, text=True)
    output = finished.stdout + finished.stderr
    traffic = re.search(r"^TRAFFIC cycles (\d+) host_slots (\d+) tsv_slots (\d+) lane_entries (\d+)", output, re.M)
    passed = re.search(r"^BENCH PASS\s*$", output, re.M) and not re.search(r"BENCH FAIL", output)
    if finished.returncode != 0 or not traffic or not passed:
        sys.stdout.write(output[-3000:])
        sys.exit(f"busy_run: FAIL {plusargs} did not pass or printed no traffic count")
    cycles, host, tsv, lanes = (int(value) for value in traffic.groups())
    results.append((plusargs, cycles, host, tsv, lanes))

# Rank the runs by commands a cycle on the TSV port, host and micro-op together
print(f"{'run':28s} {'cycles':>7s} {'host/kc':>8s} {'tsv/kc':>8s} {'uop/kc':>8s} {'lanes/kc':>9s}")
for plusargs, cycles, host, tsv, lanes in results:
    print(f"{plusargs:28s} {cycles:7d} {1000 * host / cycles:8.1f} {1000 * tsv / cycles:8.1f} "
          f"{1000 * (tsv - host) / cycles:8.1f} {1000 * lanes / cycles:9.1f}")
busiest = max(results, key=lambda result: result[3] / result[1])
print(f"busy_run: the busiest run is '{busiest[0]}', {1000 * busiest[3] / busiest[1]:.1f} TSV commands a kilocycle")
