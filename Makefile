# Polmont-SCD build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test unit bench early check-floorplan ci signoff clean

all: place

include flow/synth.mk
include flow/pd.mk

# unit benches of the blocks
unit:
	tb/unit/run_slice.sh
	tb/unit/run_tables.sh
	tb/unit/run_core.sh
	tb/unit/run_data.sh
	tb/unit/run_apb.sh

# top-level bench, coverage and mutants through the sign-off command
bench:
	signoff run signoff/scd.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps of the placed design
early: place
	signoff run signoff/scd.toml --early build/scd/3_place.odb --out build/signoff/early

# floorplan and scan targets of the placed design
check-floorplan: place
	openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# what CI runs
test: bench place early check-floorplan

ci: test

clean:
	rm -rf build/*
