# Kit update ECO on the routed base: banned cells replaced, timing repaired at the raised capacitance

ECO_DIR := $(BUILD)/eco
KIT_PLATFORM := $(KIT_DIR)/asap7
BANNED_CELLS := $(KIT_PLATFORM)/banned_cells.txt
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco

# Updated views for the GDS merge, technology first
ECO_LEFS := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(addprefix $(KIT_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x256.lef)
ECO_CELL_GDS := $(addprefix $(KIT_PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)

.PHONY: eco eco-report eco-report-fails check-banned check-banned-fails check-eco-frozen check-eco-frozen-fails \
  eco-all-banned eco-all-banned-fails signoff-eco

eco: $(ECO_DIR)/eco.gds $(ECO_DIR)/banned_views/banned_cells_SS.lib

$(STAMP_DIR)/eco.sha: $(LAYOUT_DIR)/final.odb $(KIT_DIR)/changes.txt FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/final.odb $(KIT_STAMP) flow/eco.tcl flow/eco_replace.tcl \
	  flow/eco_decompositions.tcl flow/config.mk flow/global_route.tcl flow/layout.sdc constraints/func.sdc tools/tools.mk,)

$(ECO_DIR)/eco.odb: $(STAMP_DIR)/eco.sha
	@mkdir -p $(ECO_DIR)
	PROJECT_DIR=$(CURDIR) KIT_DIR=$(KIT_PLATFORM) KIT_LAYER_RC=$(KIT_DIR)/layer_rc.tcl ECO_DIR=$(ECO_DIR) \
	  BASE_DB=$(LAYOUT_DIR)/final.odb INSTALLED_LIB_DIR=$(KIT_SOURCE)/lib/NLDM $(ECO_LAYOUT) 2>&1 | tee $(ECO_DIR)/eco.log

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco_log.csv: $(ECO_DIR)/eco.odb ;

# Merge the GDS as the stock flow's final stage does. The technology file names its LEFs relative to the
# DEF's folder, so it is written there. A warning stops the rule, because a LEF that is not found costs the
# GDS its vias with a warning only. The base's merge gives the first three warnings below too, and the
# keep-out's routing blockages (purpose BLK) have no GDS layer.
$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(abspath $(ECO_LEFS)) --reference-dir $(abspath $(ECO_DIR))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_DIR)/eco.def \
	  -rd in_files="$(ECO_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO_DIR)/eco_merged.gds -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/gds.log
	! grep -i "warning\|error" $(ECO_DIR)/gds.log | grep -v "DEF UNITS does not match\|Matches GDS_ALLOW_EMPTY\|purpose 'BLK'"
	mv $(ECO_DIR)/eco_merged.gds $@

# Views of the banned cells from the installed kit, by which the sign-off reads the base's synthesized netlist
$(ECO_DIR)/banned_views/banned_cells_SS.lib: scripts/banned_liberty.py $(KIT_DIR)/changes.txt
	python3 scripts/banned_liberty.py --installed $(KIT_SOURCE)/lib/NLDM --banned $(BANNED_CELLS) --out $(dir $@)

# Change report: every changed instance with its cause
ECO_REPORT = python3 scripts/eco_report.py --base $(LAYOUT_DIR)/final.def --log $(ECO_DIR)/eco_log.csv

# The summary names the recorded run and the last commit that changed the layout's inputs, which are the
# files in the project that the stamps of the base, the kit update and the ECO hash. HEAD is not taken, so
# that committing the summary leaves the line as it was. Set ECO_RUN here to the new name when a new ECO
# run is recorded.
ECO_RUN ?= eco-06
ECO_INPUTS := rtl design.json constraints tools/synth.tcl tools/tools.mk $(FLOORPLAN_FILES) flow/scan_stitch.tcl \
  flow/repair.tcl flow/clock_tree.tcl flow/post_cts.tcl flow/scan_reorder.tcl scripts/kit_update.py flow/eco.tcl \
  flow/eco_replace.tcl flow/eco_decompositions.tcl
