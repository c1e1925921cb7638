#!/usr/bin/env bash
# Stands in for sta in the flat timing check's own test: a complete session with met slack.
echo "flat timing $FLAT_MODE $FLAT_CORNER took 1 s"
echo "FLAT $FLAT_MODE $FLAT_CORNER setup_wns_ps=0.0 setup_tns_ps=0.0 hold_wns_ps=7.5"
