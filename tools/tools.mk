# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# place and route, OpenROAD's commands
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# simulation
SIM = poppy sim
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIMULATE = tools/simulate.sh

# equivalence
EQUIV = eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_CHECK = tclsh tools/equiv.tcl

# every program above must be installed
.PHONY: check-tools
check-tools:
	@for command in gatesyn laypnr poppy eqcheck; do \
	  command -v $$command >/dev/null || { echo "check-tools: $$command is not installed" >&2; exit 1; }; \
	done

# repair of the routed design, sourced by flow/route_eco.tcl
export ROUTE_REPAIR_HOOK = tools/hooks/route_repair.tcl

# wire estimates from the extraction rules, sourced by flow/common.tcl
export ESTIMATE_HOOK = tools/hooks/estimate.tcl

# comparison of the frozen and the patched netlist, sourced by flow/eco/patch.tcl
export ECO_NETLIST_HOOK = tools/hooks/eco_netlist.tcl
