# Planted survivor of the clip mutant check

CLIP_PLANTED_DIR := $(CLIP_BUILD)/tests/clip_mutants_planted

.PHONY: check-clip-mutants-fails

# Mutant loop of check-clip-mutants
define clip_mutant_check
survivors=0; while read name unit mutant; do \
  mkdir -p $(1)/$$name; \
  sed "s|^$(CLIP_SRC)/rtl/$$unit$$|$$mutant|" $(1)/none/files.f > $(1)/$$name/files.f; \
  grep -qx "$$mutant" $(1)/$$name/files.f || { echo "check-clip-mutants: FAILED, $$unit not in the file list"; exit 1; }; \
  caught=""; \
  for run in $(CLIP_MUTANT_RUNS); do \
    if ! $(call CLIP_MUTANT_SIM,$(1)/$$name/files.f) +test=$${run%%:*} +seed=$${run##*:} \
      > $(1)/$$name/$${run%%:*}.log 2>&1 || \
      ! grep -q '^BENCH PASS' $(1)/$$name/$${run%%:*}.log; then caught="$$caught test=$${run%%:*}"; fi; \
  done; \
  if [ -n "$$caught" ]; then echo "check-clip-mutants: $$name caught by$$caught"; \
  else echo "check-clip-mutants: $$name SURVIVED"; survivors=$$((survivors + 1)); fi; \
done < $(1)/list.txt; \
test $$(wc -l < $(1)/list.txt) -eq $(2) || { echo "check-clip-mutants: FAILED, not $(2) mutants"; exit 1; }; \
if [ $$survivors -gt 0 ]; then echo "check-clip-mutants: FAILED, $$survivors of $(2) survived"; exit 1; fi; \
echo "check-clip-mutants: PASS, $(2) of $(2) mutants caught"
endef

# Plant one equivalent mutant alone, which the check must report as a survivor and fail on.
# The unmutated runs are skipped because the planted flag is the same function as the original.
check-clip-mutants-fails: clip-eco-src
	@mkdir -p $(CLIP_PLANTED_DIR)

# Compare the loop with the released one
# The copy must stay equal to the loop of check-clip-mutants, which clip_eco_tests.mk keeps as released. The
# step fails when the two differ.
	sed -n '/^\t@survivors=0;/,/PASS, 12 of 12 mutants caught"$$/{s/^\t@\{0,1\}//;s/$$(CLIP_MUTANT_DIR)/$$(1)/g;s/\b12\b/$$(2)/g;p}' \
	  clip_eco_tests.mk > $(CLIP_PLANTED_DIR)/released_loop.txt
	sed -n '/^define clip_mutant_check$$/,/^endef$$/p' clip_mutants_fails.mk | sed '1d;$$d' > $(CLIP_PLANTED_DIR)/copied_loop.txt
	diff $(CLIP_PLANTED_DIR)/released_loop.txt $(CLIP_PLANTED_DIR)/copied_loop.txt || \
	  { echo "check-clip-mutants-fails: FAILED, the loop differs from check-clip-mutants"; exit 1; }
	@echo "check-clip-mutants-fails: the loop matches check-clip-mutants"

# Run the planted mutant
	$(call clip_mutant_files,$(CLIP_PLANTED_DIR)/none,$(CLIP_RTL_FILES))
	python3 tests/cases/clip_equivalent_mutant.py $(CLIP_SRC)/rtl $(CLIP_PLANTED_DIR) > $(CLIP_PLANTED_DIR)/list.txt
	( $(call clip_mutant_check,$(CLIP_PLANTED_DIR),1) ) 2>&1 | tee $(CLIP_PLANTED_DIR)/check.log; \
	  test $${PIPESTATUS[0]} -ne 0
	grep -qx 'check-clip-mutants: flag_rewritten_equivalent SURVIVED' $(CLIP_PLANTED_DIR)/check.log
	test "$$(tail -n 1 $(CLIP_PLANTED_DIR)/check.log)" = 'check-clip-mutants: FAILED, 1 of 1 survived'
	@echo "check-clip-mutants-fails: the planted survivor was reported, as expected"
