# functional ECOs on the routed database of the frozen release: the RTL and bench changes are patches in
# eco/NAME/, applied to a copy under the build folder, which the ECO's sign-off configuration reads
ECO ?= eco1
ECO_PATCHES = $(wildcard eco/$(ECO)/rtl.patch eco/$(ECO)/tb.patch)
ECO_ROOT = $(BUILD_ROOT)/$(ECO)
ECO_SRC = $(ECO_ROOT)/src
EB = $(ECO_ROOT)/$(DESIGN)
ECO_STAMPS = $(EB)/stamps
ECO_LOGS = $(EB)/logs
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH_FILES = $(wildcard tb/*.sv)
ECO_DESIGN_JSON = $(ECO_SRC)/design.json
ECO_SCRIPTS = flow/eco/patch.tcl flow/eco/apply.tcl

.PHONY: eco-src eco-synth eco-patch eco eco-finish eco-views eco-checks eco-signoff

eco-src: $(ECO_STAMPS)/src.ok
eco-synth: $(ECO_STAMPS)/synth.ok
eco-patch: $(ECO_STAMPS)/patch.ok
eco: $(ECO_STAMPS)/gds.ok
eco-views: $(ECO_STAMPS)/views.ok

# patched copy, made anew whenever the block's sources or the patches change
$(ECO_STAMPS)/src.in: FORCE
	$(call input_hash,$(RTL) $(ECO_BENCH_FILES) $(DESIGN_JSON) $(ECO_PATCHES) eco/eco_design.py,ECO=$(ECO))

$(ECO_STAMPS)/src.ok: $(ECO_STAMPS)/src.in
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: eco/$(ECO) holds no patch" >&2; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/eco_design.py $(DESIGN_JSON) $(ECO_SRC) $(ECO_DESIGN_JSON)
	touch $@

# synthesis of the patched copy, with the frozen release's technology set-up
$(ECO_STAMPS)/synth.in: $(ECO_STAMPS)/src.ok $(STAMPS)/tech.ok FORCE
	$(call input_hash,$(SYNTH_SCRIPT) $(ECO_RTL) $(FUNC_SDC) $(TECH)/*,DESIGN=$(DESIGN) RESETS=$(RESETS) ENTRIES=$(ENTRIES) THREADS=$(THREADS) $(SYNTH_VERSION))

$(ECO_STAMPS)/synth.ok: $(ECO_STAMPS)/synth.in
	@mkdir -p $(ECO_LOGS)
	rm -f $(EB)/1_synth.v
	BUILD=$(ECO_ROOT) RTL="$(ECO_RTL)" $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(ECO_LOGS)/1_synth.log
	touch $@

# the patch: what the frozen netlist needs to take on the patched logic, found by comparing the two netlists
ECO_PATCH = $(EB)/eco_patch.txt
$(ECO_STAMPS)/patch.in: $(ECO_STAMPS)/synth.ok $(STAMPS)/synth.ok FORCE
	$(call input_hash,flow/eco/patch.tcl $(FLOW_SHARED) $(BLOCK_SHARED) $(TECH)/* $(ECO_NETLIST_HOOK) $(B)/1_synth.v $(EB)/1_synth.v,THREADS=$(THREADS) $(PNR_VERSION))

$(ECO_STAMPS)/patch.ok: $(ECO_STAMPS)/patch.in
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_PATCH)
	STAGE=floorplan BUILD=$(ECO_ROOT) INPUT=$(B)/1_synth.v ECO_NETLIST=$(EB)/1_synth.v ECO_PATCH=$(ECO_PATCH) \
	  $(PNR) flow/eco/patch.tcl 2>&1 | tee $(ECO_LOGS)/eco_patch.log
	@test -s $(ECO_PATCH) || { echo "eco-patch: $(ECO_PATCH) was not written" >&2; exit 1; }
	touch $@

# the patch applied to the routed database of the frozen release
$(ECO_STAMPS)/apply.in: $(ECO_STAMPS)/patch.ok $(STAMPS)/finish.ok FORCE
	$(call input_hash,flow/eco/apply.tcl $(FLOW_SHARED) $(BLOCK_SHARED) $(CONSTRAINTS) $(TECH)/* $(ESTIMATE_HOOK) $(MARGINS) $(SETUP_MARGINS) $(B)/6_final.odb $(ECO_PATCH) $(SCAN_CHAINS),ECO=$(ECO) MACROS=$(MACROS) THREADS=$(THREADS) $(PNR_VERSION))

$(ECO_STAMPS)/apply.ok: $(ECO_STAMPS)/apply.in
	@mkdir -p $(ECO_LOGS)
	rm -f $(EB)/6_final.odb $(EB)/6_final.def $(EB)/6_final.v
	STAGE=views BUILD=$(ECO_ROOT) INPUT=$(B)/6_final.odb ECO=$(ECO) ECO_PATCH=$(ECO_PATCH) SCAN_CHAINS_FROZEN=$(SCAN_CHAINS) \
	  $(PNR) flow/eco/apply.tcl 2>&1 | tee $(ECO_LOGS)/eco_apply.log
	@for file in $(EB)/6_final.odb $(EB)/6_final.def $(EB)/6_final.v $(EB)/reports/scan_chains.txt; do \
	  test -s $$file || { echo "eco: $$file was not written" >&2; exit 1; }; done
	touch $@

$(EB)/6_final.v $(EB)/6_final.def $(EB)/6_final.odb: $(ECO_STAMPS)/apply.ok

# GDS and hand-off views of the ECO's database, made as the block's are
$(ECO_STAMPS)/gds.in: $(ECO_STAMPS)/apply.ok FORCE
	$(call input_hash,$(GDS_SCRIPT) $(EB)/6_final.def $(PLATFORM_DIR)/gds/*,EMPTY_CELLS=$(EMPTY_CELLS))

$(ECO_STAMPS)/gds.ok: $(ECO_STAMPS)/gds.in
	rm -f $(EB)/6_final.gds
	BUILD=$(ECO_ROOT) QT_QPA_PLATFORM=offscreen klayout -zz -r $(GDS_SCRIPT) 2>&1 | tee $(ECO_LOGS)/6_gds.log
	@test -s $(EB)/6_final.gds || { echo "eco: $(EB)/6_final.gds was not written" >&2; exit 1; }
	touch $@

$(ECO_STAMPS)/views.in: $(ECO_STAMPS)/gds.ok FORCE
	$(call input_hash,flow/views.tcl $(FLOW_SHARED) $(BLOCK_SHARED) $(CONSTRAINTS) $(TECH)/* $(ESTIMATE_HOOK) $(EB)/6_final.odb $(EB)/6_final.gds,MACROS=$(MACROS) THREADS=$(THREADS) $(PNR_VERSION))

$(ECO_STAMPS)/views.ok: $(ECO_STAMPS)/views.in
	rm -rf $(EB)/views
	for corner in slow fast; do \
	  STAGE=views BUILD=$(ECO_ROOT) VIEW_CORNER=$$corner $(PNR) flow/views.tcl 2>&1 | tee $(ECO_LOGS)/7_views_$$corner.log || exit 1; \
	done
	@for file in $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_slow.spef $(DESIGN)_fast.spef \
	  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc 6_final.v 6_final.gds; do \
	  test -s $(EB)/views/$$file || { echo "eco-views: $(EB)/views/$$file was not written" >&2; exit 1; }; \
	done
	touch $@

# own checks on the ECO, as on the block, on the ECO's netlist, database and patched sources
ECO_SIM_DIR = $(EB)/sim
ECO_SIM_ENV = SIMULATE=$(SIMULATE) MODELS="$(wildcard models/*.sv)" SCAN_BENCH=$(SCAN_BENCH) XPROP_BENCH=$(XPROP_BENCH) \
  GATE_MONITOR="$(addprefix $(ECO_SRC)/,$(GATE_MONITOR))" DESIGN_JSON_BENCH=$(ECO_DESIGN_JSON)
ECO_PKG = $(filter %_pkg.sv,$(ECO_RTL))
ECO_CHECKS = eco-check-floorplan eco-check-route eco-scan-sim eco-scan-sim-bad eco-xprop-sim eco-xprop-sim-bad \
  eco-gate-enable-sim eco-gate-enable-sim-bad eco-monitor-sim-bad eco-bench-netlist-sim eco-bench-netlist-sim-bad \
  eco-equiv eco-risk-paths eco-mutants eco-mutants-bad

.PHONY: $(ECO_CHECKS)
eco-checks: $(ECO_CHECKS)

eco-check-floorplan: $(ECO_STAMPS)/apply.ok
	STAGE=check BUILD=$(ECO_ROOT) INPUT=$(EB)/6_final.odb $(PNR) $(FLOOR_CHECK) 2>&1 | tee $(ECO_LOGS)/check_floorplan_final.log
	$(MAKE) check-pin-order

eco-check-route: $(ECO_STAMPS)/apply.ok
	tclsh scripts/check_route.tcl $(EB)/reports/eco_timing.txt signoff/pending
	tclsh scripts/check_vt.tcl $(EB)/6_final.def $(SLVT_LIMIT_PCT)

eco-scan-sim: $(ECO_STAMPS)/apply.ok
	$(ECO_SIM_ENV) scripts/scan_sim.sh $(EB)/6_final.v $(EB)/reports/scan_chains.txt $(ECO_SIM_DIR)/scan

eco-scan-sim-bad: $(ECO_STAMPS)/apply.ok
	@mkdir -p $(ECO_SIM_DIR)/scan_bad
	python3 tests/scan/break_chain.py $(EB)/6_final.v $(EB)/reports/scan_chains.txt $(ECO_SIM_DIR)/scan_bad/netlist.v
	! $(ECO_SIM_ENV) scripts/scan_sim.sh $(ECO_SIM_DIR)/scan_bad/netlist.v $(EB)/reports/scan_chains.txt $(ECO_SIM_DIR)/scan_bad
	@echo "eco-scan-sim-bad: PASS, the broken chain was caught"

eco-xprop-sim: $(ECO_STAMPS)/src.ok
	$(ECO_SIM_ENV) scripts/xprop_sim.sh $(ECO_SIM_DIR)/xprop ENTRIES=$(ENTRIES) $(ECO_PKG) $(filter-out $(ECO_PKG),$(ECO_RTL))

ECO_XPROP_BAD = $(ECO_SIM_DIR)/xprop_bad/$(notdir $(XPROP_BAD_FILE))
eco-xprop-sim-bad: $(ECO_STAMPS)/src.ok
	@mkdir -p $(ECO_SIM_DIR)/xprop_bad
	sed '$(XPROP_BAD_EDIT)' $(ECO_SRC)/$(XPROP_BAD_FILE) > $(ECO_XPROP_BAD)
	! cmp -s $(ECO_SRC)/$(XPROP_BAD_FILE) $(ECO_XPROP_BAD)
	! $(ECO_SIM_ENV) scripts/xprop_sim.sh $(ECO_SIM_DIR)/xprop_bad ENTRIES=$(ENTRIES) $(ECO_PKG) \
	  $(filter-out $(ECO_PKG) $(ECO_SRC)/$(XPROP_BAD_FILE),$(ECO_RTL)) $(ECO_XPROP_BAD)
	@echo "eco-xprop-sim-bad: PASS, the unknown state was caught"

eco-gate-enable-sim: $(ECO_STAMPS)/src.ok
	$(ECO_SIM_ENV) scripts/gate_enable_sim.sh $(ECO_SIM_DIR)/gate_enable $(ECO_PKG) $(filter-out $(ECO_PKG),$(ECO_RTL))

ECO_GATE_BAD = $(ECO_SIM_DIR)/gate_enable_bad/$(notdir $(GATE_BAD_FILE))
eco-gate-enable-sim-bad: $(ECO_STAMPS)/src.ok
	@mkdir -p $(ECO_SIM_DIR)/gate_enable_bad
	sed '$(GATE_BAD_EDIT)' $(ECO_SRC)/$(GATE_BAD_FILE) > $(ECO_GATE_BAD)
	! cmp -s $(ECO_SRC)/$(GATE_BAD_FILE) $(ECO_GATE_BAD)
	! $(ECO_SIM_ENV) scripts/gate_enable_sim.sh $(ECO_SIM_DIR)/gate_enable_bad $(ECO_PKG) \
	  $(filter-out $(ECO_PKG) $(ECO_SRC)/$(GATE_BAD_FILE),$(ECO_RTL)) $(ECO_GATE_BAD)
	@echo "eco-gate-enable-sim-bad: PASS, the gates left open were caught"

ECO_MONITOR_BAD = $(ECO_SIM_DIR)/monitor_bad/$(notdir $(MONITOR_BAD_FILE))
eco-monitor-sim-bad: $(ECO_STAMPS)/src.ok
	@rm -rf $(ECO_SIM_DIR)/monitor_bad && mkdir -p $(ECO_SIM_DIR)/monitor_bad
	sed '$(MONITOR_BAD_EDIT)' $(ECO_SRC)/$(MONITOR_BAD_FILE) > $(ECO_MONITOR_BAD)
	! cmp -s $(ECO_SRC)/$(MONITOR_BAD_FILE) $(ECO_MONITOR_BAD)
	! $(ECO_SIM_ENV) scripts/gate_enable_sim.sh $(ECO_SIM_DIR)/monitor_bad $(ECO_PKG) \
	  $(filter-out $(ECO_PKG) $(ECO_SRC)/$(MONITOR_BAD_FILE),$(ECO_RTL)) $(ECO_MONITOR_BAD)
	@grep -l -F '$(MONITOR_BAD_MESSAGE)' $(ECO_SIM_DIR)/monitor_bad/run_*.log > /dev/null || \
	  { echo "eco-monitor-sim-bad: the runs failed, but none with '$(MONITOR_BAD_MESSAGE)'" >&2; exit 1; }
	@echo "eco-monitor-sim-bad: PASS, the edit was caught by the monitor"

# the patched bench on the ECO's final netlist with delays on the flop outputs, where a CTRL write can act one
# core edge later than without them; the 1.1 netlist, which has no CTRL bit 3, must fail it
eco-bench-netlist-sim: $(ECO_STAMPS)/apply.ok
	$(ECO_SIM_ENV) scripts/bench_netlist_sim.sh $(ECO_SIM_DIR)/bench_netlist $(EB)/6_final.v

eco-bench-netlist-sim-bad: $(ECO_STAMPS)/src.ok $(STAMPS)/finish.ok
	@rm -rf $(ECO_SIM_DIR)/bench_netlist_bad
	! $(ECO_SIM_ENV) scripts/bench_netlist_sim.sh $(ECO_SIM_DIR)/bench_netlist_bad $(B)/6_final.v
	@echo "eco-bench-netlist-sim-bad: PASS, the 1.1 netlist failed the patched bench"

eco-equiv: $(ECO_STAMPS)/apply.ok
	BUILD=$(ECO_ROOT) DESIGN_JSON=$(ECO_DESIGN_JSON) EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_CHECK) $(EB)/6_final.v $(EB)/equiv

eco-risk-paths: $(ECO_STAMPS)/views.ok
	STAGE=check BUILD=$(ECO_ROOT) INPUT=$(EB)/6_final.odb RISK_CLASSES=$(RISK_CLASSES) $(PNR) scripts/risk_paths.tcl \
	  2>&1 | tee $(ECO_LOGS)/risk_paths.log

# hand mutants of the ECO's own lines: each must make a run of the patched bench fail
eco-mutants: $(ECO_STAMPS)/src.ok
	ECO_SRC=$(ECO_SRC) DESIGN_JSON_BENCH=$(ECO_DESIGN_JSON) SIMULATE=$(SIMULATE) MODELS="$(wildcard models/*.sv)" \
	  WORK=$(ECO_SIM_DIR)/mutants bash eco/mutants.sh eco/$(ECO)/mutants.txt

# the same check must fail on a mutant that changes only a comment
eco-mutants-bad: $(ECO_STAMPS)/src.ok
	! ECO_SRC=$(ECO_SRC) DESIGN_JSON_BENCH=$(ECO_DESIGN_JSON) SIMULATE=$(SIMULATE) MODELS="$(wildcard models/*.sv)" \
	  WORK=$(ECO_SIM_DIR)/mutants_bad bash eco/mutants.sh tests/cases/eco_mutants_bad.txt > $(ECO_LOGS)/eco_mutants_bad.log 2>&1
	@grep 'FAIL, every run passes' $(ECO_LOGS)/eco_mutants_bad.log

# floorplan picture of the ECO's layout with its new cells marked
eco-picture: $(ECO_STAMPS)/apply.ok
	sed -n 's/^  + \([^ ]*\) \([^ ]*\)$$/\1 \2/p' $(EB)/reports/eco_cells.txt | grep -v ' FILLER' | cut -d' ' -f1 \
	  > $(EB)/reports/eco_new_cells.txt
	python3 scripts/floorplan_picture.py $(EB)/6_final.def $(PLATFORM_DIR)/lef $(EB)/reports/eco_floorplan.png \
	  "$(MACROS)" 2.0 $(EB)/reports/eco_new_cells.txt
