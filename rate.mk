# rx_ready duty and frame times at two lanes and at four

RATE_LEVELS := metal_eco full
RATE_LOG = build/$(DESIGN)_$(1)/checks/rate/workload.log
RATE_TEST_DIR := build/$(DESIGN)_metal_eco/tests/rate

.PHONY: rate-figures rate-figures-fails rate-workload

# Run the workload at each level in turn, then write the record
rate-figures:
	$(MAKE) --no-print-directory metal-eco-src
	$(MAKE) --no-print-directory full-src
	for level in $(RATE_LEVELS); do \
	  echo "rate-figures: workload at $$level"; \
	  $(MAKE) --no-print-directory LEVEL=$$level LATENCY_THREADS=4 rate-workload || exit 1; \
	done
	python3 scripts/rate_table.py $(foreach level,$(RATE_LEVELS),--log $(level)=$(call RATE_LOG,$(level))) --out runs/rate.rst

# Run the workload at this level with the rate probe bound into the testbench
rate-workload:
	mkdir -p $(CHECK_DIR)/rate
	printf '%s\n' $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) tests/rate_probe.sv $(addprefix -v ,$(CELL_MODELS)) \
	  > $(CHECK_DIR)/rate/files.f
	$(call LATENCY_SIM,$(CHECK_DIR)/rate/files.f) +test=workload +seed=1 2>&1 | tee $(CHECK_DIR)/rate/workload.log

# Table from a two-lane log without its rate: lines, which must fail
rate-figures-fails:
	rm -rf $(RATE_TEST_DIR) && mkdir -p $(RATE_TEST_DIR)
	python3 tests/cases/rate_lines_removed.py $(call RATE_LOG,metal_eco) $(RATE_TEST_DIR)/no_rate_lines.log
	python3 scripts/rate_table.py --log metal_eco=$(RATE_TEST_DIR)/no_rate_lines.log --log full=$(call RATE_LOG,full) \
	  --out $(RATE_TEST_DIR)/rate.rst 2>&1 | tee $(RATE_TEST_DIR)/rate_table.log; test $${PIPESTATUS[0]} -eq 1
	test ! -e $(RATE_TEST_DIR)/rate.rst
	grep -q "rate_table: FAIL $(RATE_TEST_DIR)/no_rate_lines.log has no rate: line" $(RATE_TEST_DIR)/rate_table.log && \
	  echo "rate-figures-fails: failed on the log without rate: lines, as expected"
