# Full-rate derivative, release 1.6: the block at four lanes with release 1.5's function, synthesized and laid out
# afresh on the updated kit as a drop-in replacement in the base's outline, pins and supply straps

FULL_NAME := $(DESIGN)_full
FULL_BUILD := build/$(FULL_NAME)
FULL_SRC := $(FULL_BUILD)/src
# Release 1.4's patches of the RTL, the reference model and the testbench, release 1.5's, then this level's,
# applied in this order to a copy of the project's rtl/, model/ and tb/. The project's own copies stay as released.
FULL_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch \
  $(wildcard eco/full/rtl.patch eco/full/model.patch eco/full/tb.patch)
FULL_ORIGINALS = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*))

.PHONY: full-src

full-src: $(FULL_SRC)/patched.sha

# Copy and patch again whenever an original or a patch changes in content
$(FULL_SRC)/patched.sha: FORCE
	@mkdir -p $(FULL_BUILD)
	@{ sha256sum $(FULL_ORIGINALS) $(FULL_PATCHES); echo '$(FULL_PATCHES)'; } | sha256sum > $(FULL_BUILD)/patched.sha.new
	@if cmp -s $(FULL_BUILD)/patched.sha.new $@; then rm $(FULL_BUILD)/patched.sha.new; else \
	  rm -rf $(FULL_SRC) && mkdir -p $(FULL_SRC) && cp -r rtl model tb $(FULL_SRC)/ && \
	  for patch in $(FULL_PATCHES); do echo "full-src: applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(FULL_SRC) < $$patch || exit 1; done && \
	  mv $(FULL_BUILD)/patched.sha.new $@; fi

# Each target runs the same target at the level
FULL_TARGETS := synth-full layout-full handoff-full signoff-full views-full check-views-full
.PHONY: $(FULL_TARGETS)
layout-full:
	$(MAKE) LEVEL=full final

$(filter-out layout-full,$(FULL_TARGETS)):
	$(MAKE) LEVEL=full $(@:-full=)

# The metal-only ECO's final DEF, against which the sign-off holds the ports, pins, outline and supply straps
FULL_FROZEN_START := build/$(DESIGN)_metal_eco/eco/metal_eco.def

# Spare cells: release 1.4's check of ties, loads, clocks and reach on the routed layout
FULL_LAYOUT := $(FULL_BUILD)/layout
FULL_SPARE_REACH ?= 25
CHECK_FULL_SPARES = python3 scripts/check_spares.py --banned $(KIT_DIR)/asap7/banned_cells.txt $(addprefix --lef ,$(ECO_LEFS)) \
  --reach $(FULL_SPARE_REACH) --chains $(FULL_LAYOUT)/scan_chains.tsv

.PHONY: check-full-spares check-full-spares-fails

check-full-spares: $(FULL_LAYOUT)/final.def
	@mkdir -p $(FULL_BUILD)/checks
	$(CHECK_FULL_SPARES) --def $(FULL_LAYOUT)/final.def --netlist $(FULL_LAYOUT)/final.v --list $(FULL_BUILD)/checks/spares.csv \
	  2>&1 | tee $(FULL_BUILD)/checks/spares.log; test $${PIPESTATUS[0]} -eq 0

# A spare that drives a functional gate must fail
check-full-spares-fails: $(FULL_LAYOUT)/final.def
	@mkdir -p $(FULL_BUILD)/tests
	python3 tests/cases/spare_used.py $(FULL_LAYOUT)/final.v $(FULL_BUILD)/tests/spare_used.v
	$(CHECK_FULL_SPARES) --def $(FULL_LAYOUT)/final.def --netlist $(FULL_BUILD)/tests/spare_used.v \
	  --list $(FULL_BUILD)/tests/spare_used.csv 2>&1 | tee $(FULL_BUILD)/tests/spare_used.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^check-spares: FAIL spare spare_1_inv drives 1 loads on Y (net spare_used_net)' $(FULL_BUILD)/tests/spare_used.log && \
	  echo "check-full-spares-fails: failed on the spare in use, as expected"