ECO_COMMIT = $(shell git log -1 --format=%H -- $(ECO_INPUTS) | cut -c1-7)

eco-report: $(ECO_DIR)/eco.def $(LAYOUT_DIR)/final.def
	$(ECO_REPORT) --eco $(ECO_DIR)/eco.def --csv runs/eco_changes.csv --rst runs/eco.rst --timing $(ECO_DIR)/eco.log \
	  --run "$(ECO_RUN)" --commit "$(ECO_COMMIT)"

# The report on an ECO DEF with one unchanged cell moved, which must fail on that cell
eco-report-fails: $(ECO_DIR)/eco.def $(LAYOUT_DIR)/final.def
	python3 tests/cases/eco_uncaused_move.py $(ECO_DIR)/eco.def $(TEST_DIR)/eco_uncaused_move.def
	$(ECO_REPORT) --eco $(TEST_DIR)/eco_uncaused_move.def --csv $(TEST_DIR)/eco_changes.csv --rst $(TEST_DIR)/eco.rst \
	  2>&1 | tee $(TEST_DIR)/eco_report.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAILED, 1 changed instances have no recorded cause" $(TEST_DIR)/eco_report.log && \
	  echo "eco-report-fails: failed on the moved cell, as expected"

# No banned instance in the ECO, or in the final layout of the derivative, the speed grade, the full-rate or the
# eight-macro derivative
BANNED_DEF ?= $(if $(filter compact fast full m8,$(LEVEL)),$(LAYOUT_DIR)/final.def,$(ECO_DIR)/eco.def)

check-banned: $(BANNED_DEF)
	python3 scripts/check_banned.py $< --banned $(BANNED_CELLS)

check-banned-fails: $(BANNED_DEF)
	python3 tests/cases/eco_banned_instance.py $< $(TEST_DIR)/eco_banned_instance.def $(BANNED_CELLS)
	python3 scripts/check_banned.py $(TEST_DIR)/eco_banned_instance.def --banned $(BANNED_CELLS) \
	  2>&1 | tee $(TEST_DIR)/check_banned.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAILED, 1 banned instances" $(TEST_DIR)/check_banned.log && \
	  echo "check-banned-fails: failed on the banned instance, as expected"

# Power grid, macros, pins and outline of the ECO against the base
check-eco-frozen: $(ECO_DIR)/eco.def $(LAYOUT_DIR)/final.def
	python3 scripts/check_eco_frozen.py --base $(LAYOUT_DIR)/final.def --eco $(ECO_DIR)/eco.def

check-eco-frozen-fails: $(ECO_DIR)/eco.def $(LAYOUT_DIR)/final.def
	python3 tests/cases/eco_moved_strap.py $(ECO_DIR)/eco.def $(TEST_DIR)/eco_moved_strap.def
	python3 scripts/check_eco_frozen.py --base $(LAYOUT_DIR)/final.def --eco $(TEST_DIR)/eco_moved_strap.def \
	  2>&1 | tee $(TEST_DIR)/check_eco_frozen.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAILED, power grid VDD: 1 missing, 1 new" $(TEST_DIR)/check_eco_frozen.log && \
	  echo "check-eco-frozen-fails: failed on the moved strap, as expected"

# One cell of every banned family planted in a copy of the base, replaced and legalized there. The copy is
# not routed. The planted cells take their inputs from nets around the cell that they stand on and drive
# new nets of their own, so the copy's logic is unchanged.
ALL_BANNED_DIR := $(TEST_DIR)/all_banned
ECO_REPLACE_ENV = PROJECT_DIR=$(CURDIR) KIT_DIR=$(KIT_PLATFORM) INSTALLED_LIB_DIR=$(KIT_SOURCE)/lib/NLDM
CHECK_REPLACEMENT = python3 scripts/check_eco_replacement.py --planted $(ALL_BANNED_DIR)/planted.tsv \
  --log $(ALL_BANNED_DIR)/eco_log.csv --installed $(KIT_SOURCE)/lib/NLDM --banned $(BANNED_CELLS)

