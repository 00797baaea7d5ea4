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
