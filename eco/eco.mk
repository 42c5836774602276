# Functional ECO on the frozen layout
#
# The frozen RTL in rtl/ still builds the frozen final database (make gds). A copy of the
# RTL and bench with eco/*.patch applied is the design that the ECO delivers, and
# eco/line_idle.tcl changes the frozen final database to match it.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SCRIPT := eco/line_idle.tcl
ECO_COPIED := design.json $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh tb/*.txt tb/*/*.sv tb/unit/*.sh))

# The ECO's stages run in a make of their own, in build/eco, from the frozen final
# database; the stage correlation reads the frozen stages and the RC correlation the
# frozen routed database, which the ECO does not change.
ECO_MAKE = $(MAKE) --no-print-directory PD_FUNCTION_ECO=$(ECO_SCRIPT) \
	PD_FUNCTION_ECO_START=$(PD_FINAL_ODB) PD_FUNCTION_ECO_STAMP=$(PD_WORK)/finish.sha256 \
	PD_DIR=$(ECO_DIR)/scd PD_WORK=$(ECO_DIR)/pd \
	PD_PLACE_ODB=$(PD_PLACE_ODB) PD_CTS_ODB=$(PD_CTS_ODB) PD_GRT_ODB=$(PD_GRT_ODB) \
	PD_ROUTE_ODB=$(PD_ROUTE_ODB) PD_ROUTE_SPEF=$(PD_ROUTE_SPEF) CORR_DIR=$(ECO_DIR)/corr \
	SYNTH_DIR=$(ECO_DIR)/scd SYNTH_WORK=$(ECO_DIR)/synth SYNTH_SOURCES='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv))' \
	SIGNOFF_CONFIG=signoff/scd_eco.toml SIGNOFF_OUT=$(ECO_DIR)/signoff/scd XPROP_DESIGN=$(ECO_DESIGN)

.PHONY: eco-src eco-synth eco-gds eco-signoff

eco-src: $(ECO_DESIGN)

# Synthesis of the patched RTL, which the equivalence check compares with the final netlist
eco-synth: $(ECO_DESIGN)
	$(ECO_MAKE) synth

# Copy the RTL and bench, apply the patches, and point a copy of design.json at them
$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES),true)

$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c "import json, sys; \
		d = json.load(open(sys.argv[1])); p = lambda f: sys.argv[3] + '/' + f; \
		d['files'] = [p(f) for f in d['files']]; d['bench']['files'] = [p(f) for f in d['bench']['files']]; \
		d['model'] = p(d['model']); json.dump(d, open(sys.argv[2], 'w'), indent=2)" \
		$(ECO_SRC)/design.json $@ $(ECO_SRC)

# The patched database to GDS
eco-gds: gds $(ECO_DESIGN)
	$(ECO_MAKE) gds

# Sign-off of the patched database, with the views and the project's own checks
eco-signoff: gds $(ECO_DESIGN)
	$(ECO_MAKE) -k views signoff-run check-layout scan-shift xprop correlate
