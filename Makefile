# Honeybee-DCE build and check entry points.
SHELL := /bin/bash
.DEFAULT_GOAL := test
THREADS ?= 6

.PHONY: test bench signoff

# CHECKS OF A LANDING
test:
	THREADS=$(THREADS) scripts/check_all.sh

# Both levels to GDS, the sign-off command on each and the own checks.
# This takes hours and runs outside CI.
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

bench:
	signoff run signoff/hb_dce.toml --only lock,design,bench -j $(THREADS) --out build/bench/hb_dce

include model/model.mk
include flow/hb_tile/tile.mk
include flow/hb_tile/route.mk
include flow/hb_dce/top.mk
include scripts/checks.mk
