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

# Power and IR drop in place of the sign-off's items, which stop on the locked fixed power of the 256x128 that
# this level does not hold. Both read the instance power table that the sign-off's power item writes.
M8_SIGNOFF_OUT ?= build/signoff/$(M8_NAME)
M8_POWER_TABLE ?= $(M8_SIGNOFF_OUT)/power/instances.tsv
M8_LIMITS := signoff/$(M8_NAME).limits.toml
M8_IR_LEFS := $(addprefix $(abspath $(KIT_DIR))/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef)
M8_IR_VOLTS := 0.63
# The layout tool lacks the per-instance power command of the IR solver, so the open flow runs this step
IR_DROP = openroad -exit -no_init -threads 4 scripts/ir_drop.tcl
define m8_ir_drop
mkdir -p $(2)
LEFS="$(M8_IR_LEFS)" LAYOUT_DEF=$(M8_LAYOUT)/final.def POWER_TABLE=$(1) MACRO_WATTS="fakeram7_256x256 0.008" \
  SUPPLY_VOLTS=$(M8_IR_VOLTS) OUT_DIR=$(2) PLATFORM_DIR=$(abspath $(KIT_DIR))/asap7 LAYER_RC=flow/layer_rc.tcl \
  $(IR_DROP) > $(2)/ir_drop.log 2>&1 || { tail -20 $(2)/ir_drop.log; exit 1; }
grep -h -A9 "IR report" $(2)/ir_drop.log | grep "Net\|Total power\|Percentage"
endef

.PHONY: check-m8-power check-m8-power-fails check-m8-ir check-m8-ir-fails

check-m8-power:
	python3 scripts/power_total.py $(M8_POWER_TABLE) --limits $(M8_LIMITS)

# A table with 5 mW more in one macro must fail on the ceiling
check-m8-power-fails:
	@mkdir -p $(M8_BUILD)/tests
	python3 tests/cases/power_table_raised.py $(M8_POWER_TABLE) $(M8_BUILD)/tests/power_raised.tsv 1 5
	python3 scripts/power_total.py $(M8_BUILD)/tests/power_raised.tsv --limits $(M8_LIMITS) 2>&1 | \
	  tee $(M8_BUILD)/tests/power_raised.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^power_total: FAIL .* mW is above the ceiling of 99.5 mW" $(M8_BUILD)/tests/power_raised.log && \
	  echo "check-m8-power-fails: failed on the ceiling, as expected"

check-m8-ir: $(M8_LAYOUT)/final.def
	$(call m8_ir_drop,$(M8_POWER_TABLE),$(M8_BUILD)/checks/ir)
	python3 scripts/ir_report.py $(M8_BUILD)/checks/ir/ir_drop.log --limit-pct 3

# Twenty times the standard cells' power must fail on the drop
check-m8-ir-fails: $(M8_LAYOUT)/final.def
	@mkdir -p $(M8_BUILD)/tests/ir
	python3 tests/cases/power_table_raised.py $(M8_POWER_TABLE) $(M8_BUILD)/tests/ir/power_scaled.tsv 20 0
	$(call m8_ir_drop,$(M8_BUILD)/tests/ir/power_scaled.tsv,$(M8_BUILD)/tests/ir)
	python3 scripts/ir_report.py $(M8_BUILD)/tests/ir/ir_drop.log --limit-pct 3 2>&1 | tee $(M8_BUILD)/tests/ir/report.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q "^ir_report: FAIL VDD drops" $(M8_BUILD)/tests/ir/report.log && \
	  echo "check-m8-ir-fails: failed on the drop, as expected"
