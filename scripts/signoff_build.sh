#!/usr/bin/env bash
# Full build and sign-off of both levels
#
# Rebuilds both levels from the RTL to GDS, runs the project's own checks and
# then the whole sign-off run of each level, one at a time. Every step runs even
# when an earlier check failed, so that one run shows every result; the script
# fails if any step failed.

set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."
mkdir -p build/signoff_build
jobs=${SIGNOFF_JOBS:-4}
# SIGNOFF_RECORD=1 writes each level's figures to runs/signoff.csv
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
status=0
failed=()

run() {
    local name=$1
    shift
    local log=build/signoff_build/$name.log
    local start=$(date +%s)
    echo "signoff_build: $name"
    if "$@" > "$log" 2>&1; then
        echo "signoff_build: $name passed in $(( $(date +%s) - start )) s"
    else
        echo "signoff_build: FAIL $name after $(( $(date +%s) - start )) s, log $log"
        tail -20 "$log"
        failed+=("$name")
        status=1
    fi
}

# Build the partition, its views, then the top on them
# A failed build step ends the script, since every later step needs its result.
for step in \
    "kit" \
    "synth LEVEL=nmci_partition" \
    "layout LEVEL=nmci_partition LAYOUT_TO=finish" \
    "layout-handoff LEVEL=nmci_partition" \
    "partition-views LEVEL=nmci_partition LAYOUT_ODB=6_final" \
    "synth LEVEL=caracara_nmci" \
    "layout LEVEL=caracara_nmci LAYOUT_TO=finish" \
    "layout-handoff LEVEL=caracara_nmci"; do
    run "build_${step// /_}" make --no-print-directory $step
    if [ $status -ne 0 ]; then
        echo "signoff_build: the build stopped at '$step'"
        exit 1
    fi
done

# Write the hand-off views of both levels
run views make --no-print-directory views
run check_views make --no-print-directory check-views
run check_pins make --no-print-directory check-pins

# Run the project's own checks of both levels
for level in nmci_partition caracara_nmci; do
    run "floorplan_$level" make --no-print-directory check-floorplan LEVEL=$level LAYOUT_ODB=3_place
    run "layout_$level" make --no-print-directory check-layout LEVEL=$level
    run "slvt_$level" make --no-print-directory report-slvt LEVEL=$level LAYOUT_ODB=6_final
    run "equiv_$level" make --no-print-directory equiv-final LEVEL=$level
    run "scan_$level" make --no-print-directory scan-shift LEVEL=$level
done
run flat_timing make --no-print-directory flat-timing
run four_state make --no-print-directory four-state-all

# Run the whole sign-off of each level, the partition first
for level in nmci_partition caracara_nmci; do
    run "signoff_$level" signoff run signoff/$level.toml -j "$jobs" "${record[@]}" --out build/signoff/$level
    grep -E "^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF)" build/signoff_build/signoff_$level.log | cut -c1-200
done

if [ $status -ne 0 ]; then
    echo "signoff_build: failed: ${failed[*]}"
    exit 1
fi
echo "signoff_build: every step passed"
