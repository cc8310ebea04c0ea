#!/usr/bin/env bash
# Model trace run against the top bench
set -euo pipefail

out=build/model_trace/bench
model_tsv=build/model_trace/mixed_trace.tsv
bench_tsv=$out/mixed_trace.tsv
mkdir -p "$out"
rm -f "$bench_tsv"

# Bind the TSV writer to the bench's own tsv_cmd
cat > "$out/tsv_bind.sv" <<'EOF'
bind caracara_nmci_tb nmci_tsv_writer u_tsv_writer (
    .ck      (ck),
    .cycle   (cycle),
    .origin  (trace_start),
    .command (tsv_cmd)
);
EOF
{
    echo sim/fakeregfile_64x64.sv
    grep -hv '^//' rtl/files_top.f model/files.f tb/files_top.f tb/files_model_run.f
    echo "$out/tsv_bind.sv"
} > "$out/files.f"

# Run the mixed test of the top bench with the writer bound
echo "check_model_trace: top bench, test mixed, tsv_cmd to $bench_tsv"
make --no-print-directory sim SIM_LIST="$out/files.f" SIM_TOP=caracara_nmci_tb \
    SIM_PLUSARGS="+test=mixed +tsv=$bench_tsv" 2>&1 | tee "$out/bench.log"
if ! grep -q '^BENCH PASS' "$out/bench.log"; then
    echo "check_model_trace: the top bench did not pass, see $out/bench.log" >&2
    exit 1
fi

# Run the model alone on the same trace
echo "check_model_trace: model alone on tests/cases/mixed_trace.hex"
make --no-print-directory model-trace TRACE=tests/cases/mixed_trace.hex

# Compare
python3 scripts/compare_tsv.py --trace tests/cases/mixed_trace.hex "$model_tsv" "$bench_tsv"
