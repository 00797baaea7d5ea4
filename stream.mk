# Stream continuity testbench

# Each run is TEST:SEED. A run passes on exit code 0 with a BENCH PASS line and no BENCH FAIL or ERROR line.
STREAM_RUNS ?= reset_port:1 short_height:1 short_width:1 reset_port:2 short_height:2 short_width:2
STREAM_TIMEOUT ?= 300
STREAM_LEVELS := base clip-eco metal-eco full m8

# The copy that a layout level runs: the compact derivative and the speed grade take the base's RTL
STREAM_LEVEL := $(or $(filter full m8,$(LEVEL)),$(subst _,-,$(filter clip_eco metal_eco,$(LEVEL))),base)

# Level copies: the RTL list of the level's design file, and the level's own model and bench packages
stream_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

STREAM_RTL_base := $(call stream_rtl,design.json)
STREAM_PKG_base := model/bwx_model_pkg.sv tb/bwx_tb_pkg.sv
STREAM_DIR_base := build/$(DESIGN)/checks/stream

STREAM_RTL_clip-eco := $(call stream_rtl,designs/bronzewing_clip_eco.json)
STREAM_PKG_clip-eco := $(CLIP_SRC)/model/bwx_model_pkg.sv $(CLIP_SRC)/tb/bwx_tb_pkg.sv
STREAM_DIR_clip-eco := $(CLIP_BUILD)/checks/stream

STREAM_RTL_metal-eco := $(call stream_rtl,designs/bronzewing_metal_eco.json)
STREAM_PKG_metal-eco := $(METAL_SRC)/model/bwx_model_pkg.sv $(METAL_SRC)/tb/bwx_tb_pkg.sv
STREAM_DIR_metal-eco := $(METAL_BUILD)/checks/stream

STREAM_RTL_full := $(call stream_rtl,designs/bronzewing_full.json)
STREAM_PKG_full := $(FULL_SRC)/model/bwx_model_pkg.sv $(FULL_SRC)/tb/bwx_tb_pkg.sv
STREAM_DIR_full := $(FULL_BUILD)/checks/stream

STREAM_RTL_m8 := $(call stream_rtl,designs/bronzewing_m8.json)
STREAM_PKG_m8 := $(M8_SRC)/model/bwx_model_pkg.sv $(M8_SRC)/tb/bwx_tb_pkg.sv
STREAM_DIR_m8 := $(M8_BUILD)/checks/stream

# Planted faults, each putting one defect back into a copy of the base's RTL, with the line its test must print
STREAM_FAULT_DIR := build/$(DESIGN)/tests/stream
STREAM_FAULT_reset_port := ERROR reset_port: rx_ready is 1 at an rx_clk edge while isp_rst_n is low, beat taken and lost
STREAM_FAULT_short_height := ERROR short_height: watchdog: stream stopped after [0-9]* cycles of case height 2,
STREAM_FAULT_short_width := ERROR short_width: frame [0-9]* quad row 0 column [0-9]*: expected [0-9a-f]*, seen [0-9a-fxX]*

.PHONY: check-stream check-stream-fails $(addprefix check-stream-,$(STREAM_LEVELS))

# Write the file list: macro models, the RTL, the model and bench packages, then the bench
define stream_files
mkdir -p $(1)
printf '%s\n' $(MACRO_MODELS) $(2) $(3) tests/stream_tb.sv $(addprefix -v ,$(CELL_MODELS)) > $(1)/files.f
endef

# Run every test of STREAM_RUNS on one file list
define stream_runs
for run in $(STREAM_RUNS); do \
  test=$${run%%:*}; seed=$${run##*:}; log=$(2)/$$test.$$seed.log; \
  echo "$(1): test=$$test seed=$$seed"; \
  timeout $(STREAM_TIMEOUT) $(call STREAM_SIM,$(2)/files.f) +test=$$test +seed=$$seed > $$log 2>&1; \
  status=$$?; grep -v '^  ' $$log; \
  if [ $$status -ne 0 ]; then echo "$(1): FAILED, test=$$test seed=$$seed exited with $$status"; exit 1; fi; \
  if ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL\|^ERROR' $$log; then \
    echo "$(1): FAILED, test=$$test seed=$$seed has no clean BENCH PASS"; exit 1; fi; \
done; \
echo "$(1): PASS, $(STREAM_RUNS)"
endef

check-stream: $(addprefix check-stream-,$(STREAM_LEVELS))

check-stream-base:
	$(call stream_files,$(STREAM_DIR_base),$(STREAM_RTL_base),$(STREAM_PKG_base))
	@$(call stream_runs,$@,$(STREAM_DIR_base))

check-stream-clip-eco: clip-eco-src
	$(call stream_files,$(STREAM_DIR_clip-eco),$(STREAM_RTL_clip-eco),$(STREAM_PKG_clip-eco))
	@$(call stream_runs,$@,$(STREAM_DIR_clip-eco))

check-stream-metal-eco: metal-eco-src
	$(call stream_files,$(STREAM_DIR_metal-eco),$(STREAM_RTL_metal-eco),$(STREAM_PKG_metal-eco))
	@$(call stream_runs,$@,$(STREAM_DIR_metal-eco))

check-stream-full: full-src
	$(call stream_files,$(STREAM_DIR_full),$(STREAM_RTL_full),$(STREAM_PKG_full))
	@$(call stream_runs,$@,$(STREAM_DIR_full))

check-stream-m8: m8-src
	$(call stream_files,$(STREAM_DIR_m8),$(STREAM_RTL_m8),$(STREAM_PKG_m8))
	@$(call stream_runs,$@,$(STREAM_DIR_m8))

# Each fault must fail its own test with the expected line. The patches name rtl/, so -p1 applies them to the copy.
check-stream-fails:
	@for fault in reset_port short_height short_width; do \
	  dir=$(STREAM_FAULT_DIR)/$$fault; rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ || exit 1; \
	  echo "check-stream-fails: planting tests/faults/stream_$$fault.patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $$dir < tests/faults/stream_$$fault.patch || exit 1; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then echo "check-stream-fails: $$fault changed nothing"; exit 1; fi; \
	  printf '%s\n' $(MACRO_MODELS) $(patsubst rtl/%,$$dir/rtl/%,$(STREAM_RTL_base)) $(STREAM_PKG_base) \
	    tests/stream_tb.sv $(addprefix -v ,$(CELL_MODELS)) > $$dir/files.f; \
	  timeout $(STREAM_TIMEOUT) $(call STREAM_SIM,$$dir/files.f) +test=$$fault +seed=1 > $$dir/$$fault.log 2>&1; \
	  status=$$?; grep '^ERROR\|^BENCH' $$dir/$$fault.log | head -5; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "check-stream-fails: FAILED, test=$$fault exited with $$status on its fault"; exit 1; fi; \
	  case $$fault in \
	    reset_port) line='$(STREAM_FAULT_reset_port)';; \
	    short_height) line='$(STREAM_FAULT_short_height)';; \
	    short_width) line='$(STREAM_FAULT_short_width)';; \
	  esac; \
	  if ! grep -q "^$$line" $$dir/$$fault.log || ! grep -qx 'BENCH FAIL' $$dir/$$fault.log; then \
	    echo "check-stream-fails: FAILED, test=$$fault lacks the line: $$line"; exit 1; fi; \
	  echo "check-stream-fails: test=$$fault failed on its fault, as expected"; \
	done
