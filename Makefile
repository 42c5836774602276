# Polmont-SCD build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test unit tables bench slices early check-floorplan check-layout scan-shift xprop power-sources ir-feeds correlate margin-classes ci signoff signoff-frozen signoff-run clean views

all: place

include flow/synth.mk
include flow/pd.mk
include flow/views.mk
include eco/eco.mk

# unit benches of the blocks, on the RTL with the ECO
unit: $(ECO_DESIGN)
	cd $(ECO_SRC) && tb/unit/run_slice.sh
	cd $(ECO_SRC) && tb/unit/run_tables.sh
	cd $(ECO_SRC) && tb/unit/run_core.sh
	cd $(ECO_SRC) && tb/unit/run_data.sh
	cd $(ECO_SRC) && tb/unit/run_apb.sh

# every entry of the GF tables, which coverage leaves out
tables:
	tb/unit/run_tables.sh

# top-level bench, coverage and mutants of the RTL with the ECO, through the sign-off command
bench: $(ECO_DESIGN)
	signoff run signoff/scd_eco.toml --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff/bench

# top-level bench built with 2 slices: block time and latency of continuous lines, mode changes
slices:
	tb/run_slices.sh 2

# credit waits of the bench against input BER, and the BER at which throttling starts
.PHONY: ber-sweep
ber-sweep:
	scripts/ber_sweep.sh

# constraints and taps of the placed design
early: place
	signoff run signoff/scd.toml --early build/scd/3_place.odb --out build/signoff/early

# floorplan and scan targets of the placed design
check-floorplan: place
	openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# floorplan, scan and SLVT targets of the final layout
check-layout: finish
	CHECK_ODB=$(PD_FINAL_ODB) openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# shift through every chain of the final netlist
scan-shift: finish
	python3 scripts/scan_shift_sim.py $(PD_FINAL_NETLIST)

# no control output unknown after reset, in four-state simulation, on the RTL with the ECO
XPROP_DESIGN ?= $(ECO_DESIGN)
xprop: $(XPROP_DESIGN)
	XPROP_DESIGN=$(XPROP_DESIGN) scripts/xprop_sim.sh

# feed points of the IR-drop check, from the bumps over the floorplan's M9 straps
power-sources: floorplan
	PD_FLOORPLAN_ODB=$(PD_FLOORPLAN_ODB) POWER_SOURCES=signoff/scd.power.toml \
		openroad -no_splash -no_init -exit scripts/power_sources.tcl

# IR drop under sparser supply feeds, for the chip's integrator and apart from sign-off
# Each rail is fed every 100 um, or only at the ends of its M9 straps on the block's edge.
# The target reads the floorplan and the layout as they stand and builds neither. A drop
# over the limit is a result here, so the target fails only where a run gives no figure.
# The check takes its power from extracted wires, so the layout must be routed
# (IR_FEEDS_FLAGS="-D layout=5_2_drt" at the earliest); on a placed one it gives no figure.
IR_FEEDS ?= 100um edge
IR_FEEDS_FLAGS ?=

# feed points of each analysis
build/feeds/scd.power.100um.toml: POWER_SETTINGS := POWER_PITCH=100
build/feeds/scd.power.edge.toml: POWER_SETTINGS := POWER_FEED=edge
build/feeds/scd.power.%.toml: FORCE
	@mkdir -p build/feeds
	$(POWER_SETTINGS) PD_FLOORPLAN_ODB=$(PD_FLOORPLAN_ODB) POWER_SOURCES=$@ \
		openroad -no_splash -no_init -exit scripts/power_sources.tcl

# the ir check alone on each feed
ir-feeds: $(foreach feed,$(IR_FEEDS),build/feeds/scd.power.$(feed).toml)
	@status=0; for feed in $(IR_FEEDS); do \
		rm -f build/feeds/$$feed/report.json; \
		signoff run signoff/scd_feeds.toml --only ir -v -D feed=$$feed $(IR_FEEDS_FLAGS) --out build/feeds/$$feed; \
		grep -q '"ir_drop_pct": [0-9]' build/feeds/$$feed/report.json 2>/dev/null || { echo "ir-feeds: no figure for the feed $$feed"; status=1; }; \
	done; exit $$status

# RC and stage-margin correlations against the extracted layout
# Both scripts run, and the target fails at the end if either failed.
correlate: finish
	@status=0; \
	$(call pd_mem,correlate_rc) openroad -no_splash -no_init -threads 4 -exit scripts/correlate_rc.tcl || status=1; \
	$(call pd_mem,correlate_stages) openroad -no_splash -no_init -threads 4 -exit scripts/correlate_stages.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "correlate: FAIL"; fi; \
	exit $$status

# Stage optimism at the worst routed endpoints, in parts and classes by cause
# It reads the stage databases and the routed one with its extraction as they stand and
# builds none of them: the script fails on a missing input, a failed session or fewer
# than 1,000 compared endpoints. Its test settings are cleared here.
margin-classes:
	env -u MARGIN_TEST_ROUTED_ESTIMATE -u MARGIN_TEST_STAGES \
		openroad -no_splash -no_init -threads 4 -exit scripts/margin_classes.tcl

# Full sign-off from the committed files to GDS, ECO included, with the hand-off views
# Every check runs, also after another has failed, and the target fails if any of them
# failed. With -j they run side by side; the sign-off command reads no view, so the
# views are written beside the checks. signoff-frozen signs off the frozen layout alone.
signoff: eco-signoff

signoff-frozen: gds
	$(MAKE) --no-print-directory -k views signoff-run check-layout scan-shift xprop correlate XPROP_DESIGN=design.json

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= signoff/scd.toml
SIGNOFF_OUT ?= build/signoff/scd
signoff-run: gds synth
	$(call pd_mem,signoff_run) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# what CI runs
test: bench tables xprop place early check-floorplan

ci: test

clean:
	rm -rf build/*
