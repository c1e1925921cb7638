#!/usr/bin/env bash
# Rebuilds both levels to GDS from this checkout, runs the sign-off command
# on each level and the project's own checks, and prints one line per step.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-6}
OUT=build/signoff_all
mkdir -p "$OUT"
rm -f "$OUT"/*.status

# A step leaves its exit status in a file, so that steps can run side by side.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$OUT/$name.log" 2>&1; then
        echo 0 > "$OUT/$name.status"
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        echo 1 > "$OUT/$name.status"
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

TILE_HANDOFF=build/hb_tile/handoff

# TILE TO HAND-OFF
# The top's tree is balanced to the latency that the hand-off views give
# from the routed and extracted tile. The global-route views gave up to
# 120 ps more (top-route-5). The levels follow one another also because
# the tile's ECO round (26 GB at its peak) and the top's detailed route
# (20 GB) do not fit side by side in this machine's 47 GB.
step tile_handoff make tile-handoff THREADS="$THREADS"

# TILE SIGN-OFF AND TOP ROUTE, SIDE BY SIDE
{
    step tile_signoff signoff run signoff/hb_tile.toml -j 4
    echo "      $(verdict "$OUT/tile_signoff.log")"
} &
step top_gds make top-gds THREADS="$THREADS" TOP_TILE_VIEWS="$TILE_HANDOFF"
wait

# TOP SIGN-OFF
step top_signoff signoff run signoff/hb_dce.toml -D tile_views="$TILE_HANDOFF" -j "$THREADS"
echo "      $(verdict "$OUT/top_signoff.log")"

# OWN CHECKS
step tile_scan_sim make tile-scan-sim
step top_scan_sim make top-scan-sim
step xcheck make xcheck
step slvt_share make slvt-share
step flat_timing make -j 2 flat-timing

echo
failures=$(grep -l 1 "$OUT"/*.status | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
passed=$(grep -l 0 "$OUT"/*.status | wc -l)
failed=$(grep -l 1 "$OUT"/*.status | wc -l)
if [ "$failed" -ne 0 ]; then
    echo "failed: $failures"
fi
echo "signoff steps: $passed passed, $failed failed"
for log in "$OUT/tile_signoff.log" "$OUT/top_signoff.log"; do
    grep -q '^SIGNOFF PASS' "$log" 2>/dev/null || { echo "not signed off: $(basename "$log" .log)"; failed=$((failed + 1)); }
done
[ "$failed" -eq 0 ]
