# Half-word line testbench

# Each run is TEST:SEED. A run passes on exit code 0 with a BENCH PASS line and no BENCH FAIL or ERROR line.
HALF_WORD_RUNS ?= widths:1 abort:1
HALF_WORD_TIMEOUT ?= 600
HALF_WORD_FAULT := tests/faults/m8_missing_flush.patch

HALF_WORD_M8_DIR := $(M8_BUILD)/checks/half_word
HALF_WORD_FULL_DIR := $(FULL_BUILD)/checks/half_word
HALF_WORD_FAULT_DIR := $(M8_BUILD)/tests/half_word_flush

HALF_WORD_M8_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bronzewing_m8.json"))["files"]))')
HALF_WORD_FULL_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bronzewing_full.json"))["files"]))')

.PHONY: check-half-word check-half-word-full check-half-word-fails

# Write the file list: macro models, the RTL, the level's own model and bench packages, then the bench
define half_word_files
mkdir -p $(1)
printf '%s\n' $(MACRO_MODELS) $(3) $(2)/model/bwx_model_pkg.sv $(2)/tb/bwx_tb_pkg.sv tests/half_word_tb.sv \
  $(addprefix -v ,$(CELL_MODELS)) > $(1)/files.f
endef

# Run every test of HALF_WORD_RUNS on one file list
define half_word_runs
for run in $(HALF_WORD_RUNS); do \
  test=$${run%%:*}; seed=$${run##*:}; log=$(2)/$$test.log; \
  echo "$(1): test=$$test seed=$$seed"; \
  timeout $(HALF_WORD_TIMEOUT) $(call HALF_WORD_SIM,$(2)/files.f) +test=$$test +seed=$$seed 2>&1 | tee $$log; \
  status=$${PIPESTATUS[0]}; \
  if [ $$status -ne 0 ]; then echo "$(1): FAILED, test=$$test exited with $$status"; exit 1; fi; \
  if ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL\|^ERROR' $$log; then \
    echo "$(1): FAILED, test=$$test has no clean BENCH PASS"; exit 1; fi; \
done; \
echo "$(1): PASS, $(HALF_WORD_RUNS)"
endef

check-half-word: m8-src
	$(call half_word_files,$(HALF_WORD_M8_DIR),$(M8_SRC),$(HALF_WORD_M8_RTL))
	@$(call half_word_runs,check-half-word,$(HALF_WORD_M8_DIR))

check-half-word-full: full-src
	$(call half_word_files,$(HALF_WORD_FULL_DIR),$(FULL_SRC),$(HALF_WORD_FULL_RTL))
	@$(call half_word_runs,check-half-word-full,$(HALF_WORD_FULL_DIR))

# Drop the half-word write at the end of a line, in a copy of the level's RTL. Both 72-pixel frames must break at
# quad column 31, the first quad that reads the lost group: the first from a macro never written, the second
# from the 4,096-pixel line before it. The patch names the level's own paths, so -p4 leaves rtl/ under the copy.
check-half-word-fails: m8-src
	rm -rf $(HALF_WORD_FAULT_DIR) && mkdir -p $(HALF_WORD_FAULT_DIR)
	cp -r $(M8_SRC)/rtl $(HALF_WORD_FAULT_DIR)/
	patch -p4 -s --no-backup-if-mismatch -d $(HALF_WORD_FAULT_DIR) < $(HALF_WORD_FAULT)
	! cmp -s $(M8_SRC)/rtl/bwx_line_buffers.sv $(HALF_WORD_FAULT_DIR)/rtl/bwx_line_buffers.sv
	$(call half_word_files,$(HALF_WORD_FAULT_DIR),$(M8_SRC),$(subst $(M8_SRC)/rtl/,$(HALF_WORD_FAULT_DIR)/rtl/,$(HALF_WORD_M8_RTL)))
	grep -qx '$(HALF_WORD_FAULT_DIR)/rtl/bwx_line_buffers.sv' $(HALF_WORD_FAULT_DIR)/files.f
	timeout $(HALF_WORD_TIMEOUT) $(call HALF_WORD_SIM,$(HALF_WORD_FAULT_DIR)/files.f) +test=widths +seed=1 2>&1 | \
	  tee $(HALF_WORD_FAULT_DIR)/widths.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^ERROR widths: frame 0 quad row 0 column 31: expected [0-9a-f]*, seen ' $(HALF_WORD_FAULT_DIR)/widths.log && \
	  grep -q '^ERROR widths: frame 5 quad row 0 column 31: expected [0-9a-f]*, seen [0-9a-f]*$$' \
	  $(HALF_WORD_FAULT_DIR)/widths.log && \
	  echo "check-half-word-fails: failed on the missing flush, as expected"
