# top, RTL, resets and macros, as the sign-off description lists them
DESIGN_JSON = design.json
design_json = $(shell python3 scripts/design_json.py $(DESIGN_JSON) $(1))
DESIGN := $(call design_json,top)
RTL := $(call design_json,files)
RESETS := $(call design_json,resets)
MACROS := $(call design_json,macros)
ifeq ($(DESIGN),)
$(error $(DESIGN_JSON) names no top)
endif
ifeq ($(RTL),)
$(error $(DESIGN_JSON) lists no RTL files)
endif

# buffer entries, a parameter of the top
ENTRIES ?= 32

# constraints of the two modes
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc

# pin order of the hand-off and its generator
PIN_ORDER = doc/pin_order.csv
PIN_ORDER_SCRIPT = $(BLOCK)/pin_order.tcl

# clock, scan, outline and floorplan settings, and the macro placement
BLOCK_SETTINGS = $(BLOCK)/settings.tcl
MACRO_PLACEMENT = $(BLOCK)/macro_placement.tcl

# stage margins and unit RC of the layers, both measured on this block
MARGINS = $(BLOCK)/margins.tcl
SETUP_MARGINS = $(BLOCK)/setup_margins.tcl

# least setup margin of a stage, in ps, whatever its measured drift
# The clock-tree margin stays at the 50 ps set over the 46 ps that run 6 measured before the estimates took the
# extraction rules, because a tree with fewer hold buffers or another skew can lose more than the 16 ps of run 9.
SETUP_MARGIN_FLOORS = {clock tree} 50
LAYER_RC = $(BLOCK)/layer_rc.tcl

# the kit has no layout for the register files, which stay empty cells in the GDS
EMPTY_CELLS = $(MACROS)

# SLVT share of the placed cells, in percent
SLVT_LIMIT_PCT = 32

# testbenches and the bad inputs of the own checks
SCAN_BENCH = tests/scan/scan_shift_tb.sv
XPROP_BENCH = tests/xprop/xprop_tb.sv
PIN_ORDER_BAD = tests/cases/pin_order_swapped.csv
XPROP_BAD_FILE = rtl/rfp_probe.sv
XPROP_BAD_EDIT = s/turn <= 1.b0;/turn <= turn;/
EQUIV_BAD_OUTPUT = cmpl_valid[0]
GATE_MONITOR = tb/rfp_gate_monitor.sv tb/rfp_record_monitor.sv
GATE_BAD_FILE = rtl/rfp_dispatch.sv
GATE_BAD_EDIT = s/(|a1_clear\[GROUP\*g +: GROUP\])/1'"'"'b1/
# row 57 of the LQ record keeps 8 instead of 0 in its context low bits between its D1 and D4 writes
MONITOR_BAD_FILE = rtl/rfp_dispatch.sv
MONITOR_BAD_EDIT = s/low  <= '"'"'0;/low  <= LOW_W'"'"'(R == 57 ? 8 : 0);/
MONITOR_BAD_MESSAGE = between their D1 and D4 writes

# path classes of the risk-path report, and a table that breaks two of them
RISK_CLASSES = $(BLOCK)/risk_classes.tcl
RISK_CLASSES_BAD = tests/cases/risk_classes_bad.tcl
