# Floorplan, power grid, scan and placement

FLOW_HOME ?= /opt/orfs/flow
PD_DIR ?= build/scd
PD_WORK ?= build/pd
PD_THREADS ?= 8
PD_KIT := $(FLOW_HOME)/platforms/asap7
PD_MACROS := fakeram7_256x256 fakeregfile_64x64

# Stage inputs
export PD_TECH ?= build/tech
export PD_NETLIST ?= $(PD_DIR)/1_synth.v
export PD_SDC ?= constraints/scd_func.sdc
export PD_FLOORPLAN_ODB := $(PD_DIR)/2_floorplan.odb
export PD_PLACE_ODB := $(PD_DIR)/3_place.odb
export PD_PICTURE := $(PD_WORK)/place.png

# Floorplan settings
export PD_UTILIZATION := 0.53
export PD_ASPECT := 2.0

# Placement settings
export PD_PLACE_DENSITY := 0.60
export PD_SCAN_CHAINS := 8

# Routing layers, signals on M1 to M7 only
export PD_SIGNAL_LAYERS := M2-M7
export PD_CLOCK_LAYERS := M4-M7

PD_SETTINGS := PD_UTILIZATION=$(PD_UTILIZATION) PD_ASPECT=$(PD_ASPECT) PD_PLACE_DENSITY=$(PD_PLACE_DENSITY) \
	PD_SCAN_CHAINS=$(PD_SCAN_CHAINS) PD_SIGNAL_LAYERS=$(PD_SIGNAL_LAYERS) PD_CLOCK_LAYERS=$(PD_CLOCK_LAYERS) \
	PD_NETLIST=$(PD_NETLIST) PD_SDC=$(PD_SDC) PD_TECH=$(PD_TECH)
PD_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
	$(PD_NETLIST) $(PD_TECH)/tech.tcl $(PD_TECH)/tracks.tcl $(foreach macro,$(PD_MACROS),$(PD_KIT)/lef/$(macro).lef)
PD_PLACE_INPUTS := flow/place.tcl flow/scan.tcl $(PD_WORK)/floorplan.sha256 $(PD_TECH)/tech.tcl $(PD_TECH)/rc.tcl \
	$(PD_SDC) $(wildcard constraints/scd_common.sdc) $(foreach macro,$(PD_MACROS),$(PD_KIT)/lib/NLDM/$(macro).lib)

.PHONY: floorplan place FORCE

floorplan: $(PD_FLOORPLAN_ODB)

place: $(PD_PLACE_ODB)

# Rewrite a stamp only when the content of the inputs or the settings change
define pd_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo "$(PD_SETTINGS)" && openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run one stage, keeping its log and showing the end of it on failure
define pd_stage
	@mkdir -p $(PD_DIR) $(PD_WORK)
	@echo "pd: $(1) from $(PD_NETLIST)"
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads $(PD_THREADS) -exit flow/$(1).tcl > $(PD_WORK)/$(1).log 2>&1 \
		|| { tail -30 $(PD_WORK)/$(1).log; exit 1; }
	@if grep -q "^\[ERROR" $(PD_WORK)/$(1).log; then grep "^\[ERROR" $(PD_WORK)/$(1).log; exit 1; fi
	@grep "^$(1):" $(PD_WORK)/$(1).log
endef

$(PD_WORK)/floorplan.sha256: FORCE $(PD_NETLIST) $(PD_TECH)/tech.json
	$(call pd_stamp,$(PD_FLOORPLAN_INPUTS))

$(PD_FLOORPLAN_ODB): $(PD_WORK)/floorplan.sha256
	$(call pd_stage,floorplan)

$(PD_WORK)/place.sha256: FORCE $(PD_FLOORPLAN_ODB)
	$(call pd_stamp,$(PD_PLACE_INPUTS))

$(PD_PLACE_ODB): $(PD_WORK)/place.sha256
	$(call pd_stage,place)
