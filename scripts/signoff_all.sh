#!/usr/bin/env bash
# Rebuilds both levels to GDS from this checkout, runs the sign-off command
# on each level and the project's own checks, and prints one line per step.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/signoff_all
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
        tail -n 25 "$OUT/$name.log" | sed 's/^/      /'
    fi
}

# A level counts as signed off only with SIGNOFF PASS. OPEN exits 0, so the
# verdicts are read again at the end.
verdict() {
    local log=$1
    grep -E '^SIGNOFF ' "$log" | tail -1
}

# TILE
step tile_handoff make tile-handoff THREADS="$THREADS"
step tile_signoff signoff run signoff/hb_tile.toml -j "$THREADS"
echo "      $(verdict "$OUT/tile_signoff.log")"

# TOP, AGAINST THE ROUTED TILE
step top_gds make top-gds THREADS="$THREADS" TOP_TILE_VIEWS=build/hb_tile/handoff
step top_signoff signoff run signoff/hb_dce.toml -D tile_views=build/hb_tile/handoff -j "$THREADS"
echo "      $(verdict "$OUT/top_signoff.log")"

# OWN CHECKS
step tile_scan_sim make tile-scan-sim
step top_scan_sim make top-scan-sim
step xcheck make xcheck
step flat_timing make flat-timing

echo
if [ $failed -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "signoff steps: $passed passed, $failed failed"
for log in "$OUT/tile_signoff.log" "$OUT/top_signoff.log"; do
    grep -q '^SIGNOFF PASS' "$log" 2>/dev/null || { echo "not signed off: $(basename "$log" .log)"; failed=$((failed + 1)); }
done
[ $failed -eq 0 ]
