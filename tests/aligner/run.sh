#!/usr/bin/env bash
# Unit test of trigger_aligner with a 12-bit count
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}/aligner
mkdir -p "$build"

# Build with the counter width reduced by parameter
echo "aligner: building tests/aligner/trigger_aligner_tb.sv"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
        --top-module trigger_aligner_tb -Mdir "$build/obj" \
        tests/aligner/trigger_aligner_tb.sv rtl/trigger_aligner.sv > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "aligner: FAIL, the test does not build"
    exit 1
fi

# Run it as it is; the test must pass
echo "aligner: running past the count's wrap"
"$build/obj/Vtrigger_aligner_tb" > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log"
if [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" != "ALIGNER TEST PASS" ]; then
    echo "aligner: FAIL"
    exit 1
fi

# Expect the old compare's turnover instead; the test must fail
echo "aligner: running with the turned-over compare expected, which must fail"
"$build/obj/Vtrigger_aligner_tb" +expect_turnover > "$build/turnover.log" 2>&1 || true
grep '^ERROR' "$build/turnover.log" || true
if [ "$(grep -v '^- ' "$build/turnover.log" | tail -n 1)" != "ALIGNER TEST FAIL" ]; then
    echo "aligner: FAIL, the wrong expectation was not caught"
    exit 1
fi
echo "aligner: PASS"
