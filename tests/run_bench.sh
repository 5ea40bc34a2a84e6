#!/usr/bin/env bash
# Model checks, case freshness and the top-level testbench runs
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
PYTHON=${PYTHON:-python3}
sram_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
runs=(single average holdoff late_triggers acq_short long_depth core_reset ring_reset window_write workload
      readout_order readout_reset ring_reset_write ring_reset_two_writes abort_queue core_reset_update
      core_reset_boundary)
patch_file=""

# Exit 2 when the bench cannot run, 1 when a run fails
cannot_run() {
    echo "bench: FAIL, $1"
    exit 2
}

usage="usage: tests/run_bench.sh [--patch FILE [RUN...]]"
case "${1:-}" in
    "") ;;
    --patch)
        [ $# -ge 2 ] || cannot_run "$usage"
        patch_file=$2
        build=${BENCH_BUILD:-build/bench_patched}

        # Keep only the named runs, each of which must be one of the bench's
        if [ $# -gt 2 ]; then
            chosen=("${@:3}")
            for run in "${chosen[@]}"; do
                [[ " ${runs[*]} " == *" $run "* ]] || cannot_run "no run named $run"
            done
            runs=("${chosen[@]}")
        fi
        ;;
    *) cannot_run "$usage" ;;
esac
mkdir -p "$build"

# Check the model and the cases, which do not depend on the RTL, in the
# unpatched bench only
if [ -z "$patch_file" ]; then
    # Check the reference model against floating point
    echo "bench: model checks"
    OMP_NUM_THREADS=1 "$PYTHON" model/check_model.py

    # Regenerate the cases and compare them with the committed ones
    echo "bench: regenerating the cases into $build/cases"
    rm -rf "$build/cases"
    OMP_NUM_THREADS=1 "$PYTHON" model/gen_cases.py --out "$build/cases"
    stale=0
    for item in samples.memh readout.memh "${runs[@]}"; do
        if ! diff -rq "$build/cases/$item" "tests/cases/$item" >/dev/null; then
            echo "bench: tests/cases/$item differs from what model/gen_cases.py writes"
            stale=1
        fi
    done
    if [ "$stale" -ne 0 ]; then
        echo "bench: FAIL, run model/gen_cases.py and commit tests/cases"
        exit 1
    fi
fi

# Build the bench on the RTL, the kit's SRAM models and the clock-gate cell
if [ -f design.json ]; then
    mapfile -t rtl < <("$PYTHON" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
    rtl=(rtl/*.sv)
fi

# Apply the patch to a copy of the RTL
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || cannot_run "missing patch $patch_file"
    echo "bench: copying the RTL to $build/src and applying $patch_file"
    rm -rf "$build/src"
    for file in "${rtl[@]}"; do
        mkdir -p "$build/src/$(dirname "$file")"
        cp "$file" "$build/src/$file"
    done
    patch -p1 --batch --forward -d "$build/src" < "$patch_file" > "$build/patch.log" 2>&1 \
        || { cat "$build/patch.log"; cannot_run "the patch does not apply"; }
    cat "$build/patch.log"
    rtl=("${rtl[@]/#/$build/src/}")
fi

echo "bench: building tb/zfft_tb.sv with tb/delay_line_checks.sv on ${#rtl[@]} RTL files"
for model in "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
             "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
             "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v"; do
    [ -f "$model" ] || cannot_run "missing kit model $model"
done
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
        -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module zfft_tb -Mdir "$build/obj" \
        tb/zfft_tb.sv tb/delay_line_checks.sv "${rtl[@]}" \
        "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
        "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
        "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -n 20 || tail -n 20 "$build/build.log"
    cannot_run "the bench does not build"
fi

# Run every case, as signoff does, with the core period appended
failed=0
total_start=$(date +%s.%N)
printf "bench: %-22s %8s  %s\n" run seconds result
for run in "${runs[@]}"; do
    start=$(date +%s.%N)
    "$build/obj/Vzfft_tb" "+test=$run" +period_ns=12 > "$build/$run.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
    result=$last
    if [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$build/$run.log"; then
        failed=1
        result="FAIL ($build/$run.log)"
    elif [ "$(grep -c '^delay_line_check: ' "$build/$run.log")" -ne 3 ]; then
        failed=1
        result="FAIL, the three delay-line checks are not bound ($build/$run.log)"
    fi
    printf "bench: %-22s %8.2f  %s\n" "$run" "$seconds" "$result"
    grep -E '^(ERROR|FIGURE clocks_per|FIGURE fft)|Assertion failed' "$build/$run.log" | sed 's/^/bench:     /' || true
done
printf "bench: all runs %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"

if [ -n "$patch_file" ]; then
    if [ "$failed" -ne 0 ]; then
        echo "bench: FAIL, with $patch_file"
        exit 1
    fi
    echo "bench: PASS, with $patch_file"
    exit 0
fi

# One expected bin changed by one LSB must fail the single run
rm -rf "$build/altered"
mkdir -p "$build/altered"
cp -r tests/cases/single tests/cases/samples.memh tests/cases/readout.memh "$build/altered/"
awk 'NR == 40 { $0 = sprintf("%s%x", substr($0, 1, 15), (index("0123456789abcdef", substr($0, 16, 1)) % 16)) } { print }' \
    tests/cases/single/spectra.memh > "$build/altered/single/spectra.memh"
"$build/obj/Vzfft_tb" +test=single "+cases=$build/altered" +period_ns=12 > "$build/altered.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$build/altered.log"; then
    echo "bench: an altered expected bin is caught: $(grep -m 1 '^ERROR' "$build/altered.log")"
else
    echo "bench: FAIL, an altered expected bin was not caught"
    failed=1
fi

# Bins 511 and 0 swapped in the readout order must fail the single run on the index
awk 'NR == 258 { swap = $0; next } NR == 259 { print; print swap; next } { print }' \
    tests/cases/readout.memh > "$build/altered/readout.memh"
"$build/obj/Vzfft_tb" +test=single "+cases=$build/altered" +period_ns=12 > "$build/altered_order.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$build/altered_order.log" && grep -q 'where bin 0 was due (readout position 255)' "$build/altered_order.log"; then
    echo "bench: an altered readout order is caught: $(grep -m 1 'was due' "$build/altered_order.log")"
else
    echo "bench: FAIL, an altered readout order was not caught"
    failed=1
fi

# A readout order that names bin 0 twice must stop the single run before it starts
awk 'NR == 258 { print "000"; next } { print }' tests/cases/readout.memh > "$build/altered/readout.memh"
"$build/obj/Vzfft_tb" +test=single "+cases=$build/altered" +period_ns=12 > "$build/altered_order_twice.log" 2>&1 || true
cp tests/cases/readout.memh "$build/altered/"
if grep -q '^BENCH FAIL: .*names a bin twice (position 256)' "$build/altered_order_twice.log"; then
    echo "bench: a readout order naming a bin twice is refused: $(grep -m 1 '^BENCH FAIL' "$build/altered_order_twice.log")"
else
    echo "bench: FAIL, a readout order naming a bin twice was not refused"
    failed=1
fi

# The ignored update's status read back as taken must fail the core_reset run
cp -r tests/cases/core_reset "$build/altered/"
"$PYTHON" - "$build/altered/core_reset/ring.memh" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
for number, line in enumerate(lines):
    if line.startswith("//"):
        continue
    value = int(line, 16)
    if value >> 92 & 1 and not value >> 136 & 1:
        lines[number] = format(value | 1 << 136, "040x")
        break
else:
    sys.exit("no ignored ring update in " + path)
open(path, "w").write("\n".join(lines) + "\n")
PY
"$build/obj/Vzfft_tb" +test=core_reset "+cases=$build/altered" +period_ns=12 > "$build/altered_status.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$build/altered_status.log" && grep -q 'status of ring update' "$build/altered_status.log"; then
    echo "bench: an altered update status is caught: $(grep -m 1 'status of ring update' "$build/altered_status.log")"
else
    echo "bench: FAIL, an altered update status was not caught"
    failed=1
fi

# The core_reset run with scan_mode left low must fail on the trigger at
# r = -512, because the core then takes sample 0 two edges later
rm -rf "$build/altered/core_reset"
cp -r tests/cases/core_reset "$build/altered/"
if ! grep -q '^a.*1$' "$build/altered/core_reset/program.memh"; then
    echo "bench: FAIL, no scan_mode step in the core_reset case"
    failed=1
else
    sed -i '/^a/s/1$/0/' "$build/altered/core_reset/program.memh"
    "$build/obj/Vzfft_tb" +test=core_reset "+cases=$build/altered" +period_ns=12 > "$build/altered_scan.log" 2>&1 || true
    if grep -q '^BENCH FAIL' "$build/altered_scan.log" && grep -q 'expected accepted, got rejected' "$build/altered_scan.log"; then
        echo "bench: scan_mode left low is caught: $(grep -m 1 'expected accepted, got rejected' "$build/altered_scan.log")"
    else
        echo "bench: FAIL, scan_mode left low was not caught"
        failed=1
    fi
fi

if [ "$failed" -ne 0 ]; then
    echo "bench: FAIL"
    exit 1
fi
echo "bench: PASS"
