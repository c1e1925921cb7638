#!/usr/bin/env bash
# Runs every check that a landing must pass and prints one line per check.
# The checks run in three lanes side by side (function, tile bench and
# reset check, placement of both levels), each in order; a check leaves its
# exit status in a file, and the summary reads them all at the end.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-6}
# The tile bench lane gets two jobs, so that the three lanes take about
# THREADS * 2 + 2 cores.
TILE_BENCH_JOBS=2
OUT=build/check
mkdir -p "$OUT"
rm -f "$OUT"/*.status
CHECKS=(lock model_tests dce_bench tile_bench xcheck xcheck_rejects_bad tile_place tile_early
        tile_port_bench flat_timing_rejects_bad tile_floorplan_rejects_bad top_place top_floorplan
        top_floorplan_rejects_bad slvt_share slvt_share_rejects_bad top_early metal_space_rejects_bad)

check() {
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

# A signoff run passes here only with its own verdict line, never by exit code alone.
signoff_check() {
    local log=$1
    shift
    signoff run "$@" > "$log.raw" 2>&1
    local status=$?
    cat "$log.raw"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.raw"
}


# SPECIFICATION AND MODEL
check lock signoff lock
check model_tests python3 -m unittest discover model
check metal_space_rejects_bad make metal-space-bad

# FUNCTION
{
    check dce_bench signoff_check "$OUT/dce_bench" signoff/hb_dce.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/so_dce_bench"
} &

# TILE FUNCTION AND FOUR-STATE RESET CHECK
{
    check tile_bench signoff_check "$OUT/tile_bench" signoff/hb_tile.toml --only lock,design,bench,coverage,mutants -j "$TILE_BENCH_JOBS" --out "$OUT/so_tile_bench"
    check xcheck make xcheck
    check xcheck_rejects_bad make xcheck-bad
    check tile_port_bench make tile-port-bench
    check flat_timing_rejects_bad make flat-timing-judge-bad
} &

# TILE THROUGH PLACEMENT, THEN THE TOP AGAINST THE PLACED TILE'S VIEWS
{
    check tile_place make tile-place THREADS="$THREADS"
    check tile_early signoff_check "$OUT/tile_early" signoff/hb_tile.toml --early build/hb_tile/3_3_detail_place.odb -j "$THREADS" --out "$OUT/so_tile_early"
    check tile_floorplan_rejects_bad make tile-check-bad THREADS="$THREADS"
    check top_place make top-place THREADS="$THREADS"
    check top_floorplan make top-check THREADS="$THREADS"
    check top_floorplan_rejects_bad make top-check-bad THREADS="$THREADS"
    placed_dbs=(SLVT_TILE_DB=build/hb_tile/3_3_detail_place.odb SLVT_TOP_DB=build/hb_dce/3_5_detail_place.odb)
    check slvt_share make slvt-share "${placed_dbs[@]}"
    check slvt_share_rejects_bad make slvt-share-bad "${placed_dbs[@]}"
    check top_early signoff_check "$OUT/top_early" signoff/hb_dce.toml --early build/hb_dce/3_5_detail_place.odb -j "$THREADS" --out "$OUT/so_top_early"
} &
wait

# SUMMARY
# A check without a status file did not run to its end, and counts as failed.
passed=0
failed=0
failures=()
for name in "${CHECKS[@]}"; do
    if [ "$(cat "$OUT/$name.status" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo
if [ $failed -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
