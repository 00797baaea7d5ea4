# Checks of the netlists and the placed layout, and the CI sequence

include tools/checks-tools.mk

CHECK_DIR := $(BUILD)/checks
TEST_DIR := $(BUILD)/tests
CHECK_SDC ?= constraints/func.sdc constraints/shift.sdc
SIGNOFF_JOBS ?=

# Netlists of the SLVT share and the reset check
# Add +scan_out_unchecked to RESET_X_PLUSARGS for a netlist with stitched scan chains.
SLVT_DESIGN ?= $(SYNTH_DIR)/bronzewing.v
RESET_X_NETLIST ?= $(SYNTH_DIR)/bronzewing.v
RESET_X_PLUSARGS ?=

# Kit cell models, read in place
CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv

.PHONY: check-placed check-placed-fails check-slvt check-slvt-fails check-reset-x check-reset-x-fails ci

# Placed layout against each mode's constraints
check-placed: $(LAYOUT_DIR)/placed.odb
	for sdc in $(CHECK_SDC); do LAYOUT=$< SDC_FILE=$$sdc VT="$(LAYOUT_VT)" $(CHECK_PLACED) || exit 1; done

check-placed-fails: $(LAYOUT_DIR)/placed.odb
	python3 tests/cases/unmatched_false_path.py constraints/func.sdc $(TEST_DIR)/unmatched_false_path.sdc
	LAYOUT=$< SDC_FILE=$(TEST_DIR)/unmatched_false_path.sdc VT="$(LAYOUT_VT)" $(CHECK_PLACED) 2>&1 | \
	  tee $(TEST_DIR)/check_placed.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAIL: reading the SDC" $(TEST_DIR)/check_placed.log && echo "check-placed-fails: failed on the SDC, as expected"

# SLVT share
check-slvt: $(SLVT_DESIGN)
	python3 scripts/slvt_share.py $<

check-slvt-fails: $(SYNTH_DIR)/bronzewing.v
	python3 tests/cases/slvt_heavy.py $< $(TEST_DIR)/slvt_heavy.v
	python3 scripts/slvt_share.py $(TEST_DIR)/slvt_heavy.v; test $$? -eq 1 && echo "check-slvt-fails: failed on the share, as expected"

# Four-state reset check
# Map every Vt flavor onto the RVT cell models, the only ones the kit has, because the flavors share their logic.
define reset_xcheck
mkdir -p $(1)
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(2) > $(1)/netlist.v
printf '%s\n' tests/reset_xcheck_tb.sv $(MACRO_MODELS) $(1)/netlist.v $(addprefix -v ,$(CELL_MODELS)) > $(1)/files.f
endef

check-reset-x: $(RESET_X_NETLIST)
	$(call reset_xcheck,$(CHECK_DIR)/reset_x,$<)
	$(call RESET_XCHECK_SIM,$(CHECK_DIR)/reset_x/files.f) $(RESET_X_PLUSARGS) 2>&1 | tee $(CHECK_DIR)/reset_x/sim.log

check-reset-x-fails: $(RESET_X_NETLIST)
	python3 tests/cases/cut_reset.py $< $(TEST_DIR)/cut_reset.v
	$(call reset_xcheck,$(TEST_DIR)/reset_x,$(TEST_DIR)/cut_reset.v)
	$(call RESET_XCHECK_SIM,$(TEST_DIR)/reset_x/files.f) $(RESET_X_PLUSARGS) 2>&1 | tee $(TEST_DIR)/reset_x/sim.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "unknown output" $(TEST_DIR)/reset_x/sim.log && echo "check-reset-x-fails: X found, as expected"

# CI sequence
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/ci/bench $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
	$(MAKE) kit-eco
	signoff run signoff/$(DESIGN)_compact.toml --only lock,design --out build/ci/compact_lock
	signoff run signoff/$(DESIGN)_fast.toml --only lock,design --out build/ci/fast_lock
	$(MAKE) clip-eco-src $(ECO_DIR)/banned_views/banned_cells_SS.lib
	signoff run signoff/$(DESIGN)_clip_eco.toml --only lock,design,bench --out build/ci/clip_eco_bench \
	  $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
	$(MAKE) check-clip-count
	$(MAKE) check-clip-mutants-fails
	$(MAKE) metal-eco-src
	signoff run signoff/$(DESIGN)_metal_eco.toml --only lock,design,bench --out build/ci/metal_eco_bench \
	  $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
	$(MAKE) check-metal-count
	$(MAKE) full-src
	signoff run signoff/$(DESIGN)_full.toml --only lock,design,bench --out build/ci/full_bench \
	  $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
	$(MAKE) LEVEL=full place
	$(MAKE) LEVEL=full check-floorplan
	$(MAKE) m8-src
	signoff run signoff/$(DESIGN)_m8.toml --only lock,design,bench --out build/ci/m8_bench \
	  $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
	$(MAKE) check-half-word
	$(MAKE) check-half-word-full
	$(MAKE) check-half-word-fails
	$(MAKE) check-stream
	$(MAKE) check-stream-fails
	$(MAKE) LEVEL=m8 place
	$(MAKE) LEVEL=m8 check-floorplan
	$(MAKE) LEVEL=m8 equiv-synth
	$(MAKE) check-latency
	$(MAKE) place
	$(MAKE) check-placed
	$(MAKE) equiv
	signoff run signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/placed.def --out build/ci/early $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
	$(MAKE) check-floorplan

