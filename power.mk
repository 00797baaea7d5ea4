# Power by group from sign-off runs

POWER_RUNS ?= signoff-04=build/signoff/signoff-04 signoff-07=build/signoff/signoff-07 \
  bronzewing_eco-02=build/signoff/bronzewing_eco-02 bronzewing_compact-01=build/signoff/bronzewing_compact-01 \
  bronzewing_fast-02=build/signoff/bronzewing_fast-02
POWER_COMMITS ?= signoff-04=56f4304 signoff-07=7ca0d3f bronzewing_eco-02=7ca0d3f bronzewing_compact-01=1fb10cb bronzewing_fast-02=5e0567d
POWER_FAULT_RUN ?= $(lastword $(subst =, ,$(firstword $(POWER_RUNS))))
POWER_REPORT = python3 scripts/power_report.py --limits signoff/$(DESIGN).limits.toml

.PHONY: power-report power-report-fails power-report-clip-eco power-report-full

power-report:
	$(POWER_REPORT) $(addprefix --run ,$(POWER_RUNS)) $(addprefix --commit ,$(POWER_COMMITS)) --rst runs/power.rst

# The functional ECO beside the kit-update ECO, on a page of its own, since the run folders of the page above
# are not kept. The ECO's run is the power item of its sign-off on the DEF that bronzewing_eco-02 signed off.
POWER_CLIP_RUNS ?= eco-power-01=build/signoff/eco-power-01 bronzewing_clip_eco-03=build/signoff/bronzewing_clip_eco-03
POWER_CLIP_COMMITS ?= eco-power-01=7ca0d3f bronzewing_clip_eco-03=5a1807a

power-report-clip-eco:
	python3 scripts/power_report.py --limits signoff/$(DESIGN)_clip_eco.limits.toml $(addprefix --run ,$(POWER_CLIP_RUNS)) \
	  $(addprefix --commit ,$(POWER_CLIP_COMMITS)) --rst runs/power_clip_eco.rst \
	  --title "Functional ECO power breakdown" --target "make power-report-clip-eco" --runs-variable POWER_CLIP_RUNS \
	  --commits-variable POWER_CLIP_COMMITS

# The full-rate derivative beside the released metal-only ECO, both with release 1.5's function
POWER_FULL_RUNS ?= bronzewing_metal_eco-02=build/signoff/bronzewing_metal_eco-02 bronzewing_full-01=build/signoff/bronzewing_full-01
POWER_FULL_COMMITS ?= bronzewing_metal_eco-02=bf39c48 bronzewing_full-01=ad2f98c

power-report-full:
	python3 scripts/power_report.py --limits signoff/$(DESIGN)_full.limits.toml $(addprefix --run ,$(POWER_FULL_RUNS)) \
	  $(addprefix --commit ,$(POWER_FULL_COMMITS)) --rst runs/power_full.rst \
	  --title "Full-rate derivative power breakdown" --target "make power-report-full" --runs-variable POWER_FULL_RUNS \
	  --commits-variable POWER_FULL_COMMITS

# The eight-macro derivative beside the full-rate derivative, with the macro clock pins split between the line
# and grid macros
POWER_M8_RUNS ?= bronzewing_full-01=build/signoff/bronzewing_full-01 bronzewing_m8-02=build/signoff/bronzewing_m8-02
POWER_M8_COMMITS ?= bronzewing_full-01=ad2f98c bronzewing_m8-02=aeb4219
# Each run's fixed macro power comes from its own level's limits
POWER_M8_LIMITS := --run-limits bronzewing_full-01=signoff/$(DESIGN)_full.limits.toml
POWER_M8_SETS := --macro-set "line buffers=u_line_buffers*" --macro-set "grid=u_coef_engine*"
POWER_M8_REPORT = python3 scripts/power_report.py --limits signoff/$(DESIGN)_m8.limits.toml $(addprefix --run ,$(POWER_M8_RUNS)) \
  $(addprefix --commit ,$(POWER_M8_COMMITS)) $(POWER_M8_LIMITS)

.PHONY: power-report-m8 power-report-m8-fails

power-report-m8:
	$(POWER_M8_REPORT) $(POWER_M8_SETS) --rst runs/power_m8.rst --title "Eight-macro derivative power breakdown" \
	  --target "make power-report-m8" --runs-variable POWER_M8_RUNS --commits-variable POWER_M8_COMMITS

