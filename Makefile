SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BLOCK ?= block
include $(BLOCK)/block.mk

THREADS ?= 8
BUILD_ROOT ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

B = $(BUILD_ROOT)/$(DESIGN)
TECH = $(B)/tech
STAMPS = $(B)/stamps
LOGS = $(B)/logs

include tools/tools.mk
include eco/eco.mk

# environment of every stage script
export DESIGN THREADS ENTRIES FLOW_HOME PLATFORM_DIR
export RTL RESETS MACROS FUNC_SDC SHIFT_SDC PIN_ORDER BLOCK_SETTINGS MACRO_PLACEMENT MARGINS LAYER_RC EMPTY_CELLS
export BUILD = $(BUILD_ROOT)
export TECH_DIR = $(TECH)
export SDC = $(FUNC_SDC)

PNR_STAGES = floorplan pdn scan_swap place_global scan_stitch place_detail cts route_global route_detail route_eco finish
STAGE_SCRIPTS = $(addprefix flow/,$(addsuffix .tcl,$(PNR_STAGES)))
MACRO_LIB_SCRIPT = flow/macro_lib.tcl
FLOOR_CHECK = scripts/check_floorplan.tcl
FLOW_OWN = flow/tech_setup.tcl $(MACRO_LIB_SCRIPT) flow/image.tcl flow/views.tcl $(FLOOR_CHECK)
FLOW_SHARED = $(filter-out $(STAGE_SCRIPTS) $(FLOW_OWN),$(wildcard flow/*.tcl flow/*.mk flow/*.cfg))
CONSTRAINTS = $(FUNC_SDC) $(SHIFT_SDC)

# block files that every session of the place-and-route program reads through flow/common.tcl
BLOCK_SHARED = $(BLOCK_SETTINGS) $(LAYER_RC)

.PHONY: all tech synth floorplan place cts route finish image image-route picture floorplan-picture power-sources check check-vt check-floorplan check-floorplan-bad check-pin-order check-route check-route-bad layer-rc layer-rc-write layer-rc-bad slack-correlation slack-correlation-bad stage-drift-slacks stage-drift stage-drift-bad margins-write risk-paths risk-paths-bad scan-sim scan-sim-bad xprop-sim xprop-sim-bad gate-enable-sim gate-enable-sim-bad monitor-sim-bad equiv equiv-bad model ci signoff release correlation-record ir-map power-breakdown views views-sdc-check views-sdc-check-bad clean FORCE
all: finish

# Each stage has an input stamp that holds a hash of its scripts, settings, variables and previous checkpoint. The
# stamp is rewritten only when that hash changes, so a stage is redone only when the content of its inputs changes.
define input_hash
@mkdir -p $(@D)
@{ printf '%s\n' '$(2)'; sha256sum /dev/null $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# technology set-up
$(STAMPS)/tech.in: FORCE
	$(call input_hash,flow/tech_setup.tcl $(MACRO_LIB_SCRIPT) $(RTL) $(PLATFORM_DIR)/lib/NLDM/* $(PLATFORM_DIR)/lef/*,$(PLATFORM_DIR) MACROS=$(MACROS))

$(STAMPS)/tech.ok: $(STAMPS)/tech.in
	@mkdir -p $(LOGS)
	rm -rf $(TECH)
	MACRO_LIB_SCRIPT=$(MACRO_LIB_SCRIPT) tclsh flow/tech_setup.tcl 2>&1 | tee $(LOGS)/0_tech.log
	touch $@

tech: $(STAMPS)/tech.ok

# synthesis
$(STAMPS)/synth.in: $(STAMPS)/tech.ok FORCE
	$(call input_hash,$(SYNTH_SCRIPT) $(RTL) $(FUNC_SDC) $(TECH)/*,DESIGN=$(DESIGN) RESETS=$(RESETS) ENTRIES=$(ENTRIES) THREADS=$(THREADS) $(SYNTH_VERSION))

$(STAMPS)/synth.ok: $(STAMPS)/synth.in
	@mkdir -p $(LOGS)
	rm -f $(B)/1_synth.v
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/1_synth.log
	tclsh scripts/check_vt.tcl $(B)/1_synth.v $(SLVT_LIMIT_PCT) > $(B)/reports/synth_vt_check.txt || tail -1 $(B)/reports/synth_vt_check.txt
	touch $@

synth: $(STAMPS)/synth.ok

# place-and-route stages: name, script, previous stamp, previous checkpoint, outputs, extra inputs such as the
# block files that only some stages read
define pnr_stage
$(STAMPS)/$(1).in: $(3) FORCE
	$$(call input_hash,flow/$(1).tcl $(FLOW_SHARED) $(BLOCK_SHARED) $(CONSTRAINTS) $(TECH)/* $(ESTIMATE_HOOK) $(4) $(6),MACROS=$(MACROS) THREADS=$(THREADS) $(PNR_VERSION))

$(STAMPS)/$(1).ok: $(STAMPS)/$(1).in
	@mkdir -p $(LOGS)
	rm -f $(5)
	STAGE=$(1) $(PNR) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log
	@for file in $(5); do test -s $$$$file || { echo "$(1): $$$$file was not written" >&2; exit 1; }; done
	touch $$@
endef

$(eval $(call pnr_stage,floorplan,2_1_floorplan,$(STAMPS)/synth.ok,$(B)/1_synth.v,$(B)/2_1_floorplan.odb,$(PIN_ORDER) $(MACRO_PLACEMENT)))
$(eval $(call pnr_stage,pdn,2_2_pdn,$(STAMPS)/floorplan.ok,$(B)/2_1_floorplan.odb,$(B)/2_2_pdn.odb,))
$(eval $(call pnr_stage,scan_swap,2_3_scan,$(STAMPS)/pdn.ok,$(B)/2_2_pdn.odb,$(B)/2_3_scan.odb,))
$(eval $(call pnr_stage,place_global,3_1_gpl,$(STAMPS)/scan_swap.ok,$(B)/2_3_scan.odb,$(B)/3_1_gpl.odb,))
$(eval $(call pnr_stage,scan_stitch,3_2_stitch,$(STAMPS)/place_global.ok,$(B)/3_1_gpl.odb,$(B)/3_2_stitch.odb,))
$(eval $(call pnr_stage,place_detail,3_3_place,$(STAMPS)/scan_stitch.ok,$(B)/3_2_stitch.odb,$(B)/3_3_place.odb $(B)/3_3_place.def,$(MARGINS) $(SETUP_MARGINS)))
$(eval $(call pnr_stage,cts,4_cts,$(STAMPS)/place_detail.ok,$(B)/3_3_place.odb,$(B)/4_cts.odb,$(MARGINS) $(SETUP_MARGINS)))
$(eval $(call pnr_stage,route_global,5_1_grt,$(STAMPS)/cts.ok,$(B)/4_cts.odb,$(B)/5_1_grt.odb,$(MARGINS) $(SETUP_MARGINS)))
$(eval $(call pnr_stage,route_detail,5_2_route,$(STAMPS)/route_global.ok,$(B)/5_1_grt.odb,$(B)/5_2_route.odb,))
$(eval $(call pnr_stage,route_eco,5_3_eco,$(STAMPS)/route_detail.ok,$(B)/5_2_route.odb,$(B)/5_3_eco.odb,$(ROUTE_REPAIR_HOOK) $(MARGINS) $(SETUP_MARGINS)))
$(eval $(call pnr_stage,finish,6_final,$(STAMPS)/route_eco.ok,$(B)/5_3_eco.odb,$(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v,))

# layout merged with the cells' GDS by KLayout
GDS_SCRIPT = flow/merge_gds.py
$(STAMPS)/gds.in: $(STAMPS)/finish.ok FORCE
	$(call input_hash,$(GDS_SCRIPT) $(B)/6_final.def $(PLATFORM_DIR)/gds/*,EMPTY_CELLS=$(EMPTY_CELLS))

$(STAMPS)/gds.ok: $(STAMPS)/gds.in
	rm -f $(B)/6_final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(GDS_SCRIPT) 2>&1 | tee $(LOGS)/6_gds.log
	@test -s $(B)/6_final.gds || { echo "gds: $(B)/6_final.gds was not written" >&2; exit 1; }
	touch $@

# hand-off views: abstract, Liberty and SPEF for each corner, the constraints of both modes, netlist and GDS;
# each corner in a session of its own
$(STAMPS)/views.in: $(STAMPS)/gds.ok FORCE
	$(call input_hash,flow/views.tcl $(FLOW_SHARED) $(BLOCK_SHARED) $(CONSTRAINTS) $(TECH)/* $(ESTIMATE_HOOK) $(B)/6_final.odb $(B)/6_final.gds,MACROS=$(MACROS) THREADS=$(THREADS) $(PNR_VERSION))

$(STAMPS)/views.ok: $(STAMPS)/views.in
	rm -rf $(B)/views
	for corner in slow fast; do \
	  STAGE=views VIEW_CORNER=$$corner $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$$corner.log || exit 1; \
	done
	@for file in $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_slow.spef $(DESIGN)_fast.spef \
	  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc 6_final.v 6_final.gds; do \
	  test -s $(B)/views/$$file || { echo "views: $(B)/views/$$file was not written" >&2; exit 1; }; \
	done
	touch $@

# the written constraints stand alone: the open timer reads each with the Liberty of the kit and the macros and
# the final netlist, and fails it on a sourced file, a port without delays, or any command that differs from the
# project's own constraints read the same way
STA = sta -no_splash -exit
VIEW_CHECK = $(B)/views_check
VIEW_CHECK_SCRIPT = scripts/check_views_sdc.tcl
VIEW_CHECK_ENV = LIBS=$(TECH)/slow_libs.txt NETLIST=$(B)/views/6_final.v
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
view_sdc_check = SDC=$(1) REFERENCE=$(VIEW_CHECK)/$(2)_reference.sdc OUTPUT=$(VIEW_CHECK)/$(3).sdc CHECK_NAME=$(3) \
  $(VIEW_CHECK_ENV) $(STA) $(VIEW_CHECK_SCRIPT) > $(LOGS)/$(3).log 2>&1

$(VIEW_CHECK)/%_reference.sdc: $(STAMPS)/views.ok $(VIEW_CHECK_SCRIPT) $(MODE_SDC_func) $(MODE_SDC_shift)
	@mkdir -p $(@D)
	SDC=$(MODE_SDC_$*) OUTPUT=$@.new $(VIEW_CHECK_ENV) $(STA) $(VIEW_CHECK_SCRIPT) > $(LOGS)/views_sdc_$*_reference.log 2>&1
	mv -f $@.new $@

views-sdc-check: $(VIEW_CHECK)/func_reference.sdc $(VIEW_CHECK)/shift_reference.sdc
	@status=0; for mode in func shift; do \
	  rm -f $(B)/reports/views_sdc_$$mode.txt; \
	  $(call view_sdc_check,$(B)/views/$(DESIGN)_$$mode.sdc,$${mode},views_sdc_$$mode) || status=1; \
	  cat $(B)/reports/views_sdc_$$mode.txt || status=1; \
	  grep -q '^views_sdc: PASS' $(B)/reports/views_sdc_$$mode.txt || status=1; \
	done; exit $$status

# the check must fail on a copy of the functional constraints without its first input delay, and on one that
# sources the project's constraints
views-sdc-check-bad: $(VIEW_CHECK)/func_reference.sdc
	sed '0,/^set_input_delay/{//d}' $(B)/views/$(DESIGN)_func.sdc > $(VIEW_CHECK)/bad_delay.sdc
	{ echo 'source $(FUNC_SDC)'; cat $(B)/views/$(DESIGN)_func.sdc; } > $(VIEW_CHECK)/bad_source.sdc
	for case in delay source; do \
	  rm -f $(B)/reports/views_sdc_bad_$$case.txt; \
	  ! $(call view_sdc_check,$(VIEW_CHECK)/bad_$$case.sdc,func,views_sdc_bad_$$case) || exit 1; \
	  grep FAIL $(B)/reports/views_sdc_bad_$$case.txt || exit 1; \
	done

floorplan: $(STAMPS)/scan_swap.ok
place: $(STAMPS)/place_detail.ok
cts: $(STAMPS)/cts.ok
route: $(STAMPS)/route_eco.ok
finish: $(STAMPS)/gds.ok
views: $(STAMPS)/views.ok

# placement picture, drawn by the open layout viewer, which has no use for the estimate hook
image: $(STAMPS)/place_detail.ok
	STAGE=image ESTIMATE_HOOK= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl 2>&1 | tee $(LOGS)/image.log

# small picture for runs/: the layout viewer at 0.2 um a pixel, then half size in 16 colours
picture: $(STAMPS)/place_detail.ok
	STAGE=image ESTIMATE_HOOK= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	convert $(B)/reports/picture_full.png -resize 50% -colors 16 $(B)/reports/picture.png

# routed picture, signal layers only
image-route: $(STAMPS)/finish.ok
	STAGE=image ESTIMATE_HOOK= INPUT=$(B)/6_final.def PICTURE=route QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl 2>&1 | tee $(LOGS)/image_route.log

# small floorplan picture of the final layout: cell density, macros by group and pins by interface
floorplan-picture: $(STAMPS)/finish.ok
	python3 scripts/floorplan_picture.py $(B)/6_final.def $(PLATFORM_DIR)/lef $(B)/reports/floorplan.png "$(MACROS)"

# feed points of the supply drop analysis under the bump pads; the committed file must equal the one made
# from the final DEF
POWER_SOURCES = signoff/power_sources.toml
power-sources: $(STAMPS)/finish.ok
	tclsh scripts/power_sources.tcl $(B)/6_final.def $(B)/power_sources.toml
	@cmp -s $(B)/power_sources.toml $(POWER_SOURCES) || { echo "power-sources: $(POWER_SOURCES) differs from $(B)/power_sources.toml, which the final DEF gives" >&2; exit 1; }

# own checks on the placed design
check: check-vt check-floorplan check-floorplan-bad check-pin-order

check-vt: $(STAMPS)/place_detail.ok
	tclsh scripts/check_vt.tcl $(B)/3_3_place.def $(SLVT_LIMIT_PCT)

check-floorplan: $(STAMPS)/place_detail.ok
	@test -f $(FLOOR_CHECK) || { echo "$(FLOOR_CHECK) is missing, so the floorplan and scan targets are unchecked" >&2; exit 1; }
	STAGE=check INPUT=$(B)/2_3_scan.odb $(PNR) $(FLOOR_CHECK) 2>&1 | tee $(LOGS)/check_floorplan_scan.log
	STAGE=check $(PNR) $(FLOOR_CHECK) 2>&1 | tee $(LOGS)/check_floorplan.log

# the check must fail on a pin order with two pins swapped
check-floorplan-bad: $(STAMPS)/place_detail.ok
	! STAGE=check PIN_ORDER=$(PIN_ORDER_BAD) $(PNR) $(FLOOR_CHECK) > $(LOGS)/check_floorplan_bad.log 2>&1
	@grep -i fail $(LOGS)/check_floorplan_bad.log | head -5

# the committed pin order equals the generated one
check-pin-order:
	@mkdir -p $(B)
	tclsh $(PIN_ORDER_SCRIPT) $(B)/pin_order.csv
	cmp $(PIN_ORDER) $(B)/pin_order.csv

# the routed design: no router or antenna violation, no unrouted net and no negative slack on extracted wires
# that the pending list does not hold, then the floorplan, scan and threshold checks again
check-route: $(STAMPS)/finish.ok
	tclsh scripts/check_route.tcl $(B)/reports/eco_timing.txt signoff/pending
	tclsh scripts/check_vt.tcl $(B)/6_final.def $(SLVT_LIMIT_PCT)
	STAGE=check INPUT=$(B)/6_final.odb $(PNR) $(FLOOR_CHECK) 2>&1 | tee $(LOGS)/check_floorplan_final.log

# the same check must fail on a summary with router violations, an open net and negative slack
check-route-bad:
	@mkdir -p $(LOGS)
	! tclsh scripts/check_route.tcl tests/cases/eco_timing_bad.txt signoff/pending > $(LOGS)/check_route_bad.log 2>&1
	@grep FAIL $(LOGS)/check_route_bad.log

# unit rc of every signal layer against extraction of the final routing (requirement 5); layer-rc-write makes
# the block's layer values ($(LAYER_RC)) from the same fit
ROUTED = STAGE=routed INPUT=$(B)/5_3_eco.odb

layer-rc: $(STAMPS)/route_eco.ok
	$(ROUTED) $(PNR) scripts/layer_rc.tcl 2>&1 | tee $(LOGS)/layer_rc.log

# FIT_SOURCE names the run and commit of the build in the generated file's header
layer-rc-write: $(STAMPS)/route_eco.ok
	$(ROUTED) LAYER_RC_WRITE=$(LAYER_RC) FIT_SOURCE="$(FIT_SOURCE)" $(PNR) scripts/layer_rc.tcl 2>&1 | tee $(LOGS)/layer_rc_write.log

# the check must fail on an M4 capacitance 10% over the fit
layer-rc-bad: $(STAMPS)/route_eco.ok
	rm -f $(B)/reports/layer_rc_bad.txt
	! $(ROUTED) RC_SCALE="M4 capacitance 1.1" CHECK_NAME=layer_rc_bad $(PNR) scripts/layer_rc.tcl > $(LOGS)/layer_rc_bad.log 2>&1
	@grep FAIL $(B)/reports/layer_rc_bad.txt

# global-route slack against extracted slack on the 2,000 worst endpoints
slack-correlation: $(STAMPS)/route_eco.ok
	STAGE=route_detail $(PNR) scripts/slack_correlation.tcl 2>&1 | tee $(LOGS)/slack_correlation_grt.log
	$(ROUTED) $(PNR) scripts/slack_correlation.tcl 2>&1 | tee $(LOGS)/slack_correlation.log

# the check must fail when the estimate takes the layer values without the rules, with their capacitance 60% high
slack-correlation-bad: $(STAMPS)/route_eco.ok
	rm -f $(B)/reports/slack_correlation_bad.txt
	STAGE=route_detail ESTIMATE_HOOK= RC_SCALE="M* capacitance 1.6" CHECK_NAME=slack_correlation_bad $(PNR) scripts/slack_correlation.tcl > $(LOGS)/slack_correlation_bad_grt.log 2>&1
	! $(ROUTED) CHECK_NAME=slack_correlation_bad $(PNR) scripts/slack_correlation.tcl > $(LOGS)/slack_correlation_bad.log 2>&1
	@grep FAIL $(B)/reports/slack_correlation_bad.txt

# slack drift from placement, clock tree and global route to extracted routing, against the stage margins
# The routing is taken before the routed repair, which lifts every path under its setup margin and so would hide a
# loss at the endpoints that the margins are for.
DRIFT_ROUTED = STAGE=routed INPUT=$(B)/5_2_route.odb
stage-drift-slacks: $(STAMPS)/route_eco.ok
	for stage in cts route_global route_detail; do STAGE=$$stage $(PNR) scripts/stage_drift.tcl > $(LOGS)/stage_drift_$$stage.log 2>&1 || exit 1; done

stage-drift: stage-drift-slacks
	$(DRIFT_ROUTED) $(PNR) scripts/stage_drift.tcl 2>&1 | tee $(LOGS)/stage_drift.log

# the block's setup margins from the stage drift table of this build, each its 95th-percentile loss plus 10%
margins-write: stage-drift
	tclsh scripts/margins_write.tcl $(B)/reports/stage_drift.txt $(SETUP_MARGINS) "$(SETUP_MARGIN_FLOORS)" "$(FIT_SOURCE)"

# the check must fail on setup margins of zero
stage-drift-bad: stage-drift-slacks
	rm -f $(B)/reports/stage_drift_bad.txt
	! $(DRIFT_ROUTED) MARGINS=tests/cases/setup_margins_zero.tcl CHECK_NAME=stage_drift_bad $(PNR) scripts/stage_drift.tcl > $(LOGS)/stage_drift_bad.log 2>&1
	@grep FAIL $(B)/reports/stage_drift_bad.txt

# worst setup path of each risk class of the specification on the final layout, with the extracted wires of the
# slow view
FINAL = STAGE=check INPUT=$(B)/6_final.odb
RISK_INPUTS = $(B)/6_final.odb $(B)/views/$(DESIGN)_slow.spef $(RISK_CLASSES)

$(B)/6_final.odb: $(STAMPS)/finish.ok
$(B)/views/$(DESIGN)_slow.spef: $(STAMPS)/views.ok

risk-paths: $(RISK_INPUTS)
	$(FINAL) RISK_CLASSES=$(RISK_CLASSES) $(PNR) scripts/risk_paths.tcl 2>&1 | tee $(LOGS)/risk_paths.log

# the report must fail on a class whose start registers do not exist and on one whose starts reach none of its ends
risk-paths-bad: $(RISK_INPUTS)
	rm -f $(B)/reports/risk_paths_bad.txt
	! $(FINAL) RISK_CLASSES=$(RISK_CLASSES) CLASSES=$(RISK_CLASSES_BAD) CHECK_NAME=risk_paths_bad $(PNR) scripts/risk_paths.tcl > $(LOGS)/risk_paths_bad.log 2>&1
	@grep FAIL $(B)/reports/risk_paths_bad.txt
	@test $$(grep -c '^FAIL' $(B)/reports/risk_paths_bad.txt) -eq 2 || { echo "risk-paths-bad: both broken classes must fail" >&2; exit 1; }

# scan shift through every chain of the final netlist; the clock-tree stage writes the chain order, which it
# changes
SCAN_NETLIST ?= $(B)/6_final.v
SCAN_CHAINS = $(B)/reports/scan_chains.txt
SIM_DIR = $(B)/sim
SIM_ENV = SIMULATE=$(SIMULATE) MODELS="$(wildcard models/*.sv)" SCAN_BENCH=$(SCAN_BENCH) XPROP_BENCH=$(XPROP_BENCH) \
  GATE_MONITOR="$(GATE_MONITOR)"

$(B)/3_3_place.v: $(STAMPS)/place_detail.ok scripts/write_netlist.tcl
	INPUT=$(B)/3_3_place.odb OUTPUT=$@ $(PNR) scripts/write_netlist.tcl > $(LOGS)/3_3_netlist.log 2>&1

$(B)/6_final.v: $(STAMPS)/finish.ok

scan-sim: $(SCAN_NETLIST)
	$(SIM_ENV) scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan

# the same simulation must fail on a copy of the netlist in which one chain skips a flop
scan-sim-bad: $(SCAN_NETLIST)
	@mkdir -p $(SIM_DIR)/scan_bad
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan_bad/netlist.v
	! $(SIM_ENV) scripts/scan_sim.sh $(SIM_DIR)/scan_bad/netlist.v $(SCAN_CHAINS) $(SIM_DIR)/scan_bad
	@echo "scan-sim-bad: PASS, the broken chain was caught"

# four-state run of the RTL from reset with traffic: no control output may be unknown once reset ends
xprop-sim:
	$(SIM_ENV) scripts/xprop_sim.sh $(SIM_DIR)/xprop ENTRIES=$(ENTRIES) $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))

# the same simulation must fail on a copy of the RTL in which the block's edit takes a reset away
XPROP_BAD_COPY = $(SIM_DIR)/xprop_bad/$(notdir $(XPROP_BAD_FILE))
xprop-sim-bad:
	@mkdir -p $(SIM_DIR)/xprop_bad
	sed '$(XPROP_BAD_EDIT)' $(XPROP_BAD_FILE) > $(XPROP_BAD_COPY)
	! cmp -s $(XPROP_BAD_FILE) $(XPROP_BAD_COPY)
	! $(SIM_ENV) scripts/xprop_sim.sh $(SIM_DIR)/xprop_bad ENTRIES=$(ENTRIES) $(filter %_pkg.sv,$(RTL)) \
	  $(filter-out %_pkg.sv $(XPROP_BAD_FILE),$(RTL)) $(XPROP_BAD_COPY)
	@echo "xprop-sim-bad: PASS, the unknown state was caught"

# every bench run with the block's monitors bound into the design: each clock gate opens exactly when the
# specification says, and the block's other monitors hold what the specification states of internal state
gate-enable-sim:
	$(SIM_ENV) scripts/gate_enable_sim.sh $(SIM_DIR)/gate_enable $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))

# the same runs must fail on a copy of the RTL in which the block's edit leaves gates open
GATE_BAD_COPY = $(SIM_DIR)/gate_enable_bad/$(notdir $(GATE_BAD_FILE))
gate-enable-sim-bad:
	@mkdir -p $(SIM_DIR)/gate_enable_bad
	sed '$(GATE_BAD_EDIT)' $(GATE_BAD_FILE) > $(GATE_BAD_COPY)
	! cmp -s $(GATE_BAD_FILE) $(GATE_BAD_COPY)
	! $(SIM_ENV) scripts/gate_enable_sim.sh $(SIM_DIR)/gate_enable_bad $(filter %_pkg.sv,$(RTL)) \
	  $(filter-out %_pkg.sv $(GATE_BAD_FILE),$(RTL)) $(GATE_BAD_COPY)
	@echo "gate-enable-sim-bad: PASS, the gates left open were caught"

# the same runs must fail on a copy of the RTL with the block's second edit, which only a monitor inside the design
# can see, and fail with the message that the block names
MONITOR_BAD_COPY = $(SIM_DIR)/monitor_bad/$(notdir $(MONITOR_BAD_FILE))
monitor-sim-bad:
	@rm -rf $(SIM_DIR)/monitor_bad && mkdir -p $(SIM_DIR)/monitor_bad
	sed '$(MONITOR_BAD_EDIT)' $(MONITOR_BAD_FILE) > $(MONITOR_BAD_COPY)
	! cmp -s $(MONITOR_BAD_FILE) $(MONITOR_BAD_COPY)
	! $(SIM_ENV) scripts/gate_enable_sim.sh $(SIM_DIR)/monitor_bad $(filter %_pkg.sv,$(RTL)) \
	  $(filter-out %_pkg.sv $(MONITOR_BAD_FILE),$(RTL)) $(MONITOR_BAD_COPY)
	@grep -l -F '$(MONITOR_BAD_MESSAGE)' $(SIM_DIR)/monitor_bad/run_*.log > /dev/null || \
	  { echo "monitor-sim-bad: the runs failed, but none with '$(MONITOR_BAD_MESSAGE)'" >&2; exit 1; }
	@echo "monitor-sim-bad: PASS, the edit was caught by the monitor"

# equivalence of the last netlist with the RTL, the placed one until the finish stage writes its own
EQUIV_STAGE ?= 3_3_place
EQUIV_NETLIST = $(B)/$(EQUIV_STAGE).v
EQUIV_WALL ?= 600

equiv: $(EQUIV_NETLIST)
	EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_CHECK) $(EQUIV_NETLIST) $(B)/equiv

# the same check must report a difference for a copy in which the buffer of one output bit is an inverter
equiv-bad: $(EQUIV_NETLIST)
	@mkdir -p $(B)/equiv_bad
	tclsh tests/equiv/break_gate.tcl $(EQUIV_NETLIST) '$(EQUIV_BAD_OUTPUT)' $(B)/equiv_bad/netlist.v
	status=0; EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_CHECK) $(B)/equiv_bad/netlist.v $(B)/equiv_bad || status=$$?; \
	  test $$status -eq 1 || { echo "equiv-bad: FAIL, the changed gate was not reported as a difference" >&2; exit 1; }
	@echo "equiv-bad: PASS, the changed gate was reported"

# protocol models, outside CI
ifeq ($(wildcard models/model.mk),)
model:
	@echo "models/model.mk is missing, so no protocol model runs" >&2
	@exit 1
else
include models/model.mk
endif

# continuous integration
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
	$(MAKE) gate-enable-sim gate-enable-sim-bad monitor-sim-bad
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(B)/3_3_place.def
	$(MAKE) check
	$(MAKE) finish
	$(MAKE) check-route check-route-bad
	$(MAKE) scan-sim scan-sim-bad SCAN_NETLIST=$(B)/6_final.v
	$(MAKE) equiv equiv-bad EQUIV_STAGE=6_final
	$(MAKE) eco-src
	signoff run signoff/$(DESIGN)_$(ECO).toml --only lock,design,bench
	$(MAKE) eco
	$(MAKE) eco-check-route eco-scan-sim eco-bench-netlist-sim eco-equiv

# whole sign-off from a clean build: every own check runs, then the sign-off command, first on the block and
# then on the ECO that eco/eco.mk builds on its routed database; an own check that fails must stand in
# signoff/pending under its target's name. SIGNOFF_ARGS=--record renews runs/signoff.csv for both.
OWN_CHECKS = check xprop-sim xprop-sim-bad gate-enable-sim gate-enable-sim-bad monitor-sim-bad check-route check-route-bad power-sources \
  layer-rc layer-rc-bad slack-correlation slack-correlation-bad stage-drift stage-drift-bad risk-paths risk-paths-bad \
  scan-sim scan-sim-bad equiv views-sdc-check views-sdc-check-bad

signoff: finish views
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target SCAN_NETLIST=$(B)/6_final.v EQUIV_STAGE=6_final || failed="$$failed $$target"; \
	done; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) eco eco-views || failed="$$failed eco"; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	signoff run signoff/$(DESIGN)_$(ECO).toml $(SIGNOFF_ARGS) || failed="$$failed signoff-$(ECO)"; \
	status=0; \
	for target in $$failed; do \
	  if grep -q "^$$target " signoff/pending; then echo "make signoff: $$target failed, pending"; \
	  else echo "make signoff: $$target failed and is not pending" >&2; status=1; fi; \
	done; \
	exit $$status

# release: the whole flow from an empty build of a clean checkout, every own check, then the sign-off command
# with the release bars, which fail on any open item and compare the figures with runs/signoff.csv; that file
# must come from an earlier make signoff SIGNOFF_ARGS=--record on the same layout
release:
	@git diff --quiet HEAD && test -z "$$(git status --porcelain --untracked-files=normal)" || \
	  { echo "release: the checkout has changes; a release builds one commit as committed" >&2; exit 1; }
	@! grep -q '^[^#[:space:]]' signoff/pending || { echo "release: signoff/pending has open items" >&2; exit 1; }
	rm -rf $(B) $(ECO_ROOT)
	$(MAKE) signoff SIGNOFF_ARGS="--release -j $(THREADS)"

# correlation record of requirements 5 and 6 from this build's own checks, as runs/rNN_correlation.rst
correlation-record:
	@test -n "$(RUN)" || { echo "correlation-record: set RUN, such as RUN=11" >&2; exit 1; }
	python3 scripts/correlation_record.py $(B)/reports $(RUN) $$(git rev-parse --short HEAD) \
	  runs/r$$(printf %02d $(RUN))_correlation.rst

# static drop maps of the last sign-off run for its record, as IR_MAP_VDD.png and IR_MAP_VSS.png
ir-map:
	@test -n "$(IR_MAP)" || { echo "ir-map: set IR_MAP, such as IR_MAP=runs/r09_ir" >&2; exit 1; }
	for rail in VDD VSS; do \
	  python3 scripts/ir_map.py $(BUILD_ROOT)/signoff/$(DESIGN)/ir/$$rail.voltage.csv $(IR_MAP)_$$rail.png || exit 1; \
	done

# power and area of the last sign-off run's layout by group of cells and by threshold voltage, from the power
# check's table of instances
power-breakdown:
	python3 scripts/power_breakdown.py $(BUILD_ROOT)/signoff/$(DESIGN)/power/instances.tsv $(TECH)/lef.txt \
	  | tee $(B)/reports/power_breakdown.txt

clean:
	rm -rf $(B)

FORCE:
