# Floorplan, power grid, scan and placement

FLOW_HOME ?= /opt/orfs/flow
PD_DIR ?= build/scd
export PD_WORK ?= build/pd
PD_THREADS ?= 8
PD_KIT := $(FLOW_HOME)/platforms/asap7
PD_MACROS := fakeram7_256x256 fakeregfile_64x64
PD_CELL_LEFS := $(wildcard $(PD_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
TECH_LEF_FILE := $(PD_KIT)/lef/asap7_tech_1x_201209.lef
PYTHON_EXE ?= python3

# Stage inputs
export PD_TECH ?= build/tech
export PD_NETLIST ?= $(PD_DIR)/1_synth.v
export PD_SDC ?= constraints/scd_func.sdc
export PD_FLOORPLAN_ODB := $(PD_DIR)/2_floorplan.odb
export PD_PLACE_ODB := $(PD_DIR)/3_place.odb
export PD_PICTURE := $(PD_WORK)/place.png
export PD_CTS_ODB := $(PD_DIR)/4_cts.odb
export PD_GRT_ODB := $(PD_DIR)/5_1_grt.odb
export PD_DRT_ODB := $(PD_DIR)/5_2_drt.odb
export PD_ROUTE_ODB := $(PD_DIR)/5_2_route.odb
export PD_ROUTE_SPEF := $(PD_WORK)/route.spef
export PD_ECO_REPAIR_ODB := $(PD_DIR)/5_3_eco_repair.odb
export PD_ECO_ODB := $(PD_DIR)/5_3_eco.odb
export PD_ECO_SPEF := $(PD_WORK)/eco.spef
export PD_ECO_VT_ODB := $(PD_DIR)/5_4_eco_vt.odb
export PD_FINAL_ODB := $(PD_DIR)/final.odb
export PD_FINAL_DEF := $(PD_DIR)/final.def
export PD_FINAL_NETLIST := $(PD_DIR)/final.v
export PD_FINAL_SPEF := $(PD_DIR)/final.spef
export PD_FINAL_SDC := $(PD_DIR)/final.sdc
export PD_FINAL_GDS := $(PD_DIR)/final.gds
export PD_FINAL_PICTURE := $(PD_WORK)/final.png
export PD_VIEWS_DIR := $(PD_DIR)/views

# Floorplan settings
# The outline is frozen with the RTL. It is sized from the standard-cell area of the
# routed database of run grt-2 (20,704 um2) and the macros (19,567 um2) at 53% of the core.
export PD_OUTLINE_CELL_AREA := 20704
export PD_UTILIZATION := 0.53
export PD_ASPECT := 2.0

# Placement settings
export PD_PLACE_DENSITY := 0.60
export PD_SCAN_CHAINS := 8
# Scan-enable leaves: one buffer for the scan flops of each 10 um square
export PD_SCAN_ENABLE_BIN := 10.0
export PD_SCAN_ENABLE_LEAF := BUFx6f_ASAP7_75t_L
# Branch buffers gather the leaves of each 40 um square (about 16 leaf bins), trunk
# buffers the branches of each 80 um square (at most 4); repair buffers the port net
# to the trunks
export PD_SCAN_ENABLE_BRANCH_BIN := 40.0
export PD_SCAN_ENABLE_TRUNK_BIN := 80.0
export PD_SCAN_ENABLE_BRANCH := BUFx12f_ASAP7_75t_L

# Clock tree settings
export PD_CTS_CLUSTER_SIZE := 20
export PD_CTS_CLUSTER_DIAMETER := 40
export PD_HOLD_MARGIN := 10
# Slowest edge at a register clock pin, estimated at the slow corner, before its
# registers get a buffer of their own (ps)
export PD_CTS_REGISTER_SLEW := 45
# Largest half-perimeter of a group of register clock pins behind one such buffer (um);
# the tree's leaf clusters are 40 um across
export PD_CTS_REGISTER_SPAN := 30
# Tree levels above the driver of the nearest leaf's input net at which a memory's
# clock branch is tapped. The syndrome-memory read paths bind setup (+4.9 ps in
# signoff-1) and their global-route estimate was up to 96 ps optimistic (run
# rc-calibration-2), while the paths into the memories had +191.6 ps of setup and
# the memory's clock-to-output (218 ps at every corner) keeps its read paths' hold
# far from binding. One level more clocks the memories one tree stage early.
export PD_CTS_MEMORY_LEAD_LEVELS := 1

# Routing settings
# Global route keeps 45% of M2, 40% of M3 and 20% of M4 in reserve, and 10% of M5 to M7.
# Route-3 (25% on M2, 10% above) left 88% of its markers on M2 and M3 in the logic band,
# in bins of average cell density, while M5 and M7 carried 10% and 1% of their capacity.
# These reserves move a fifth of the M2 and M3 demand upward for 2% more wire, with no
# overflow. Uniform reserves of 40% on M2 and 25% on M3 to M7 overflowed (grt-1).
export PD_GRT_ADJUST_M2 := 0.45
export PD_GRT_ADJUST_M3 := 0.40
export PD_GRT_ADJUST_M4 := 0.20
export PD_GRT_ADJUST := 0.10
# A driver of x1 or less with more than this estimated wire, in fF at the slow corner,
# takes the next larger drive at global route (flow/weak_drivers.tcl). Applied to
# signoff-7's own databases, 8 fF swapped 1,200 drivers and left no path of the RC
# correlation more than 20 ps optimistic (worst 10.3 ps, against 24.6 without).
export PD_GRT_WEAK_WIRE_FF := 8
# The router's iterations 0 to 2 rip up and reroute the whole design (16 and 15 minutes
# for the first two on 12 threads in route-5); later ones work only around the markers.
# Iteration 1 left 6,221 violations in route-5. The route ends after iteration 12 and
# keeps what is left for sign-off to list.
export PD_DRT_END_ITER := 12
# Antenna repair and the ECO route the nets that lost their wires: on a routed design,
# the router's iterations 0 to 2 route only those nets, and the later ones repair the
# markers. The main route reached 0 at its iteration 5 (signoff-4); the ECO gets the
# same 12 as the main route, since its later iterations cost seconds each.
export PD_DRT_ECO_END_ITER := 12
# The router's memory grew to 46 GB at 8 threads (route-3) and 40 GB at 14 (route-1),
# so it does not follow the thread count, and the run takes 12 of the 15 cores.
PD_ROUTE_THREADS := 12
# Both routing stages run under jemalloc, which hands freed memory back between the
# router's batches of clips: on signoff-8's repaired database the ECO's routing wrote a
# byte-identical database in 41 minutes of routing against 59 with the C library's
# allocator, and held 2.7 GB between iterations against 43 GB; the main route's
# iteration 0 gave the same violations in 18.8 minutes against 30.4
# (runs/router-memory-1.rst).
PD_ROUTE_MALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
PD_ROUTE_MALLOC_CONF := background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0
PD_ECO_ROUTE_MALLOC := $(PD_ROUTE_MALLOC)
PD_ECO_ROUTE_MALLOC_CONF := $(PD_ROUTE_MALLOC_CONF)
# Memory and swap that both routing stages need: in signoff-9, with no swap, the main
# route peaked at 36.8 GiB resident and the ECO's routing at 37.8 GiB in its iteration 0
# (the router's figures). On a smaller machine the kernel would kill the router
# part-way, so the stages stop first with a message.
PD_ROUTE_MEMORY_GIB := 42
define pd_route_memory
	@awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {exit !(kb >= $(PD_ROUTE_MEMORY_GIB) * 1048576)}' /proc/meminfo || \
		{ echo "pd: detailed routing needs $(PD_ROUTE_MEMORY_GIB) GiB of memory and swap, and this machine has less"; exit 1; }
endef

# ECO settings
export PD_ECO_SETUP_MARGIN := 5
export PD_ECO_HOLD_MARGIN := 5
# Setup margin of the threshold-voltage ECO on the extracted database after the
# timing ECO (ps); its swaps move no wire, so its slack is the extracted one
export PD_ECO_VT_SETUP_MARGIN := 5
# Hold margin of the same stage at the fast corner (ps): endpoints under it get slower
# flavours on their paths. On signoff-7's ECO database two launching registers went
# from LVT to RVT and the worst hold slack rose from -1.3 to +4.7 ps, setup unchanged.
export PD_ECO_VT_HOLD_MARGIN := 3
# Percent of the Liberty limits kept free by the slew and load repair on extracted wires
export PD_ECO_SLEW_MARGIN := 10
export PD_ECO_CAP_MARGIN := 10
# Longest wire that the ECO leaves unbuffered on the nets whose pins it changed (um)
export PD_ECO_MAX_WIRE := 100
# Slowest edge at a register clock pin on the extracted wires at the slow corner before
# the pin gets a clock buffer of its own (ps); the worst pin of signoff-2 read 1.08 times
# as slow at SS as at TT, so 55 ps at SS is about 51 ps at TT
export PD_ECO_CLOCK_SLEW := 55
# Reach of that clock buffer (um): the pin's neighbours on the same clock net within it
# move behind the buffer too
export PD_ECO_CLOCK_REACH := 15
# Useful skew on registers under PD_ECO_SKEW_SLACK after the ECO's sizing (ps), which
# covers the 4 to 6 ps that the routed wires lost against the estimates in signoff-11:
# the register's own paths must keep PD_ECO_SKEW_LAUNCH_SLACK, and its D input
# PD_ECO_SKEW_HOLD_SLACK of hold slack at the fast corner, where the delay buffer adds
# about 17 ps
export PD_ECO_SKEW_SLACK := 15
export PD_ECO_SKEW_LAUNCH_SLACK := 100
export PD_ECO_SKEW_HOLD_SLACK := 25
# Latest clock arrival of a port register after the mean register arrival before it
# moves to an earlier leaf (ps); sign-off allows 50
export PD_ECO_PORT_SKEW := 40

# Stage margins (ps): a stage's setup slack less its margin predicts the routed,
# extracted slack to within 15 ps at every one of the 1,000 worst endpoints. Each is
# the stage's worst optimism less 15 ps, the largest of runs signoff-1 (place 251, cts 82,
# grt 58), signoff-3 (place 256, cts 85, grt 34) and signoff-11 (place 215, cts 100,
# grt 0); see the specification.
export PD_MARGIN_PLACE := 256
export PD_MARGIN_CTS := 100
export PD_MARGIN_GRT := 58

# Routing layers, signals on M1 to M7 only
export PD_SIGNAL_LAYERS := M2-M7
export PD_CLOCK_LAYERS := M4-M7

PD_FLOORPLAN_SETTINGS := PD_OUTLINE_CELL_AREA=$(PD_OUTLINE_CELL_AREA) PD_UTILIZATION=$(PD_UTILIZATION) PD_ASPECT=$(PD_ASPECT) PD_NETLIST=$(PD_NETLIST) PD_TECH=$(PD_TECH)
PD_PLACE_SETTINGS := PD_PLACE_DENSITY=$(PD_PLACE_DENSITY) PD_SCAN_CHAINS=$(PD_SCAN_CHAINS) \
	PD_SCAN_ENABLE_BIN=$(PD_SCAN_ENABLE_BIN) PD_SCAN_ENABLE_LEAF=$(PD_SCAN_ENABLE_LEAF) \
	PD_SCAN_ENABLE_BRANCH_BIN=$(PD_SCAN_ENABLE_BRANCH_BIN) PD_SCAN_ENABLE_TRUNK_BIN=$(PD_SCAN_ENABLE_TRUNK_BIN) \
	PD_SCAN_ENABLE_BRANCH=$(PD_SCAN_ENABLE_BRANCH) \
	PD_SIGNAL_LAYERS=$(PD_SIGNAL_LAYERS) PD_CLOCK_LAYERS=$(PD_CLOCK_LAYERS) PD_SDC=$(PD_SDC)
PD_CTS_SETTINGS := PD_CTS_CLUSTER_SIZE=$(PD_CTS_CLUSTER_SIZE) PD_CTS_CLUSTER_DIAMETER=$(PD_CTS_CLUSTER_DIAMETER) \
	PD_HOLD_MARGIN=$(PD_HOLD_MARGIN) PD_CTS_REGISTER_SLEW=$(PD_CTS_REGISTER_SLEW) \
	PD_CTS_REGISTER_SPAN=$(PD_CTS_REGISTER_SPAN) PD_CTS_MEMORY_LEAD_LEVELS=$(PD_CTS_MEMORY_LEAD_LEVELS)
PD_GRT_SETTINGS := PD_GRT_ADJUST_M2=$(PD_GRT_ADJUST_M2) PD_GRT_ADJUST_M3=$(PD_GRT_ADJUST_M3) \
	PD_GRT_ADJUST_M4=$(PD_GRT_ADJUST_M4) PD_GRT_ADJUST=$(PD_GRT_ADJUST) PD_HOLD_MARGIN=$(PD_HOLD_MARGIN) \
	PD_ECO_SLEW_MARGIN=$(PD_ECO_SLEW_MARGIN) PD_ECO_CAP_MARGIN=$(PD_ECO_CAP_MARGIN) \
	PD_GRT_WEAK_WIRE_FF=$(PD_GRT_WEAK_WIRE_FF)
PD_DRT_SETTINGS := PD_DRT_END_ITER=$(PD_DRT_END_ITER) MALLOC_CONF=$(PD_ROUTE_MALLOC_CONF) LD_PRELOAD=$(notdir $(PD_ROUTE_MALLOC))
PD_ROUTE_SETTINGS := PD_DRT_ECO_END_ITER=$(PD_DRT_ECO_END_ITER)
PD_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
	$(PD_NETLIST) $(PD_TECH)/tech.tcl $(PD_TECH)/tracks.tcl $(foreach macro,$(PD_MACROS),$(PD_KIT)/lef/$(macro).lef)
PD_PLACE_INPUTS := flow/place.tcl flow/scan.tcl flow/scan_enable.tcl flow/constraints.tcl $(PD_WORK)/floorplan.sha256 $(PD_TECH)/tech.tcl $(PD_TECH)/rc.tcl flow/rc_calibration.tcl \
	$(PD_SDC) $(wildcard constraints/scd_common.sdc) $(foreach macro,$(PD_MACROS),$(PD_KIT)/lib/NLDM/$(macro).lib)
PD_TIMING_INPUTS := flow/corners.tcl flow/constraints.tcl $(PD_TECH)/tech.tcl $(PD_TECH)/rc.tcl flow/rc_calibration.tcl $(PD_SDC) $(wildcard constraints/scd_common.sdc)
PD_CTS_INPUTS := flow/cts.tcl $(PD_WORK)/place.sha256 $(PD_TIMING_INPUTS)
PD_GRT_INPUTS := flow/grt.tcl flow/weak_drivers.tcl $(PD_WORK)/cts.sha256 $(PD_TIMING_INPUTS)
PD_DRT_INPUTS := flow/route.tcl $(PD_WORK)/grt.sha256 $(PD_TIMING_INPUTS)
PD_ROUTE_INPUTS := flow/route_fill.tcl $(PD_WORK)/drt.sha256 $(PD_TIMING_INPUTS)
PD_ECO_SETTINGS := PD_ECO_SETUP_MARGIN=$(PD_ECO_SETUP_MARGIN) PD_ECO_HOLD_MARGIN=$(PD_ECO_HOLD_MARGIN) PD_ECO_SLEW_MARGIN=$(PD_ECO_SLEW_MARGIN) PD_ECO_CAP_MARGIN=$(PD_ECO_CAP_MARGIN) PD_ECO_MAX_WIRE=$(PD_ECO_MAX_WIRE) PD_ECO_CLOCK_SLEW=$(PD_ECO_CLOCK_SLEW) PD_ECO_CLOCK_REACH=$(PD_ECO_CLOCK_REACH) PD_ECO_SKEW_SLACK=$(PD_ECO_SKEW_SLACK) PD_ECO_SKEW_LAUNCH_SLACK=$(PD_ECO_SKEW_LAUNCH_SLACK) PD_ECO_SKEW_HOLD_SLACK=$(PD_ECO_SKEW_HOLD_SLACK) PD_ECO_PORT_SKEW=$(PD_ECO_PORT_SKEW) PD_DRT_ECO_END_ITER=$(PD_DRT_ECO_END_ITER)
PD_ECO_INPUTS := flow/eco_extract.tcl flow/eco.tcl flow/eco_access.txt $(PD_WORK)/route.sha256 $(PD_TIMING_INPUTS) $(PD_KIT)/rcx_patterns.rules
PD_ECO_ROUTE_INPUTS := flow/eco_route.tcl $(PD_WORK)/eco.sha256 $(PD_TECH)/tech.tcl
PD_ECO_VT_INPUTS := flow/eco_extract.tcl flow/eco_vt.tcl $(PD_WORK)/eco_route.sha256 $(PD_TIMING_INPUTS) $(PD_KIT)/rcx_patterns.rules
PD_FINISH_INPUTS := flow/finish.tcl $(PD_WORK)/eco_vt.sha256 $(PD_TIMING_INPUTS) $(PD_KIT)/rcx_patterns.rules
PD_GDS_INPUTS := $(PD_WORK)/finish.sha256 $(PD_KIT)/KLayout/asap7.lyt $(wildcard $(PD_KIT)/gds/*.gds)

.PHONY: floorplan place cts grt drt route eco eco-repair eco-vt finish gds views FORCE

floorplan: $(PD_FLOORPLAN_ODB)

place: $(PD_PLACE_ODB)

cts: $(PD_CTS_ODB)

grt: $(PD_GRT_ODB)

drt: $(PD_DRT_ODB)

route: $(PD_ROUTE_ODB)

eco: $(PD_ECO_ODB)

eco-repair: $(PD_ECO_REPAIR_ODB)

eco-vt: $(PD_ECO_VT_ODB)

finish: $(PD_FINAL_ODB)

gds: $(PD_FINAL_GDS)

# Rewrite a stamp only when the content of the inputs or the settings change
define pd_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo "$(2)" && openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Peak resident memory and wall time of one step, written to $(PD_WORK)/mem/NAME.txt
# (GNU time's largest resident set of the step's processes, in kB). The record of a run
# takes each stage's figure from there; the build needs the package time.
PD_MEM_DIR := $(PD_WORK)/mem
pd_mem = mkdir -p $(PD_MEM_DIR) && /usr/bin/time -f "$(1): %M kB peak resident, %e s" -o $(PD_MEM_DIR)/$(1).txt

# Run one stage, keeping its log and showing the end of it on failure
# The third argument names errors that the stage's script catches and recovers from;
# an error it does not recover from still stops the script. The fourth names the log
# where a script runs twice, the fifth sets its environment, and the sixth names a
# script outside flow/.
define pd_stage
	@mkdir -p $(PD_DIR) $(PD_WORK)
	@echo "pd: $(or $(4),$(1)) from $(PD_NETLIST)"
	$(call pd_mem,$(or $(4),$(1))) env $(5) QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads $(or $(2),$(PD_THREADS)) -exit $(or $(6),flow/$(1).tcl) \
		> $(PD_WORK)/$(or $(4),$(1)).log 2>&1 || { tail -30 $(PD_WORK)/$(or $(4),$(1)).log; exit 1; }
	@if grep "^\[ERROR" $(PD_WORK)/$(or $(4),$(1)).log | grep -v -E "$(or $(3),^$$)"; then exit 1; fi
	@grep "^$(1):" $(PD_WORK)/$(or $(4),$(1)).log
endef

$(PD_WORK)/floorplan.sha256: FORCE $(PD_NETLIST) $(PD_TECH)/tech.json
	$(call pd_stamp,$(PD_FLOORPLAN_INPUTS),$(PD_FLOORPLAN_SETTINGS))

$(PD_FLOORPLAN_ODB): $(PD_WORK)/floorplan.sha256
	$(call pd_stage,floorplan)

$(PD_WORK)/place.sha256: FORCE $(PD_FLOORPLAN_ODB)
	$(call pd_stamp,$(PD_PLACE_INPUTS),$(PD_PLACE_SETTINGS))

$(PD_PLACE_ODB): $(PD_WORK)/place.sha256
	$(call pd_stage,place)

$(PD_WORK)/cts.sha256: FORCE $(PD_PLACE_ODB)
	$(call pd_stamp,$(PD_CTS_INPUTS),$(PD_CTS_SETTINGS))

$(PD_CTS_ODB): $(PD_WORK)/cts.sha256
	$(call pd_stage,cts)

$(PD_WORK)/grt.sha256: FORCE $(PD_CTS_ODB)
	$(call pd_stamp,$(PD_GRT_INPUTS),$(PD_GRT_SETTINGS))

$(PD_GRT_ODB): $(PD_WORK)/grt.sha256
	$(call pd_stage,grt)

$(PD_WORK)/drt.sha256: FORCE $(PD_GRT_ODB)
	$(call pd_stamp,$(PD_DRT_INPUTS),$(PD_DRT_SETTINGS))

# Detailed routing runs alone, so it takes most of the cores, always the same number.
$(PD_DRT_ODB): $(PD_WORK)/drt.sha256
	$(pd_route_memory)
	@test -r $(PD_ROUTE_MALLOC) || { echo "pd: $(PD_ROUTE_MALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	$(call pd_stage,route,$(PD_ROUTE_THREADS),,,LD_PRELOAD=$(PD_ROUTE_MALLOC) MALLOC_CONF=$(PD_ROUTE_MALLOC_CONF))

# Antenna repair and fill, kept apart so that a change to them does not route again
$(PD_WORK)/route.sha256: FORCE $(PD_DRT_ODB)
	$(call pd_stamp,$(PD_ROUTE_INPUTS),$(PD_ROUTE_SETTINGS))

$(PD_ROUTE_ODB): $(PD_WORK)/route.sha256
	$(call pd_stage,route_fill,$(PD_ROUTE_THREADS))

ifndef PD_FUNCTION_ECO
# Extract the routed wires, then repair the last timing misses and route the changed nets
$(PD_WORK)/eco.sha256: FORCE $(PD_ROUTE_ODB)
	$(call pd_stamp,$(PD_ECO_INPUTS),$(PD_ECO_SETTINGS))

$(PD_ECO_REPAIR_ODB): $(PD_WORK)/eco.sha256
	$(call pd_stage,eco_extract)
	$(call pd_stage,eco)
else
# A functional ECO (eco/eco.mk) patches the frozen final database in place of the
# timing ECO, and the later stages route, extract and finish it as they do the frozen one.
PD_FUNCTION_ECO_INPUTS := $(PD_FUNCTION_ECO) $(PD_FUNCTION_ECO_STAMP) $(PD_TIMING_INPUTS)

$(PD_WORK)/eco.sha256: FORCE $(PD_FUNCTION_ECO_START)
	$(call pd_stamp,$(PD_FUNCTION_ECO_INPUTS),PD_FUNCTION_ECO_START=$(PD_FUNCTION_ECO_START))

$(PD_ECO_REPAIR_ODB): $(PD_WORK)/eco.sha256
	$(call pd_stage,$(basename $(notdir $(PD_FUNCTION_ECO))),,,,PD_FUNCTION_ECO_START=$(PD_FUNCTION_ECO_START),$(PD_FUNCTION_ECO))
endif

# Route the nets that the ECO changed, in a stage of its own
$(PD_WORK)/eco_route.sha256: FORCE $(PD_ECO_REPAIR_ODB)
	$(call pd_stamp,$(PD_ECO_ROUTE_INPUTS),PD_DRT_ECO_END_ITER=$(PD_DRT_ECO_END_ITER))

# An attempt that stops with DRT-1231 names its cells in eco_route_cells.txt, and the
# next attempt, a new session, routes their nets from scratch; at most four attempts.
$(PD_ECO_ODB): $(PD_WORK)/eco_route.sha256
	@mkdir -p $(PD_DIR) $(PD_WORK)
	@rm -f $(PD_WORK)/eco_route_cells.txt $(PD_WORK)/eco_drc.rpt $(PD_WORK)/eco_route-*.log
	$(pd_route_memory)
	@test -r $(PD_ECO_ROUTE_MALLOC) || { echo "pd: $(PD_ECO_ROUTE_MALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	@for attempt in 1 2 3 4; do \
		echo "pd: eco_route attempt $$attempt from $(PD_NETLIST)"; \
		log=$(PD_WORK)/eco_route-$$attempt.log; \
		if $(call pd_mem,eco_route-$$attempt) env PD_ECO_ROUTE_LOG=$$log LD_PRELOAD=$(PD_ECO_ROUTE_MALLOC) MALLOC_CONF=$(PD_ECO_ROUTE_MALLOC_CONF) \
			QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init \
			-threads $(PD_ROUTE_THREADS) -exit flow/eco_route.tcl > $$log 2>&1; then \
			cp $$log $(PD_WORK)/eco_route.log; break; fi; \
		tail -5 $$log; \
		if ! grep -q "^eco_route: stopped with DRT-1231" $$log || [ $$attempt = 4 ]; then exit 1; fi; \
	done
	@if grep "^\[ERROR" $(PD_WORK)/eco_route.log; then exit 1; fi
	@grep "^eco_route:" $(PD_WORK)/eco_route.log

# Extract the routed database after the timing ECO, then swap threshold-voltage flavours
$(PD_WORK)/eco_vt.sha256: FORCE $(PD_ECO_ODB)
	$(call pd_stamp,$(PD_ECO_VT_INPUTS),PD_ECO_VT_SETUP_MARGIN=$(PD_ECO_VT_SETUP_MARGIN) PD_ECO_VT_HOLD_MARGIN=$(PD_ECO_VT_HOLD_MARGIN))

$(PD_ECO_VT_ODB): $(PD_WORK)/eco_vt.sha256
	$(call pd_stage,eco_extract,,,eco_vt_extract,PD_EXTRACT_ODB=$(PD_ECO_ODB) PD_EXTRACT_SPEF=$(PD_ECO_SPEF))
	$(call pd_stage,eco_vt)

$(PD_WORK)/finish.sha256: FORCE $(PD_ECO_VT_ODB)
	$(call pd_stamp,$(PD_FINISH_INPUTS),)

$(PD_FINAL_ODB): $(PD_WORK)/finish.sha256
	$(call pd_stage,finish)

# Stream out, with the memories' layouts left as their abstracts
# The kit ships no layout for fakeregfile_64x64, so the merge may leave the memory cells empty.
$(PD_WORK)/gds.sha256: FORCE $(PD_FINAL_ODB)
	$(call pd_stamp,$(PD_GDS_INPUTS),)

$(PD_FINAL_GDS): $(PD_WORK)/gds.sha256
	@mkdir -p $(PD_WORK)/gds
	cp $(TECH_LEF_FILE) $(PD_WORK)/gds/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PD_KIT)/KLayout/asap7.lyt \
		--output $(PD_WORK)/gds/klayout.lyt --lef-files $(PD_WORK)/gds/tech.lef $(PD_CELL_LEFS) \
		$(foreach macro,$(PD_MACROS),$(PD_KIT)/lef/$(macro).lef) --reference-dir $(abspath $(PD_DIR))
	GDS_ALLOW_EMPTY="fake.*" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=scd -rd in_def=$(abspath $(PD_FINAL_DEF)) \
		-rd in_files="$(wildcard $(PD_KIT)/gds/*.gds)" -rd seal_file="" -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(PD_WORK)/gds/klayout.lyt) -rd layer_map="" -rd config_file="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(PD_WORK)/gds.log 2>&1 || { tail -30 $(PD_WORK)/gds.log; exit 1; }
	@grep -i "error" $(PD_WORK)/gds.log && exit 1 || true
	@ls -l $@
