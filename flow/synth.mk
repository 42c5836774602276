# Technology set-up and synthesis

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
TECH_DIR := build/tech
SYNTH_WORK := build/synth
SYNTH_DIR ?= build/scd
SYNTH_DESIGN ?= scd
SYNTH_SOURCES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/scd_func.sdc
SYNTH_THREADS ?= 4
SYNTH_MACROS := fakeram7_256x256 fakeregfile_64x64
SYNTH_MACRO_LEFS := $(foreach macro,$(SYNTH_MACROS),$(KIT_DIR)/lef/$(macro).lef)
SYNTH_MACRO_LIBS := $(foreach macro,$(SYNTH_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
ORFS_RESULTS := $(SYNTH_WORK)/orfs/$(SYNTH_DESIGN)/results/asap7/$(SYNTH_DESIGN)/base

.PHONY: tech synth FORCE

tech: $(TECH_DIR)/tech.json

synth: $(SYNTH_DIR)/1_synth.v $(SYNTH_DIR)/1_synth.func.rpt $(SYNTH_DIR)/1_synth.shift.rpt

# Rewrite a stamp only when the content of its inputs changes, so that make reruns a step
# on new content and never on a new file date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Technology set-up
TECH_INPUTS := scripts/tech_setup.py \
	$(sort $(wildcard $(KIT_DIR)/lef/asap7*.lef $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*VT_*)) \
	$(KIT_DIR)/config.mk $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
	$(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/openRoad/tapcell.tcl

$(TECH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(TECH_INPUTS),python3 --version)

$(TECH_DIR)/tech.json: $(TECH_DIR)/inputs.sha256
	python3 scripts/tech_setup.py --platform $(KIT_DIR) --out $(TECH_DIR)

# Synthesis
SYNTH_INPUTS := $(SYNTH_SOURCES) flow/synth/config.mk $(SYNTH_SDC) constraints/scd_common.sdc \
	$(TECH_DIR)/tech.json $(SYNTH_MACRO_LEFS) $(SYNTH_MACRO_LIBS)

$(SYNTH_WORK)/$(SYNTH_DESIGN).sha256: FORCE $(TECH_DIR)/tech.json
	@test -n "$(SYNTH_SOURCES)" || { echo "synth: no RTL sources"; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS),echo "top $(SYNTH_DESIGN)" && yosys -V && openroad -version)

# The flow's make is called by name, not as $(MAKE), so that a dry run (make -n) prints
# the synthesis instead of running it.
ORFS_MAKE := make

$(SYNTH_DIR)/1_synth.v: $(SYNTH_WORK)/$(SYNTH_DESIGN).sha256
	@echo "synth: $(SYNTH_DESIGN) from $(words $(SYNTH_SOURCES)) files"
	rm -rf $(SYNTH_WORK)/orfs/$(SYNTH_DESIGN)
	mkdir -p $(PD_MEM_DIR) && /usr/bin/time -f "synth: %M kB peak resident, %e s" -o $(PD_MEM_DIR)/synth.txt \
		env -u MAKEFLAGS -u MFLAGS $(ORFS_MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/synth/config.mk WORK_HOME=$(CURDIR)/$(SYNTH_WORK)/orfs/$(SYNTH_DESIGN) \
		DESIGN_NAME=$(SYNTH_DESIGN) SDC_FILE=$(abspath $(SYNTH_SDC)) VERILOG_FILES="$(abspath $(SYNTH_SOURCES))" NUM_CORES=$(SYNTH_THREADS) \
		DONT_USE_CELLS="$$(sed -n 's/^TECH_DONT_USE := //p' $(TECH_DIR)/tech.mk)" synth
	mkdir -p $(SYNTH_DIR)
	cp $(ORFS_RESULTS)/1_synth.odb $(SYNTH_DIR)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.partial
	mv $@.partial $@
	@echo "synth: wrote $@ and $(SYNTH_DIR)/1_synth.odb"

# Reports at the slow corner with ideal clocks
$(SYNTH_WORK)/$(SYNTH_DESIGN).report.sha256: FORCE
	$(call content_stamp,flow/synth/report.tcl constraints/scd_func.sdc constraints/scd_shift.sdc constraints/scd_common.sdc,true)

$(SYNTH_DIR)/1_synth.%.rpt: $(SYNTH_DIR)/1_synth.v $(SYNTH_WORK)/$(SYNTH_DESIGN).report.sha256
	@echo "synth: timing report for mode $*"
	env TECH_DIR=$(TECH_DIR) SYNTH_MODE=$* SYNTH_SDC=constraints/scd_$*.sdc SYNTH_DESIGN=$(SYNTH_DESIGN) SYNTH_NETLIST=$< \
		SYNTH_MACRO_LEFS="$(SYNTH_MACRO_LEFS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
		openroad -no_splash -no_init -exit -threads $(SYNTH_THREADS) flow/synth/report.tcl > $@.partial 2>&1 \
		|| { tail -20 $@.partial; exit 1; }
	@if grep -q "^\[ERROR" $@.partial; then grep "^\[ERROR" $@.partial; exit 1; fi
	mv $@.partial $@
	@grep "^report:" $@
