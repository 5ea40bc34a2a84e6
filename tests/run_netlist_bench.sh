#!/usr/bin/env bash
# Testbench runs on a gate-level netlist
set -euo pipefail
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
flop_models=tests/models/sky130_flops.v

# Exit 2 when the bench cannot run, 1 when a run fails
cannot_run() {
    echo "netlist_bench: FAIL, $1"
    exit 2
}

[ $# -ge 3 ] || cannot_run "usage: tests/run_netlist_bench.sh BENCH_FOLDER NETLIST RUN..."
[ -f "$1/tb/zfft_tb.sv" ] || cannot_run "no tb/zfft_tb.sv in $1"
[ -f "$2" ] || cannot_run "missing netlist $2"
bench_folder=$(realpath "$1")
netlist=$(realpath "$2")
shift 2
runs=("$@")
build=$(realpath -m "${BENCH_BUILD:-build/netlist_bench}")
for model in "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
             "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
             "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v"; do
    [ -f "$model" ] || cannot_run "missing kit model $model"
done
rm -rf "$build"
mkdir -p "$build"

# Require an own model for every flip-flop cell of the netlist
grep -o 'sky130_fd_sc_hd__[a-z0-9_]*' "$netlist" | sort -u > "$build/cells.txt"
awk '/^module sky130_fd_sc_hd__/ { name = $2 } /udp_dff/ && name != "" { print name }' \
    "$cell_models/sky130_fd_sc_hd.v" | sort -u > "$build/kit_flops.txt"
missing=$(comm -12 "$build/cells.txt" "$build/kit_flops.txt" | while read -r cell; do
    grep -q "^module $cell " "$flop_models" || echo "$cell"; done)
[ -z "$missing" ] || cannot_run "no model in $flop_models for $(echo $missing)"
echo "netlist_bench: $(comm -12 "$build/cells.txt" "$build/kit_flops.txt" | wc -l) flip-flop cells from $flop_models"

# Build the bench on the netlist, the kit's SRAM models and the cell models.
# Compile the model without optimization: at -Os its C++ takes the better part
# of an hour, far more than the short runs gain.
echo "netlist_bench: building $bench_folder/tb/zfft_tb.sv on $netlist"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -MAKEFLAGS OPT_FAST=-O0 \
        -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module zfft_tb -Mdir "$build/obj" \
        "$bench_folder/tb/zfft_tb.sv" "$netlist" \
        "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
        "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
        "$flop_models" "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -n 20 || tail -n 20 "$build/build.log"
    cannot_run "the bench does not build on $netlist"
fi
echo "netlist_bench: built in $(( $(date +%s) - start )) s"

# Run each case from the bench's own folder, which holds its cases
failed=0
printf "netlist_bench: %-14s %8s  %s\n" run seconds result
for run in "${runs[@]}"; do
    [ -d "$bench_folder/tests/cases/$run" ] || cannot_run "no case $run in $bench_folder/tests/cases"
    start=$(date +%s.%N)
    (cd "$bench_folder" && "$build/obj/Vzfft_tb" "+test=$run" +period_ns=12) > "$build/$run.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    result=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
    if [ "$result" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$build/$run.log"; then
        failed=1
        result="FAIL ($build/$run.log)"
    fi
    printf "netlist_bench: %-14s %8.2f  %s\n" "$run" "$seconds" "$result"
    grep -m 3 -E '^ERROR|Assertion failed' "$build/$run.log" | sed 's/^/netlist_bench:     /' || true
done

if [ "$failed" -ne 0 ]; then
    echo "netlist_bench: FAIL"
    exit 1
fi
echo "netlist_bench: PASS"
