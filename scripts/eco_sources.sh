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

# Copy the frozen sources beside the copy
# The copy is replaced only when its content changes, because sign-off and
# the benches read it while other targets make it again.
staging=$out.new
rm -rf "$staging"
mkdir -p "$staging"
echo "eco_sources: copying rtl, tb, model, tests and design.json into $staging"
cp -r rtl tb model tests design.json "$staging/"
find "$staging" -name __pycache__ -prune -exec rm -rf {} +

# Apply the RTL patch, then the bench patch
for patch_file in "${patches[@]}"; do
    echo "eco_sources: applying $patch_file"
    if ! log=$(patch -p1 --batch --forward -d "$staging" < "$patch_file" 2>&1); then
        echo "$log"
        rm -rf "$staging"
        fail "$patch_file does not apply to the sources in $staging"
    fi
    echo "$log" | sed 's/^/eco_sources:     /'
done

# Keep the copy if nothing changed
if [ -d "$out" ] && diff -r -q --exclude=build --exclude=__pycache__ "$staging" "$out" >/dev/null; then
    rm -rf "$staging"
    echo "eco_sources: $out is up to date"
else
    rm -rf "$out"
    mv "$staging" "$out"
    echo "eco_sources: wrote $out"
fi
echo "eco_sources: done, run $out/tests/run_bench.sh for the patched bench"
