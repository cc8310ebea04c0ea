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
    "layout LEVEL=nmci_partition LAYOUT_TO=finish" \
    "layout-def LEVEL=nmci_partition LAYOUT_ODB=3_place" \
    "check-floorplan LEVEL=nmci_partition LAYOUT_ODB=3_place" \
    "early LEVEL=nmci_partition LAYOUT_ODB=3_place" \
    "check-layout LEVEL=nmci_partition" \
    "layout-handoff LEVEL=nmci_partition" \
    "equiv-final LEVEL=nmci_partition" \
    "scan-shift LEVEL=nmci_partition" \
    "four-state LEVEL=nmci_partition FOUR_STATE_VIEW=netlist" \
    "partition-views LEVEL=nmci_partition LAYOUT_ODB=6_final" \
    "synth LEVEL=caracara_nmci" \
    "layout LEVEL=caracara_nmci LAYOUT_TO=finish" \
    "layout-def LEVEL=caracara_nmci LAYOUT_ODB=3_place" \
    "check-floorplan LEVEL=caracara_nmci LAYOUT_ODB=3_place" \
    "early LEVEL=caracara_nmci LAYOUT_ODB=3_place" \
    "check-layout LEVEL=caracara_nmci" \
    "layout-handoff LEVEL=caracara_nmci" \
    "equiv-final LEVEL=caracara_nmci" \
    "scan-shift LEVEL=caracara_nmci" \
    "flat-timing" \
    "check-pins" \
    "four-state LEVEL=nmci_partition FOUR_STATE_VIEW=rtl" \
    "four-state LEVEL=caracara_nmci FOUR_STATE_VIEW=rtl"; do
    echo "ci: make $step"
    start=$(date +%s)
    if ! make --no-print-directory $step > build/ci/step.log 2>&1; then
        tail -40 build/ci/step.log
        echo "ci: FAIL make $step"
        flow_status=1
        break
    fi
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF)|check_floorplan: (pass|FAIL|listed|all)|check_layout: |flat_timing: |SCAN |FOUR-STATE |equiv|reached|took" build/ci/step.log | cut -c1-300 || true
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
