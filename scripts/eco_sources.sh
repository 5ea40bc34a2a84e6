#!/usr/bin/env bash
# Patched sources of the readout order ECO
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/eco/src}
patches=(eco/readout_order_rtl.patch eco/readout_order_bench.patch)

fail() {
    echo "eco_sources: FAIL, $1"
    exit 1
}

# Refuse a folder that holds the sources themselves
case "$(realpath -m "$out")" in
    "$(realpath .)" | "$(realpath .)"/rtl* | "$(realpath .)"/tb* | "$(realpath .)"/model* | "$(realpath .)"/tests* | /)
        fail "will not empty $out" ;;
esac
for patch_file in "${patches[@]}"; do
    [ -f "$patch_file" ] || fail "missing $patch_file"
done

# Copy the frozen sources
echo "eco_sources: copying rtl, tb, model, tests and design.json into $out"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model tests design.json "$out/"
find "$out" -name __pycache__ -prune -exec rm -rf {} +

# Apply the RTL patch, then the bench patch
for patch_file in "${patches[@]}"; do
    echo "eco_sources: applying $patch_file"
    if ! log=$(patch -p1 --batch --forward -d "$out" < "$patch_file" 2>&1); then
        echo "$log"
        fail "$patch_file does not apply to the sources in $out"
    fi
    echo "$log" | sed 's/^/eco_sources:     /'
done
echo "eco_sources: done, run $out/tests/run_bench.sh for the patched bench"
