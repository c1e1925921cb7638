# Honeybee-DCE build and check entry points.
SHELL := /bin/bash
.DEFAULT_GOAL := test
THREADS ?= 6

.PHONY: test bench

# CHECKS OF A LANDING
test:
	THREADS=$(THREADS) scripts/check_all.sh

bench:
	signoff run signoff/hb_dce.toml --only lock,design,bench -j $(THREADS) --out build/bench/hb_dce

include model/model.mk
include flow/hb_tile/tile.mk
include flow/hb_dce/top.mk
