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
TILE_GR_VIEWS=build/hb_tile/views_global_route
TOP_TILE_VIEWS=build/top_tile_views

# The top runs beside the tile at its own thread count.
TOP_THREADS=${TOP_THREADS:-4}

# TILE TO ITS GLOBAL ROUTE
# The top is placed, clocked and routed against the views of the tile's
# global route, whose clock tree paths came within 8 ps of the hand-off
# views' on tile-route-10 (runs/tile_route.rst). The abstract is the same
# in both, since the tile's pins are frozen. The top reads a copy of them,
# so that its make run finds no rule of the tile's to check while the
# tile's own make run goes on.
step tile_views_global_route make tile-views-global-route THREADS="$THREADS"
mkdir -p "$TOP_TILE_VIEWS"
for view in "$TILE_GR_VIEWS"/*; do
    cmp -s "$view" "$TOP_TILE_VIEWS/$(basename "$view")" || cp "$view" "$TOP_TILE_VIEWS/"
done

# TILE TO HAND-OFF AND SIGN-OFF, TOP TO ITS FINAL STAGE, SIDE BY SIDE
# The tile's detailed route (17 GB at its peak at 8 threads) and the top's
# (15 to 18 GB at 3 threads on top-route-17) fit side by side in this
# machine's 47 GB. The tile's sign-off follows its hand-off.
{
    step tile_handoff make tile-handoff THREADS="$THREADS"
    step tile_signoff signoff run signoff/hb_tile.toml -j 4
    echo "      $(verdict "$OUT/tile_signoff.log")"
} &
tile_job=$!
step top_final make top-final THREADS="$TOP_THREADS" TOP_TILE_VIEWS="$TOP_TILE_VIEWS"
wait "$tile_job"

# TOP GDS
# The top's layout takes in the tile's hand-off GDS.
step top_gds make top-gds THREADS="$TOP_THREADS" TOP_TILE_VIEWS="$TOP_TILE_VIEWS" \
    TOP_TILE_GDS="$TILE_HANDOFF/hb_tile.gds"

# TOP SIGN-OFF
step top_signoff signoff run signoff/hb_dce.toml -D tile_views="$TILE_HANDOFF" -j "$THREADS"
echo "      $(verdict "$OUT/top_signoff.log")"

# OWN CHECKS
step tile_scan_sim make tile-scan-sim
step top_scan_sim make top-scan-sim
step xcheck make xcheck
step slvt_share make slvt-share
step metal_space make metal-space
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
