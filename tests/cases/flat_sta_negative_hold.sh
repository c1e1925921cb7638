#!/usr/bin/env bash
# Stands in for sta in the flat timing check's bad case: a complete session whose hold slack is negative.
echo "flat timing $FLAT_MODE $FLAT_CORNER took 1 s"
echo "FLAT $FLAT_MODE $FLAT_CORNER setup_wns_ps=12.5 setup_tns_ps=0.0 hold_wns_ps=-3.2"