# The split with the grid macros in no set, which must fail on them
power-report-m8-fails:
	mkdir -p $(TEST_DIR)/power
	$(POWER_M8_REPORT) --macro-set "line buffers=u_line_buffers*" --rst $(TEST_DIR)/power/m8_no_grid.rst 2>&1 | \
	  tee $(TEST_DIR)/power/m8_no_grid.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "macro u_coef_engine/u_grid_green.u_ram is in 0 sets, one expected" $(TEST_DIR)/power/m8_no_grid.log && \
	  echo "power-report-m8-fails: failed on the grid macros in no set, as expected"

# Cells, wire and standard-cell power by unit, the full-rate derivative's record run beside the eight-macro
# derivative's: each run's power table, routed netlist, synthesized netlist and routed DEF
UNIT_SPLIT_FULL := bronzewing_full-01=build/signoff/bronzewing_full-01/power/instances.tsv,$\
  build/$(DESIGN)_full/layout/final.v,build/$(DESIGN)_full/synth/bronzewing.v,build/$(DESIGN)_full/layout/final.def
UNIT_SPLIT_M8_RUN := build/signoff/bronzewing_m8-02
UNIT_SPLIT_M8 := bronzewing_m8-02=$(UNIT_SPLIT_M8_RUN)/power/instances.tsv,$\
  build/$(DESIGN)_m8/layout/final.v,build/$(DESIGN)_m8/synth/bronzewing.v,build/$(DESIGN)_m8/layout/final.def
UNIT_SPLIT = python3 scripts/unit_split.py --title "Eight-macro derivative cells and power by unit" \
  --target "make unit-split-m8"

.PHONY: unit-split-m8 unit-split-m8-fails

unit-split-m8:
	$(UNIT_SPLIT) --run $(UNIT_SPLIT_FULL) --run $(UNIT_SPLIT_M8) --rst runs/units_m8.rst

# The eight-macro run with the full-rate derivative's routed netlist, and with one net of its DEF drawn 1 mm
# longer, must fail
unit-split-m8-fails:
	mkdir -p $(TEST_DIR)/units
	$(UNIT_SPLIT) --run $(UNIT_SPLIT_FULL) --run $(subst build/$(DESIGN)_m8/layout/final.v,build/$(DESIGN)_full/layout/final.v,$(UNIT_SPLIT_M8)) \
	  --rst $(TEST_DIR)/units/netlist.rst 2>&1 | tee $(TEST_DIR)/units/netlist.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^unit_split: FAIL run bronzewing_m8-02: the power table and the routed netlist differ" $(TEST_DIR)/units/netlist.log
	python3 tests/cases/def_net_stretched.py build/$(DESIGN)_m8/layout/final.def $(TEST_DIR)/units/stretched.def
	$(UNIT_SPLIT) --run $(UNIT_SPLIT_FULL) --run $(subst build/$(DESIGN)_m8/layout/final.def,$(TEST_DIR)/units/stretched.def,$(UNIT_SPLIT_M8)) \
	  --rst $(TEST_DIR)/units/stretched.rst 2>&1 | tee $(TEST_DIR)/units/stretched.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^unit_split: FAIL run bronzewing_m8-02: the nets add up to .* the sign-off's wire_length_um is" \
	  $(TEST_DIR)/units/stretched.log && echo "unit-split-m8-fails: failed on the other netlist and on the longer net, as expected"

# The report on a run without the clock tree's figure, and on a run whose groups miss its total by 1 mW
power-report-fails:
	python3 tests/cases/power_run_broken.py $(POWER_FAULT_RUN) $(TEST_DIR)/power/no_clock_figure --fault no-clock-figure
	$(POWER_REPORT) --run broken=$(TEST_DIR)/power/no_clock_figure --rst $(TEST_DIR)/power/no_clock_figure.rst 2>&1 | \
	  tee $(TEST_DIR)/power/no_clock_figure.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAILED, .*figures missing: clock_power_mw" $(TEST_DIR)/power/no_clock_figure.log
	python3 tests/cases/power_run_broken.py $(POWER_FAULT_RUN) $(TEST_DIR)/power/macro_total --fault macro-total
	$(POWER_REPORT) --run broken=$(TEST_DIR)/power/macro_total --rst $(TEST_DIR)/power/macro_total.rst 2>&1 | \
	  tee $(TEST_DIR)/power/macro_total.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAILED, run broken: the groups add up to .* but power_mw is" $(TEST_DIR)/power/macro_total.log && \
	  echo "power-report-fails: failed on the missing figure and on the total, as expected"
