# Clipped-subpixel count of the patched output stage, driven past its saturation

CLIP_COUNT_RTL := $(CLIP_SRC)/rtl/bwx_clock_gate.sv $(CLIP_SRC)/rtl/bwx_out_stage.sv
CLIP_COUNT_DIR := $(CLIP_BUILD)/checks/clip_count
CLIP_COUNT_FAULT_DIR := $(CLIP_BUILD)/tests/clip_count_wraps

.PHONY: check-clip-count check-clip-count-fails

# The testbench, the stage and its clock gate, on the kit's cell models
define clip_count_files
mkdir -p $(1)
printf '%s\n' $(2) tests/clip_count_tb.sv $(addprefix -v ,$(CELL_MODELS)) > $(1)/files.f
endef

check-clip-count: clip-eco-src
	$(call clip_count_files,$(CLIP_COUNT_DIR),$(CLIP_COUNT_RTL))
	$(call CLIP_COUNT_SIM,$(CLIP_COUNT_DIR)/files.f) 2>&1 | tee $(CLIP_COUNT_DIR)/sim.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^clip_count_tb: PASS' $(CLIP_COUNT_DIR)/sim.log

# A counter that wraps instead of saturating must fail on the saturated beat
check-clip-count-fails: clip-eco-src
	mkdir -p $(CLIP_COUNT_FAULT_DIR)
	python3 tests/cases/clip_count_wraps.py $(CLIP_SRC)/rtl/bwx_out_stage.sv $(CLIP_COUNT_FAULT_DIR)/bwx_out_stage.sv
	$(call clip_count_files,$(CLIP_COUNT_FAULT_DIR),$(CLIP_SRC)/rtl/bwx_clock_gate.sv $(CLIP_COUNT_FAULT_DIR)/bwx_out_stage.sv)
	$(call CLIP_COUNT_SIM,$(CLIP_COUNT_FAULT_DIR)/files.f) 2>&1 | tee $(CLIP_COUNT_FAULT_DIR)/sim.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -Eq 'status beat 3 carries CLIPPED [0-9]+, expected 2097151' $(CLIP_COUNT_FAULT_DIR)/sim.log && \
	  echo "check-clip-count-fails: failed on the wrapped count, as expected"

# Mutants of the new logic, each of which the patched bench must catch in test=clipped or test=workload (an exit
# code or no BENCH PASS line); the unmutated RTL first, which must pass both
CLIP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bronzewing_clip_eco.json"))["files"]))')
CLIP_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bronzewing_clip_eco.json"))["bench"]["files"]))')
CLIP_MUTANT_DIR := $(CLIP_BUILD)/tests/clip_mutants
CLIP_MUTANT_RUNS ?= clipped:11 workload:0

.PHONY: check-clip-mutants

define clip_mutant_files
mkdir -p $(1)
printf '%s\n' $(MACRO_MODELS) $(2) $(CLIP_BENCH_FILES) $(addprefix -v ,$(CELL_MODELS)) > $(1)/files.f
endef

check-clip-mutants: clip-eco-src
	@mkdir -p $(CLIP_MUTANT_DIR)
	$(call clip_mutant_files,$(CLIP_MUTANT_DIR)/none,$(CLIP_RTL_FILES))
	for run in $(CLIP_MUTANT_RUNS); do \
	  $(call CLIP_MUTANT_SIM,$(CLIP_MUTANT_DIR)/none/files.f) +test=$${run%%:*} +seed=$${run##*:} \
	    > $(CLIP_MUTANT_DIR)/none/$${run%%:*}.log 2>&1 && grep -q '^BENCH PASS' $(CLIP_MUTANT_DIR)/none/$${run%%:*}.log || \
	    { echo "check-clip-mutants: FAILED, the unmutated RTL fails test=$${run%%:*}"; exit 1; }; \
	done
	@echo "check-clip-mutants: the unmutated RTL passes $(CLIP_MUTANT_RUNS)"
	python3 tests/cases/clip_mutants.py $(CLIP_SRC)/rtl $(CLIP_MUTANT_DIR) > $(CLIP_MUTANT_DIR)/list.txt
	@survivors=0; while read name unit mutant; do \
	  mkdir -p $(CLIP_MUTANT_DIR)/$$name; \
	  sed "s|^$(CLIP_SRC)/rtl/$$unit$$|$$mutant|" $(CLIP_MUTANT_DIR)/none/files.f > $(CLIP_MUTANT_DIR)/$$name/files.f; \
	  grep -qx "$$mutant" $(CLIP_MUTANT_DIR)/$$name/files.f || { echo "check-clip-mutants: FAILED, $$unit not in the file list"; exit 1; }; \
	  caught=""; \
	  for run in $(CLIP_MUTANT_RUNS); do \
	    if ! $(call CLIP_MUTANT_SIM,$(CLIP_MUTANT_DIR)/$$name/files.f) +test=$${run%%:*} +seed=$${run##*:} \
	      > $(CLIP_MUTANT_DIR)/$$name/$${run%%:*}.log 2>&1 || \
	      ! grep -q '^BENCH PASS' $(CLIP_MUTANT_DIR)/$$name/$${run%%:*}.log; then caught="$$caught test=$${run%%:*}"; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "check-clip-mutants: $$name caught by$$caught"; \
	  else echo "check-clip-mutants: $$name SURVIVED"; survivors=$$((survivors + 1)); fi; \
	done < $(CLIP_MUTANT_DIR)/list.txt; \
	test $$(wc -l < $(CLIP_MUTANT_DIR)/list.txt) -eq 12 || { echo "check-clip-mutants: FAILED, not 12 mutants"; exit 1; }; \
	if [ $$survivors -gt 0 ]; then echo "check-clip-mutants: FAILED, $$survivors of 12 survived"; exit 1; fi; \
	echo "check-clip-mutants: PASS, 12 of 12 mutants caught"
