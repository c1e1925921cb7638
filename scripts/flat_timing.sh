#!/usr/bin/env bash
set -u
mode=$1
corner=$2
out=$3
mkdir -p "$out"
rm -f "$out/summary.txt" "$out/verdict.txt"

fail() {
    echo "FLAT $mode $corner FAIL $1" | tee "$out/verdict.txt"
    exit 1
}

# A crash, a time-out or a missing summary line fails the session.
FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out timeout "${FLAT_TIMEOUT:-3600}" \
    "${FLAT_STA:-sta}" -no_init -no_splash -threads "${FLAT_THREADS:-1}" -exit scripts/flat_timing.tcl \
    > "$out/session.log" 2>&1
status=$?
grep "^FLAT \|^flat timing" "$out/session.log"
[ $status -eq 0 ] || fail "session ended with status $status, see $out/session.log"
figures="^FLAT $mode $corner setup_wns_ps=-?[0-9.]+ setup_tns_ps=-?[0-9.]+ hold_wns_ps=-?[0-9.]+$"
grep -E "$figures" "$out/session.log" > "$out/summary.txt" || fail "no figures in $out/session.log"
[ "$(wc -l < "$out/summary.txt")" -eq 1 ] || fail "more than one figure line in $out/session.log"

# SLACK
setup=$(sed -E 's/.* setup_wns_ps=(-?[0-9.]+) .*/\1/' "$out/summary.txt")
hold=$(sed -E 's/.* hold_wns_ps=(-?[0-9.]+)$/\1/' "$out/summary.txt")
if awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then
    fail "setup WNS $setup ps, hold WNS $hold ps"
fi
echo "FLAT $mode $corner PASS setup WNS $setup ps, hold WNS $hold ps" | tee "$out/verdict.txt"
