# Eight-macro derivative, release 1.7: the full-rate block with each line buffer in one 256x256 macro, in the
# full-rate derivative's outline, pins and supply straps

M8_NAME := $(DESIGN)_m8
M8_BUILD := build/$(M8_NAME)
M8_SRC := $(M8_BUILD)/src
# Release 1.4's patches, release 1.5's, release 1.6's, then this level's, applied in this order to a copy of the
# project's rtl/, model/ and tb/
M8_PATCHES := $(FULL_PATCHES) $(wildcard eco/m8/rtl.patch eco/m8/model.patch eco/m8/tb.patch)

.PHONY: m8-src

m8-src: $(M8_SRC)/patched.sha

# Copy and patch again whenever an original or a patch changes in content
$(M8_SRC)/patched.sha: FORCE
	@mkdir -p $(M8_BUILD)
	@{ sha256sum $(FULL_ORIGINALS) $(M8_PATCHES); echo '$(M8_PATCHES)'; } | sha256sum > $(M8_BUILD)/patched.sha.new
	@if cmp -s $(M8_BUILD)/patched.sha.new $@; then rm $(M8_BUILD)/patched.sha.new; else \
	  rm -rf $(M8_SRC) && mkdir -p $(M8_SRC) && cp -r rtl model tb $(M8_SRC)/ && \
	  for patch in $(M8_PATCHES); do echo "m8-src: applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(M8_SRC) < $$patch || exit 1; done && \
	  mv $(M8_BUILD)/patched.sha.new $@; fi

# Each target runs the same target at the level
M8_TARGETS := synth-m8 layout-m8 handoff-m8 signoff-m8 views-m8 check-views-m8
.PHONY: $(M8_TARGETS)
layout-m8:
	$(MAKE) LEVEL=m8 final

$(filter-out layout-m8,$(M8_TARGETS)):
	$(MAKE) LEVEL=m8 $(@:-m8=)

# The full-rate derivative's final DEF, against which the sign-off holds the ports, pins, outline and supply straps
M8_FROZEN_START := build/$(DESIGN)_full/layout/final.def

# The level's sign-off alone, from an empty build folder: the full-rate derivative's layout, whose DEF the frozen
# item reads, then the level's sign-off run and the own checks that follow it
.PHONY: signoff-m8-alone
signoff-m8-alone:
	$(MAKE) layout-full
	$(MAKE) signoff-m8

# Spare cells: release 1.4's check of ties, loads, clocks and reach on the routed layout
M8_LAYOUT := $(M8_BUILD)/layout
M8_SPARE_REACH ?= 25
CHECK_M8_SPARES = python3 scripts/check_spares.py --banned $(KIT_DIR)/asap7/banned_cells.txt $(addprefix --lef ,$(ECO_LEFS)) \
  --reach $(M8_SPARE_REACH) --chains $(M8_LAYOUT)/scan_chains.tsv

.PHONY: check-m8-spares check-m8-spares-fails

check-m8-spares: $(M8_LAYOUT)/final.def
	@mkdir -p $(M8_BUILD)/checks
	$(CHECK_M8_SPARES) --def $(M8_LAYOUT)/final.def --netlist $(M8_LAYOUT)/final.v --list $(M8_BUILD)/checks/spares.csv \
	  2>&1 | tee $(M8_BUILD)/checks/spares.log; test $${PIPESTATUS[0]} -eq 0

# A spare that drives a functional gate must fail
check-m8-spares-fails: $(M8_LAYOUT)/final.def
	@mkdir -p $(M8_BUILD)/tests
	python3 tests/cases/spare_used.py $(M8_LAYOUT)/final.v $(M8_BUILD)/tests/spare_used.v
	$(CHECK_M8_SPARES) --def $(M8_LAYOUT)/final.def --netlist $(M8_BUILD)/tests/spare_used.v \
	  --list $(M8_BUILD)/tests/spare_used.csv 2>&1 | tee $(M8_BUILD)/tests/spare_used.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^check-spares: FAIL spare spare_1_inv drives 1 loads on Y (net spare_used_net)' $(M8_BUILD)/tests/spare_used.log && \
	  echo "check-m8-spares-fails: failed on the spare in use, as expected"

# Macros of the routed netlist: eight 256x256 and no 256x128
M8_MACROS := fakeram7_256x256=8 fakeram_256x128=0
.PHONY: check-m8-macros check-m8-macros-fails

check-m8-macros: $(M8_LAYOUT)/final.v
	python3 scripts/count_macros.py $< $(M8_MACROS)

# A routed netlist with one line macro put back as a 256x128 must fail
check-m8-macros-fails: $(M8_LAYOUT)/final.v
	@mkdir -p $(M8_BUILD)/tests
	python3 tests/cases/macro_swapped.py $< $(M8_BUILD)/tests/macro_swapped.v
	python3 scripts/count_macros.py $(M8_BUILD)/tests/macro_swapped.v $(M8_MACROS) 2>&1 | tee $(M8_BUILD)/tests/macro_swapped.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q '^count-macros: FAIL fakeram7_256x256: 7 instances, expected 8' $(M8_BUILD)/tests/macro_swapped.log && \
	  grep -q '^count-macros: FAIL fakeram_256x128: 1 instances, expected 0' $(M8_BUILD)/tests/macro_swapped.log && \
	  echo "check-m8-macros-fails: failed on the swapped macro, as expected"