# Scan shift through every chain of the routed netlist
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_ORDER ?= $(LAYOUT_DIR)/scan_chains.tsv
SCAN_BROKEN_CHAIN ?= 9

.PHONY: check-scan check-scan-fails scan-lengths

# Length and clock of every chain
scan-lengths:
	python3 scripts/scan_lengths.py $(SCAN_ORDER) $(CHECK_DIR)/scan_shift/scan_lengths.svh

# Chain lengths from the chain order, and the netlist on the RVT cell models as for the reset check
define scan_shift
mkdir -p $(1)
python3 scripts/scan_lengths.py $(SCAN_ORDER) $(1)/scan_lengths.svh
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(2) > $(1)/netlist.v
printf '%s\n' +incdir+$(1) tests/scan_shift_tb.sv $(MACRO_MODELS) $(1)/netlist.v $(addprefix -v ,$(CELL_MODELS)) > $(1)/files.f
endef

check-scan: $(LAYOUT_DIR)/final.odb
	$(call scan_shift,$(CHECK_DIR)/scan_shift,$(SCAN_NETLIST))
	$(call SCAN_SHIFT_SIM,$(CHECK_DIR)/scan_shift/files.f) 2>&1 | tee $(CHECK_DIR)/scan_shift/sim.log

check-scan-fails: $(LAYOUT_DIR)/final.odb
	python3 tests/cases/skip_scan_flop.py $(SCAN_NETLIST) $(SCAN_ORDER) $(TEST_DIR)/skip_scan_flop.v --chain $(SCAN_BROKEN_CHAIN)
	$(call scan_shift,$(TEST_DIR)/scan_shift,$(TEST_DIR)/skip_scan_flop.v)
	$(call SCAN_SHIFT_SIM,$(TEST_DIR)/scan_shift/files.f) 2>&1 | tee $(TEST_DIR)/scan_shift/sim.log; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -c ' FAIL$$' $(TEST_DIR)/scan_shift/sim.log) -eq 1
	grep -Eq 'chain +$(SCAN_BROKEN_CHAIN) .* FAIL$$' $(TEST_DIR)/scan_shift/sim.log && \
	  echo "check-scan-fails: chain $(SCAN_BROKEN_CHAIN) failed alone, as expected"

# Latency per quad from the window register to out_valid, on the RTL
LATENCY_RUNS ?= workload:1 stalls:1 status_credits:9
LATENCY_FAULT := tests/faults/deeper_pipeline.patch
LATENCY_PLUSARGS ?=
LATENCY_CORRECT := $(filter %/bwx_correct.sv rtl/bwx_correct.sv,$(RTL_FILES))
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

.PHONY: check-latency check-latency-fails

define latency_files
mkdir -p $(1)
printf '%s\n' $(MACRO_MODELS) $(2) $(BENCH_FILES) \
  tests/latency_probe.sv $(addprefix -v ,$(CELL_MODELS)) > $(1)/files.f
endef

