# Honolulu-PBF build: make targets by stage; the tool recipes live in tools/
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 4

-include flow/tech/tech.mk
-include model/model.mk
-include tools/synth.mk
-include tools/eq.mk
-include tools/pnr.mk
-include tools/pnr_slice.mk
-include tools/pnr_top.mk
-include tools/checks.mk
-include tools/sim.mk
-include flow/early.mk
-include flow/views.mk
-include flow/signoff.mk

.PHONY: help bench mutants ci

help:
	@echo "targets: tech model bench mutants synth-slice synth-top place-slice place-top eq-slice early check-floorplan size views signoff ci"

# Testbench on the RTL through the sign-off command
bench:
	signoff run signoff/pbf.toml --only lock,design,bench

mutants:
	signoff run signoff/pbf.toml --only lock,design,bench,mutants

# Everything that CI runs; see scripts/ci.sh
ci:
	scripts/ci.sh
