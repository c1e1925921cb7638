#!/usr/bin/env bash
# Stands in for sta in the flat timing check's bad case: a complete session whose setup slack is negative.
echo "flat timing $FLAT_MODE $FLAT_CORNER took 1 s"
echo "FLAT $FLAT_MODE $FLAT_CORNER setup_wns_ps=-0.1 setup_tns_ps=-0.1 hold_wns_ps=4.0"