$(ALL_BANNED_DIR)/planted.def: tests/cases/eco_all_banned.py $(LAYOUT_DIR)/final.def $(KIT_DIR)/changes.txt
	python3 tests/cases/eco_all_banned.py --base $(LAYOUT_DIR)/final.def --banned $(BANNED_CELLS) \
	  --installed $(KIT_SOURCE)/lib/NLDM --def $@ --list $(ALL_BANNED_DIR)/planted.tsv

$(ALL_BANNED_DIR)/replaced.def: $(ALL_BANNED_DIR)/planted.def flow/eco_replace_only.tcl flow/eco_replace.tcl \
  flow/eco_decompositions.tcl
	$(ECO_REPLACE_ENV) ECO_DIR=$(ALL_BANNED_DIR) LAYOUT_DEF=$< $(ECO_REPLACE) 2>&1 | tee $(ALL_BANNED_DIR)/replace.log

eco-all-banned: $(ALL_BANNED_DIR)/replaced.def
	python3 scripts/check_banned.py $< --banned $(BANNED_CELLS)
	$(CHECK_REPLACEMENT) --def $<

# A decomposition that fails the proof must stop the replacement, and a wrong gate in the replaced copy
# must fail the check
eco-all-banned-fails: $(ALL_BANNED_DIR)/replaced.def
	python3 tests/cases/eco_wrong_decomposition.py flow/eco_decompositions.tcl $(ALL_BANNED_DIR)/wrong/decompositions.tcl
	$(ECO_REPLACE_ENV) ECO_DIR=$(ALL_BANNED_DIR)/wrong ECO_DECOMPOSITIONS=$(abspath $(ALL_BANNED_DIR)/wrong/decompositions.tcl) \
	  LAYOUT_DEF=$(ALL_BANNED_DIR)/planted.def $(ECO_REPLACE) 2>&1 | tee $(ALL_BANNED_DIR)/wrong/replace.log; \
	  test $${PIPESTATUS[0]} -ne 0
	grep -q "ECO: the decomposition of A2O1A1I.* fails the proof" $(ALL_BANNED_DIR)/wrong/replace.log && \
	  echo "eco-all-banned-fails: the replacement stopped on the wrong decomposition, as expected"
	python3 tests/cases/eco_wrong_replacement.py $< $(ALL_BANNED_DIR)/wrong/replaced.def
	$(CHECK_REPLACEMENT) --def $(ALL_BANNED_DIR)/wrong/replaced.def 2>&1 | tee $(ALL_BANNED_DIR)/wrong/check.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q "FAILED, 1 planted cells" $(ALL_BANNED_DIR)/wrong/check.log && \
	  echo "eco-all-banned-fails: the check failed on the wrong gate, as expected"

# Whole ECO sign-off, then the project's own checks of the ECO
signoff-eco:
	$(MAKE) eco
	$(MAKE) handoff-eco
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF_OUT) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  $(if $(SIGNOFF_RECORD),--record)
	$(MAKE) check-banned
	$(MAKE) eco-all-banned
	$(MAKE) check-eco-frozen
	$(MAKE) eco-report
	$(MAKE) check-slvt SLVT_DESIGN=$(ECO_DIR)/eco.v
	$(MAKE) check-scan SCAN_NETLIST=$(ECO_DIR)/eco.v
	$(MAKE) check-clock-gating CLOCK_GATING_NETLIST=$(ECO_DIR)/eco.v CHECK_DIR=$(ECO_DIR)/checks
	$(MAKE) check-views-eco
	$(MAKE) sram-gates SRAM_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics SRAM_LAYOUT_DB=$(ECO_DIR)/eco.odb \
	  SRAM_PLATFORM_DIR=$(KIT_PLATFORM) SRAM_REPORT_DIR=$(ECO_DIR)
