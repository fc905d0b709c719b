# functional ECOs on the routed database of the frozen release: the RTL and bench changes are patches in
# eco/NAME/, applied to a copy under the build folder, which the ECO's sign-off configuration reads
ECO ?= eco1
ECO_PATCHES = $(wildcard eco/$(ECO)/rtl.patch eco/$(ECO)/tb.patch)
ECO_ROOT = $(BUILD_ROOT)/$(ECO)
ECO_SRC = $(ECO_ROOT)/src
EB = $(ECO_ROOT)/$(DESIGN)
ECO_STAMPS = $(EB)/stamps
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH_FILES = $(wildcard tb/*.sv)

.PHONY: eco-src
eco-src: $(ECO_STAMPS)/src.ok

$(ECO_STAMPS)/src.in: FORCE
	$(call input_hash,$(RTL) $(ECO_BENCH_FILES) $(DESIGN_JSON) $(ECO_PATCHES) eco/eco_design.py,ECO=$(ECO))

# the copy is made anew whenever the block's sources or the patches change
$(ECO_STAMPS)/src.ok: $(ECO_STAMPS)/src.in
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: eco/$(ECO) holds no patch" >&2; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/eco_design.py $(DESIGN_JSON) $(ECO_SRC) $(ECO_SRC)/design.json
	touch $@