check-latency:
	$(call latency_files,$(CHECK_DIR)/latency,$(RTL_FILES))
	for run in $(LATENCY_RUNS); do \
	  echo "check-latency: test=$${run%%:*} seed=$${run##*:}"; \
	  $(call LATENCY_SIM,$(CHECK_DIR)/latency/files.f) +test=$${run%%:*} +seed=$${run##*:} $(LATENCY_PLUSARGS) 2>&1 | \
	    tee $(CHECK_DIR)/latency/$${run%%:*}.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  grep -q '^latency: ' $(CHECK_DIR)/latency/$${run%%:*}.log || exit 1; \
	done

check-latency-fails:
	mkdir -p $(TEST_DIR)/latency
	patch -p1 -s -o - $(LATENCY_CORRECT) < $(LATENCY_FAULT) > $(TEST_DIR)/latency/bwx_correct.sv
	$(call latency_files,$(TEST_DIR)/latency,$(subst $(LATENCY_CORRECT),$(TEST_DIR)/latency/bwx_correct.sv,$(RTL_FILES)))
	$(call LATENCY_SIM,$(TEST_DIR)/latency/files.f) +test=workload $(LATENCY_PLUSARGS) 2>&1 | tee $(TEST_DIR)/latency/workload.log; \
	  test $${PIPESTATUS[0]} -ne 0
	grep -q 'latency: quad took 15 cycles' $(TEST_DIR)/latency/workload.log && \
	  echo "check-latency-fails: 15 cycles found, as expected"

# Whole sign-off: the layout to GDS, the sign-off command, the project's own checks on the routed netlist, then
# the same for the kit update ECO, the compact derivative, the faster speed grade, the functional ECO, the metal-only ECO,
# the full-rate derivative and the eight-macro derivative
SIGNOFF_OUT ?= build/signoff/$(LEVEL_NAME)
COMPACT_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_compact
FAST_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_fast
FULL_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_full
M8_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_m8
SIGNOFF_RECORD ?=

.PHONY: signoff
signoff:
ifeq ($(LEVEL),full)
	@test -f $(FULL_FROZEN_START) || { echo "signoff: $(FULL_FROZEN_START) is missing; run make signoff-metal-eco first"; exit 1; }
endif
ifeq ($(LEVEL),m8)
	@test -f $(M8_FROZEN_START) || { echo "signoff: $(M8_FROZEN_START) is missing; run make signoff-full first"; exit 1; }
endif
	$(MAKE) final
	$(MAKE) handoff
	signoff run signoff/$(LEVEL_NAME).toml --out $(SIGNOFF_OUT) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(if $(SIGNOFF_RECORD),--record)
	$(MAKE) check-floorplan
	$(MAKE) check-slvt SLVT_DESIGN=$(LAYOUT_DIR)/final.v
	$(MAKE) check-reset-x RESET_X_NETLIST=$(LAYOUT_DIR)/final.v RESET_X_PLUSARGS=+scan_out_unchecked
	$(MAKE) check-scan
	$(MAKE) check-views
	$(MAKE) check-clock-gating
	$(MAKE) sram-gates SRAM_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
	$(MAKE) check-latency
	$(MAKE) equiv-routed
	$(MAKE) check-stream-$(STREAM_LEVEL)
ifeq ($(LEVEL),base)
	$(MAKE) signoff-eco
	$(MAKE) LEVEL=compact signoff SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT)
	$(MAKE) LEVEL=fast signoff SIGNOFF_OUT=$(FAST_SIGNOFF_OUT)
	$(MAKE) signoff-clip-eco
	$(MAKE) signoff-metal-eco
	$(MAKE) LEVEL=full signoff SIGNOFF_OUT=$(FULL_SIGNOFF_OUT)
	$(MAKE) LEVEL=m8 signoff SIGNOFF_OUT=$(M8_SIGNOFF_OUT)
else
	$(MAKE) check-banned
endif
ifeq ($(LEVEL),full)
	$(MAKE) check-full-spares
endif
ifeq ($(LEVEL),m8)
	$(MAKE) check-m8-spares
	$(MAKE) check-m8-macros
	$(MAKE) check-m8-macros-fails
	$(MAKE) check-half-word
endif

# Flops behind a clock gate in the routed netlist, by unit
CLOCK_GATING_NETLIST ?= $(LAYOUT_DIR)/final.v
CELL_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*)) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram7_256x256.lib)
CLOCK_GATING_APART ?=

# Least share of flops behind a gate, in percent
CLOCK_GATING_LIMIT ?= 95

CLOCK_GATING = python3 scripts/clock_gating.py $(1) --clock-ports isp_clk rx_clk --liberty $(CELL_LIBERTY) \
  --limit $(CLOCK_GATING_LIMIT) $(if $(CLOCK_GATING_APART),--apart $(CLOCK_GATING_APART))

.PHONY: check-clock-gating check-clock-gating-fails

check-clock-gating:
	@mkdir -p $(CHECK_DIR)
	@$(call CLOCK_GATING,$(CLOCK_GATING_NETLIST) --list-ungated) | tee $(CHECK_DIR)/clock_gating.txt

# The same count on a netlist in which one flop's clock has no driver, which must fail on that flop, and on one
# with the correction unit's clock gates bypassed, which must fail on the share
check-clock-gating-fails:
	python3 tests/cases/dangling_clock.py $(CLOCK_GATING_NETLIST) $(TEST_DIR)/dangling_clock.v
	@$(call CLOCK_GATING,$(TEST_DIR)/dangling_clock.v) 2>&1 | tee $(TEST_DIR)/clock_gating.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "clock net dangling_clock has no driver" $(TEST_DIR)/clock_gating.log && \
	  echo "check-clock-gating-fails: failed on the undriven clock, as expected"
	python3 tests/cases/bypass_clock_gates.py $(CLOCK_GATING_NETLIST) $(TEST_DIR)/bypassed_gates.v
	@$(call CLOCK_GATING,$(TEST_DIR)/bypassed_gates.v) 2>&1 | tee $(TEST_DIR)/clock_gating_share.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL: .* flops behind a clock gate, below the limit of $(CLOCK_GATING_LIMIT)%" \
	  $(TEST_DIR)/clock_gating_share.log && test $$(grep -c "^FAIL" $(TEST_DIR)/clock_gating_share.log) -eq 1 && \
	  echo "check-clock-gating-fails: failed on the share of gated flops, as expected"
