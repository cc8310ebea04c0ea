#!/usr/bin/env bash
# Mutant equivalence proof

set -euo pipefail

patch_file=${1:?usage: mutant_proof.sh PATCH WORK_DIR}
work_dir=${2:?usage: mutant_proof.sh PATCH WORK_DIR}
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
name=$(basename "$patch_file" .patch)
start=$(date +%s)

fail() {
    echo "mutant-proof: $name: $*" >&2
    exit 3
}

say() {
    echo "mutant-proof: $name: $*"
}

# Check the tools and inputs
for tool in gatesyn eqcheck patch timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[[ -f $patch_file ]] || fail "no patch $patch_file"
rtl_list=${MUTANT_RTL_LIST:-$root/rtl/files_partition.f}
[[ -f $rtl_list ]] || fail "no file list $rtl_list"
lib_dir=${PLATFORM_DIR:?PLATFORM_DIR is not set}/lib/NLDM
[[ -d $lib_dir ]] || fail "no Liberty folder $lib_dir; run 'make kit'"

top=${MUTANT_TOP:-$(sed -n 's/^Top: *//p' "$patch_file" | head -1)}
[[ -n $top ]] || fail "$patch_file names no 'Top:' module and MUTANT_TOP is not set"
threads=${MUTANT_THREADS:-4}
wall_s=${MUTANT_WALL_S:-1200}
memory_gb=${MUTANT_MEMORY_GB:-6}

# Lay out the work folder
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real path with its inputs one folder below.
work_dir=$(realpath -m "$work_dir")
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
say "top $top, work folder $work_dir"

# Copy the RTL and apply the mutation
cp -r "$root/rtl" "$work_dir/rtl"
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work_dir" < "$patch_file" > "$work_dir/patch.log" 2>&1 \
    || { cat "$work_dir/patch.log" >&2; fail "the patch does not apply to rtl/ as it stands"; }
changed=$(cd "$work_dir" && diff -rq "$root/rtl" rtl | wc -l || true)
[[ $changed -gt 0 ]] || fail "the patch changed no file"
say "mutation applied to $changed file(s)"

# Name the sources of both copies
mapfile -t sources < <(sed -e 's#//.*##' -e 's#\#.*##' "$rtl_list" | tr -s ' \t' '\n' | sed '/^$/d')
[[ ${#sources[@]} -gt 0 ]] || fail "$rtl_list names no source"
for source in "${sources[@]}"; do
    [[ $source == rtl/* ]] || fail "$rtl_list names $source, outside rtl/ or an option"
done
original=("${sources[@]/#/$root/}")
mutated=("${sources[@]/#/$work_dir/}")

# Add the view that both sides are read through
view=$(sed -n 's/^View: *//p' "$patch_file" | head -1)
if [[ -n $view ]]; then
    [[ -f $root/$view ]] || fail "no view $view"
    original+=("$root/$view")
    mutated+=("$root/$view")
    say "both sides read through $view"
fi

# Take the slow RVT cells and the register file macro
libraries=()
for family in INVBUF SIMPLE AO OA SEQ; do
    found=("$lib_dir"/asap7sc7p5t_${family}_RVT_SS_nldm_*.lib*)
    [[ ${#found[@]} -eq 1 && -f ${found[0]} ]] || fail "expected one $family RVT SS library in $lib_dir"
    libraries+=("$(realpath "${found[0]}")")
done
libraries+=("$(realpath "$lib_dir/fakeregfile_64x64.lib")")
lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
done

# Write the reference of the original module
say "writing the reference of the original $top"
gatesyn ref --top "$top" "${lib_flags[@]}" --ignore-assertions --findings "$work_dir/in/reference.findings" \
    -o "$work_dir/in/reference.v" "${original[@]}" > "$work_dir/reference.log" 2>&1 \
    || { cat "$work_dir/reference.log" >&2; fail "the reference could not be written"; }

# Synthesize the mutated module alone
# Registers keep their names and polarity, as in the flow, and the stages
# guide the check.
say "synthesizing the mutated $top, log $work_dir/synth.log"
gatesyn --top "$top" "${lib_flags[@]}" --ignore-assertions --registers keep --same-polarity \
    --effort low --threads "$threads" --stages "$work_dir/in/stages" \
    -o "$work_dir/in/$top.v" "${mutated[@]}" > "$work_dir/synth.log" 2>&1 \
    || { tail -20 "$work_dir/synth.log" >&2; fail "synthesis of the mutant failed"; }
grep -E '\[FLOW-040\]' "$work_dir/synth.log" | sed "s/^/mutant-proof: $name: /" || true

# Write the job in the reset mode
# Every register starts free, reset_n is low for one tick, and every input,
# reset_n included, is free from then on.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$top.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: reset
reset: {reset_n: 0}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_s
budget_rss_gb: $memory_gb
report_json: 'report.json'
trace_vcd: 'difference.vcd'
EOF

# Run the check, with a hard stop past its own budget
say "checking the mutant against the original RTL, budget $wall_s s, log $work_dir/eqcheck.log"
status=0
(cd "$work_dir" && timeout --kill-after=30 $((wall_s + 120)) eqcheck --config job.yaml) > "$work_dir/eqcheck.log" 2>&1 || status=$?
grep -E 'Verdict|difference|Difference' "$work_dir/eqcheck.log" | tail -5 | sed "s/^/mutant-proof: $name: /" || true
elapsed=$(( $(date +%s) - start ))

# Judge the exit code alone, and accept only a proof
case $status in
    0)
        grep -q 'Verdict: EQUIVALENT' "$work_dir/eqcheck.log" || fail "the checker ended with exit 0 but printed no EQUIVALENT verdict"
        say "PROVED equivalent after $elapsed s (checker exit 0)"
        exit 0 ;;
    1)
        say "DIFFERENCE after $elapsed s (checker exit 1), waves in $work_dir/difference.vcd"
        exit 1 ;;
    2)
        say "UNDECIDED after $elapsed s (checker exit 2, no answer)"
        exit 2 ;;
    124|137)
        say "TIMED OUT after $elapsed s, stopped by the hard limit"
        exit 2 ;;
    *)
        tail -20 "$work_dir/eqcheck.log" >&2
        fail "the checker could not run (exit $status) after $elapsed s" ;;
esac
