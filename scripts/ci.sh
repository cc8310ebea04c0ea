#!/usr/bin/env bash
# Continuous integration steps
#
# The benches and mutants of both levels run beside the layout chain, each
# with its own log, so that the whole fits well inside the time limit.

set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."
mkdir -p build/ci

# Start the sign-off benches of each level in the background
declare -A bench_pid
for level in nmci_partition caracara_nmci; do
    echo "ci: benches and mutants of $level, log build/ci/bench_$level.log"
    make --no-print-directory check-bench-level LEVEL=$level > build/ci/bench_$level.log 2>&1 &
    bench_pid[$level]=$!
done

# Run the layout chain meanwhile
flow_status=0
for step in \
    "synth LEVEL=nmci_partition" \
    "layout LEVEL=nmci_partition LAYOUT_TO=place_repair_timing" \
    "layout-def LEVEL=nmci_partition" \
    "check-floorplan LEVEL=nmci_partition" \
    "early LEVEL=nmci_partition" \
    "partition-views LEVEL=nmci_partition" \
    "synth LEVEL=caracara_nmci" \
    "layout LEVEL=caracara_nmci LAYOUT_TO=place_repair_timing" \
    "layout-def LEVEL=caracara_nmci" \
    "check-floorplan LEVEL=caracara_nmci" \
    "early LEVEL=caracara_nmci"; do
    echo "ci: make $step"
    start=$(date +%s)
    if ! make --no-print-directory $step > build/ci/step.log 2>&1; then
        tail -40 build/ci/step.log
        echo "ci: FAIL make $step"
        flow_status=1
        break
    fi
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF)|check_floorplan: (pass|FAIL|listed|all)|reached|took" build/ci/step.log || true
    echo "ci: make $step passed in $(( $(date +%s) - start )) s"
done

# Collect the benches
bench_status=0
for level in nmci_partition caracara_nmci; do
    if wait "${bench_pid[$level]}"; then
        echo "ci: benches and mutants of $level passed"
    else
        echo "ci: FAIL benches and mutants of $level"
        bench_status=1
    fi
    grep -E "^(PASS|FAIL|ERROR|OPEN)|^ +fail|^figures|^SIGNOFF" build/ci/bench_$level.log | cut -c1-400
done

if [ $flow_status -ne 0 ] || [ $bench_status -ne 0 ]; then
    echo "ci: failed"
    exit 1
fi
echo "ci: all steps passed"
