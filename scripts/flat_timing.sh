#!/usr/bin/env bash
set -u
mode=$1
corner=$2
out=$3
mkdir -p "$out"
rm -f "$out/summary.txt"

# A crash, a time-out or a missing summary line fails the session.
FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out timeout "${FLAT_TIMEOUT:-3600}" \
    "${FLAT_STA:-sta}" -no_init -no_splash -threads "${FLAT_THREADS:-1}" -exit scripts/flat_timing.tcl \
    > "$out/session.log" 2>&1
status=$?
grep "^FLAT \|^flat timing" "$out/session.log"
if [ $status -ne 0 ]; then
    echo "FLAT $mode $corner FAIL session ended with status $status, see $out/session.log"
    exit 1
fi
figures="^FLAT $mode $corner setup_wns_ps=-?[0-9.]+ setup_tns_ps=-?[0-9.]+ hold_wns_ps=-?[0-9.]+$"
if ! grep -E "$figures" "$out/session.log" > "$out/summary.txt"; then
    echo "FLAT $mode $corner FAIL no figures in $out/session.log"
    exit 1
fi
