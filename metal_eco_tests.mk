# Metal-only ECO tests

METAL_COUNT_RTL := $(METAL_SRC)/rtl/bwx_clock_gate.sv $(METAL_SRC)/rtl/bwx_out_stage.sv
METAL_COUNT_DIR := $(METAL_BUILD)/checks/metal_count
METAL_COUNT_FAULT_DIR := $(METAL_BUILD)/tests/metal_count_wraps

.PHONY: check-metal-count check-metal-count-fails

# Stage, clock gate and testbench on the kit's cell models
define metal_count_files
mkdir -p $(1)
printf '%s\n' $(2) tests/clip_count_tb.sv $(addprefix -v ,$(CELL_MODELS)) > $(1)/files.f
endef

# Drive the level's output stage past saturation
check-metal-count: metal-eco-src
	$(call metal_count_files,$(METAL_COUNT_DIR),$(METAL_COUNT_RTL))
	$(call CLIP_COUNT_SIM,$(METAL_COUNT_DIR)/files.f) 2>&1 | tee $(METAL_COUNT_DIR)/sim.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^clip_count_tb: PASS' $(METAL_COUNT_DIR)/sim.log
	@echo "check-metal-count: PASS"

# Plant a counter that wraps, which must fail on the saturated beat
check-metal-count-fails: metal-eco-src
	mkdir -p $(METAL_COUNT_FAULT_DIR)
	python3 tests/cases/clip_count_wraps.py $(METAL_SRC)/rtl/bwx_out_stage.sv $(METAL_COUNT_FAULT_DIR)/bwx_out_stage.sv
	$(call metal_count_files,$(METAL_COUNT_FAULT_DIR),$(METAL_SRC)/rtl/bwx_clock_gate.sv $(METAL_COUNT_FAULT_DIR)/bwx_out_stage.sv)
	$(call CLIP_COUNT_SIM,$(METAL_COUNT_FAULT_DIR)/files.f) 2>&1 | tee $(METAL_COUNT_FAULT_DIR)/sim.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -Eq 'status beat 3 carries CLIPPED [0-9]+, expected 2097151' $(METAL_COUNT_FAULT_DIR)/sim.log && \
	  echo "check-metal-count-fails: failed on the wrapped count, as expected"

# Mutants of the flags and counter
METAL_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bronzewing_metal_eco.json"))["files"]))')
METAL_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bronzewing_metal_eco.json"))["bench"]["files"]))')
METAL_MUTANT_DIR := $(METAL_BUILD)/tests/metal_mutants
METAL_MUTANT_RUNS ?= clipped:11 workload:0
METAL_MUTANTS := 18
METAL_PLANTED_DIR := $(METAL_BUILD)/tests/metal_mutants_planted

.PHONY: check-metal-mutants check-metal-mutants-fails

define metal_mutant_files
mkdir -p $(1)
printf '%s\n' $(MACRO_MODELS) $(2) $(METAL_BENCH_FILES) $(addprefix -v ,$(CELL_MODELS)) > $(1)/files.f
endef

# Run each mutant of $(1)/list.txt against the file list in $(1)/none and count the survivors against $(2)
define metal_mutant_check
survivors=0; while read name unit mutant; do \
  mkdir -p $(1)/$$name; \
  sed "s|^$(METAL_SRC)/rtl/$$unit$$|$$mutant|" $(1)/none/files.f > $(1)/$$name/files.f; \
  grep -qx "$$mutant" $(1)/$$name/files.f || { echo "check-metal-mutants: FAILED, $$unit not in the file list"; exit 1; }; \
  caught=""; \
  for run in $(METAL_MUTANT_RUNS); do \
    if ! $(call CLIP_MUTANT_SIM,$(1)/$$name/files.f) +test=$${run%%:*} +seed=$${run##*:} \
      > $(1)/$$name/$${run%%:*}.log 2>&1 || \
      ! grep -q '^BENCH PASS' $(1)/$$name/$${run%%:*}.log; then caught="$$caught test=$${run%%:*}"; fi; \
  done; \
  if [ -n "$$caught" ]; then echo "check-metal-mutants: $$name caught by$$caught"; \
  else echo "check-metal-mutants: $$name SURVIVED"; survivors=$$((survivors + 1)); fi; \
done < $(1)/list.txt; \
test $$(wc -l < $(1)/list.txt) -eq $(2) || \
  { echo "check-metal-mutants: FAILED, not $(2) mutants"; exit 1; }; \
if [ $$survivors -gt 0 ]; then echo "check-metal-mutants: FAILED, $$survivors of $(2) survived"; exit 1; fi; \
echo "check-metal-mutants: PASS, $(2) of $(2) mutants caught"
endef

# A mutant is caught by an exit code or a run without BENCH PASS. The unmutated RTL must pass every run first.
check-metal-mutants: metal-eco-src
	@mkdir -p $(METAL_MUTANT_DIR)
	$(call metal_mutant_files,$(METAL_MUTANT_DIR)/none,$(METAL_RTL_FILES))
	for run in $(METAL_MUTANT_RUNS); do \
	  $(call CLIP_MUTANT_SIM,$(METAL_MUTANT_DIR)/none/files.f) +test=$${run%%:*} +seed=$${run##*:} \
	    > $(METAL_MUTANT_DIR)/none/$${run%%:*}.log 2>&1 && grep -q '^BENCH PASS' $(METAL_MUTANT_DIR)/none/$${run%%:*}.log || \
	    { echo "check-metal-mutants: FAILED, the unmutated RTL fails test=$${run%%:*}"; exit 1; }; \
	done
	@echo "check-metal-mutants: the unmutated RTL passes $(METAL_MUTANT_RUNS)"
	python3 tests/cases/metal_mutants.py $(METAL_SRC)/rtl $(METAL_MUTANT_DIR) > $(METAL_MUTANT_DIR)/list.txt
	@$(call metal_mutant_check,$(METAL_MUTANT_DIR),$(METAL_MUTANTS))

# Plant one equivalent mutant alone, which the check must report as a survivor and fail on.
# The unmutated runs are skipped because the planted mutant computes the same flag as the unmutated RTL.
check-metal-mutants-fails: metal-eco-src
	$(call metal_mutant_files,$(METAL_PLANTED_DIR)/none,$(METAL_RTL_FILES))
	python3 tests/cases/metal_equivalent_mutant.py $(METAL_SRC)/rtl $(METAL_PLANTED_DIR) > $(METAL_PLANTED_DIR)/list.txt
	( $(call metal_mutant_check,$(METAL_PLANTED_DIR),1) ) 2>&1 | tee $(METAL_PLANTED_DIR)/check.log; \
	  test $${PIPESTATUS[0]} -ne 0
	grep -qx 'check-metal-mutants: flag_rewritten_equivalent SURVIVED' $(METAL_PLANTED_DIR)/check.log
	test "$$(tail -n 1 $(METAL_PLANTED_DIR)/check.log)" = 'check-metal-mutants: FAILED, 1 of 1 survived'
	@echo "check-metal-mutants-fails: the planted survivor was reported, as expected"
