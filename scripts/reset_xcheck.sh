#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
PYTHON=${PYTHON:-python3}
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=build/scan/reset_xcheck
patch_file=""
start=$(date +%s.%N)

# Exit 2 when the check cannot run, 1 when it runs and fails
fail() {
    echo "reset_xcheck: $1"
    echo "RESET XCHECK ERROR"
    exit 2
}

elapsed() {
    awk -v start="$start" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

case "${1:-}" in
    "") ;;
    --patch)
        [ $# -eq 2 ] || fail "usage: scripts/reset_xcheck.sh [--patch FILE]"
        patch_file=$2
        build=build/scan/reset_xcheck_patched
        ;;
    *) fail "usage: scripts/reset_xcheck.sh [--patch FILE]" ;;
esac

# Check the tools and the kit's cell models
for tool in iverilog vvp patch; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for model in "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v"; do
    [ -f "$model" ] || fail "missing kit model $model"
done
[ -f design.json ] || fail "missing design.json"
mapfile -t rtl < <("$PYTHON" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "design.json lists no RTL"
rm -rf "$build"
mkdir -p "$build"

# Apply the patch to a copy of the RTL
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "missing patch $patch_file"
    echo "reset_xcheck: copying the RTL to $build/src and applying $patch_file"
    for file in "${rtl[@]}"; do
        mkdir -p "$build/src/$(dirname "$file")"
        cp "$file" "$build/src/$file"
    done
    patch -p1 --batch --forward -d "$build/src" < "$patch_file" > "$build/patch.log" 2>&1 \
        || { cat "$build/patch.log"; fail "the patch does not apply"; }
    cat "$build/patch.log"
    rtl=("${rtl[@]/#/$build/src/}")
fi

# Build with Icarus on the RTL, the own SRAM models and the kit's cells
# The whole cell library is read for the clock gate's sdlclkp, and only the
# modules that the design instantiates are elaborated.
echo "reset_xcheck: building with Icarus on ${#rtl[@]} RTL files"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xcheck_tb -o "$build/sim.vvp" \
        tests/reset_xcheck/reset_xcheck_tb.sv tests/models/sram_1rw1r.v \
        "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
        "${rtl[@]}" > "$build/build.log" 2>&1; then
    grep -v "sorry: constant selects" "$build/build.log" | head -n 20
    fail "the simulation does not build"
fi
echo "reset_xcheck: built in $(elapsed) s"

# Run, and take the verdict from the log
echo "reset_xcheck: simulating"
vvp -n "$build/sim.vvp" 2>&1 | tee "$build/run.log" | grep --line-buffered -E "^(reset_xcheck|ERROR|RESET XCHECK)" || true
verdict=$(grep -E "^RESET XCHECK" "$build/run.log" | tail -n 1 || true)
echo "reset_xcheck: finished in $(elapsed) s, log in $build/run.log"
if [ "$verdict" != "RESET XCHECK PASS" ]; then
    [ -n "$verdict" ] || fail "the simulation ended without a verdict"
    exit 1
fi
