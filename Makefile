# Bronzewing build

SHELL := bash
.SHELLFLAGS := -o pipefail -c

DESIGN := bronzewing

# Sign-off level: the base of release 1.1, the compact derivative on the updated kit, its faster speed grade, the
# functional and metal-only ECOs, the full-rate derivative or the eight-macro derivative
LEVEL ?= base
# Kit update, shared by the ECO and the derivative
KIT_DIR := build/kit
KIT_STAMP := build/$(DESIGN)/stamps/kit.sha

ifeq ($(LEVEL),compact)
LEVEL_NAME := $(DESIGN)_compact
FLOW_CONFIG := flow/compact_repair.mk
LEVEL_CONFIG := flow/config.mk flow/compact.mk flow/compact_repair.mk
LEVEL_PLACE := tools/repair_price.tcl
PLATFORM_PATH := $(KIT_DIR)/asap7
LEVEL_KIT := $(KIT_DIR)/changes.txt
# Layout and views use SLVT beside RVT and LVT; synthesis maps RVT and LVT as the base does
LAYOUT_VT := RVT LVT SLVT
UTIL_BAND ?= 64.5 65.5
else ifeq ($(LEVEL),fast)
LEVEL_NAME := $(DESIGN)_fast
FLOW_CONFIG := flow/fast.mk
LEVEL_CONFIG := flow/config.mk flow/compact.mk flow/fast.mk
PLATFORM_PATH := $(KIT_DIR)/asap7
LEVEL_KIT := $(KIT_DIR)/changes.txt
DESIGN_JSON := designs/$(LEVEL_NAME).json
LEVEL_FLOORPLAN := flow/floorplan_fast.tcl
LEVEL_CTS := flow/post_cts_fast.tcl
LEVEL_GRT := flow/vt_recovery.tcl
VT ?= RVT LVT SLVT
# Utilization is only reported: faster cells and repair raise it above the compact derivative's
UTIL_BAND ?=
else ifeq ($(LEVEL),clip_eco)
# Functional ECO on the kit-update ECO's database: the patched RTL is synthesized as the base is, on the
# installed kit with the base's settings, from the copy that clip_eco.mk patches
LEVEL_NAME := $(DESIGN)_clip_eco
FLOW_CONFIG := flow/config.mk
LEVEL_CONFIG := flow/config.mk
PLATFORM_PATH := $(FLOW_HOME)/platforms/asap7
DESIGN_JSON := designs/$(LEVEL_NAME).json
LEVEL_SRC := build/$(LEVEL_NAME)/src/patched.sha
LEVEL_SYNTH_REFERENCE := build/$(LEVEL_NAME)/synth_reference/choices.txt
else ifeq ($(LEVEL),metal_eco)
# Metal-only ECO on the functional ECO's database: the doubly patched RTL, synthesized as the functional
# ECO's is, from the copy that metal_eco.mk patches
LEVEL_NAME := $(DESIGN)_metal_eco
FLOW_CONFIG := flow/config.mk
LEVEL_CONFIG := flow/config.mk
PLATFORM_PATH := $(FLOW_HOME)/platforms/asap7
DESIGN_JSON := designs/$(LEVEL_NAME).json
LEVEL_SRC := build/$(LEVEL_NAME)/src/patched.sha
LEVEL_SYNTH_REFERENCE := build/$(DESIGN)_clip_eco/synth_reference/choices.txt
else ifeq ($(LEVEL),full)
# Full-rate derivative, release 1.6: four lanes with release 1.5's function, from the copy that full.mk patches,
# synthesized and laid out afresh on the updated kit in the base's outline, pins and supply straps
LEVEL_NAME := $(DESIGN)_full
FLOW_CONFIG := flow/full.mk
LEVEL_CONFIG := flow/config.mk flow/full.mk
PLATFORM_PATH := $(KIT_DIR)/asap7
LEVEL_KIT := $(KIT_DIR)/changes.txt
DESIGN_JSON := designs/$(LEVEL_NAME).json
LEVEL_SRC := build/$(LEVEL_NAME)/src/patched.sha
LEVEL_FLOORPLAN := flow/floorplan_full.tcl
LEVEL_PLACE := flow/full_global_place.tcl flow/full_spares.tcl
LEVEL_CTS := flow/post_cts_fast.tcl
LEVEL_GRT := flow/vt_recovery.tcl
LANES := 4
# Layout and views use SLVT beside RVT and LVT; synthesis maps RVT and LVT as the base does
LAYOUT_VT := RVT LVT SLVT
# The spare flops stand apart in the clock gating figure and in the clock figures, as at the functional ECO
CLOCK_GATING_APART := spare_*
CLOCK_APART := spare_*
# The latency check also leaves out the quads that a stall's backlog holds back, which at four lanes lasts to
# the end of the row (tests/latency_probe.sv)
LATENCY_PLUSARGS := +latency_backlog
# Utilization band of the level's own floorplan, around the 55.94% of its first floorplan (full-final-01)
UTIL_BAND ?= 55.5 56.5
else ifeq ($(LEVEL),m8)
# Eight-macro derivative, release 1.7: the full-rate derivative with each line buffer in one 256x256 macro, from
# the copy that m8.mk patches
LEVEL_NAME := $(DESIGN)_m8
FLOW_CONFIG := flow/m8.mk
LEVEL_CONFIG := flow/config.mk flow/full.mk flow/m8.mk
PLATFORM_PATH := $(KIT_DIR)/asap7
LEVEL_KIT := $(KIT_DIR)/changes.txt
DESIGN_JSON := designs/$(LEVEL_NAME).json
LEVEL_SRC := build/$(LEVEL_NAME)/src/patched.sha
LEVEL_FLOORPLAN := flow/floorplan_full.tcl flow/macros_m8.tcl
LEVEL_PLACE := flow/full_global_place.tcl flow/full_spares.tcl
LEVEL_CTS := flow/post_cts_fast.tcl
LEVEL_GRT := flow/vt_recovery.tcl
LANES := 4
LAYOUT_VT := RVT LVT SLVT
CLOCK_GATING_APART := spare_*
CLOCK_APART := spare_*
LATENCY_PLUSARGS := +latency_backlog
SRAM_COUNT := 8
# Utilization band of the level's own floorplan, around the 55.82% of its first floorplan (m8-place-01)
UTIL_BAND ?= 55.3 56.3
else ifeq ($(LEVEL),base)
LEVEL_NAME := $(DESIGN)
FLOW_CONFIG := flow/config.mk
LEVEL_CONFIG := flow/config.mk
PLATFORM_PATH := $(FLOW_HOME)/platforms/asap7
else
$(error LEVEL must be base, compact, fast, clip_eco, metal_eco, full or m8, not $(LEVEL))
endif
# ISP and receiver clock periods in ps, which the functional constraints read in synthesis, layout and every report, and the
# registers that synthesis leaves without a clock gate: the faster speed grade's (flow/fast.mk), and at the
# other levels none, so that they read the constraints' own 909 ps and gate every enable as before
ifeq ($(LEVEL),fast)
export ISP_PERIOD := $(shell sed -n 's/^export ISP_PERIOD *= *//p' flow/fast.mk)
export RX_PERIOD := $(shell sed -n 's/^export RX_PERIOD *= *//p' flow/fast.mk)
export SYNTH_UNGATED := $(shell sed -n 's/^export SYNTH_UNGATED *= *//p' flow/fast.mk)
else
unexport ISP_PERIOD RX_PERIOD SYNTH_UNGATED
endif
DESIGN_JSON ?= design.json
BUILD := build/$(LEVEL_NAME)
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
LAYOUT_DIR := $(BUILD)/layout
STAMP_DIR := $(BUILD)/stamps
RESULTS := $(PNR_DIR)/results/asap7/$(DESIGN)/base

LANES ?= 2
VT ?= RVT LVT
# Threshold voltages of the layout, which the views and checks of a layout read
LAYOUT_VT ?= $(VT)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Utilization band of the floorplan check in percent, empty to report only
UTIL_BAND ?= 53.5 54.5
SRAM_COUNT ?= 14

include tools/tools.mk
include tools/reports.mk

.PHONY: all synth floorplan place cts grt route final timing path-groups clocks picture picture-routed congestion-map \
  clock-figures sram-gates sram-gates-fails check-floorplan check-floorplan-fails early kit-eco kit-eco-fails FORCE
all: final

# Rewrite a stage's stamp only when the hash of its inputs and settings changes
update_stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
synth: $(SYNTH_DIR)/bronzewing.v

$(STAMP_DIR)/synth.sha: $(LEVEL_KIT) $(LEVEL_SRC) $(LEVEL_SYNTH_REFERENCE) FORCE
	@$(call update_stamp,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk constraints/func.sdc $(if $(LEVEL_KIT),$(KIT_STAMP)) \
	  $(LEVEL_SYNTH_REFERENCE),$(LANES) $(VT)$(if $(filter fast,$(LEVEL)), $(ISP_PERIOD) $(RX_PERIOD) $(SYNTH_UNGATED)))

$(SYNTH_DIR)/bronzewing.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(if $(LEVEL_SYNTH_REFERENCE),$(SYNTHESIZE_LIKE),$(SYNTHESIZE)) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan: outline, pins, keep-out, macros, scan flops, taps and power grid
FLOORPLAN_FILES := constraints/func.sdc flow/layout.sdc $(LEVEL_CONFIG) flow/floorplan.tcl $(LEVEL_FLOORPLAN) flow/macros.tcl flow/scan_swap.tcl \
  flow/taps.tcl flow/pdn.tcl flow/layer_rc.tcl flow/global_route.tcl tools/tools.mk

floorplan: $(LAYOUT_DIR)/floorplan.def

$(STAMP_DIR)/floorplan.sha: $(SYNTH_DIR)/bronzewing.v FORCE
	@$(call update_stamp,$(SYNTH_DIR)/bronzewing.v $(FLOORPLAN_FILES),)

$(LAYOUT_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(LAYOUT_DIR)
	$(ORFS) do-yosys do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# Placement: global placement, scan stitching, repair and detailed placement
place: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def

$(STAMP_DIR)/place.sha: $(LAYOUT_DIR)/floorplan.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/floorplan.odb $(LEVEL_CONFIG) flow/scan_stitch.tcl flow/repair.tcl $(LEVEL_PLACE) tools/tools.mk,)

$(LAYOUT_DIR)/placed.odb: $(STAMP_DIR)/place.sha
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@

# Scan chain order for the shift simulation, written by the stitch step
export SCAN_CHAINS := $(abspath $(LAYOUT_DIR)/scan_chains.tsv)

# Clock tree, then timing repair against the propagated clocks
cts: $(LAYOUT_DIR)/cts.odb

$(STAMP_DIR)/cts.sha: $(LAYOUT_DIR)/placed.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/placed.odb $(LEVEL_CONFIG) flow/clock_tree.tcl flow/post_cts.tcl $(LEVEL_CTS) flow/scan_reorder.tcl \
	  constraints/func.sdc flow/layout.sdc tools/tools.mk,)

$(LAYOUT_DIR)/cts.odb: $(STAMP_DIR)/cts.sha
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@

# Global route with repair on its parasitics
grt: $(LAYOUT_DIR)/grt.odb

$(STAMP_DIR)/grt.sha: $(LAYOUT_DIR)/cts.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/cts.odb $(LEVEL_CONFIG) $(LEVEL_GRT) tools/tools.mk,)

$(LAYOUT_DIR)/grt.odb: $(STAMP_DIR)/grt.sha
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

# Detailed route and filler cells
route: $(LAYOUT_DIR)/routed.odb

$(STAMP_DIR)/route.sha: $(LAYOUT_DIR)/grt.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/grt.odb $(LEVEL_CONFIG) tools/tools.mk,)

$(LAYOUT_DIR)/routed.odb: $(STAMP_DIR)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# Final database, DEF, netlist and GDS
final: $(LAYOUT_DIR)/final.gds

$(STAMP_DIR)/final.sha: $(LAYOUT_DIR)/routed.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/routed.odb $(LEVEL_CONFIG) tools/tools.mk,)

$(LAYOUT_DIR)/final.odb: $(STAMP_DIR)/final.sha
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.odb $@
	cp $(RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb ;

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYOUT_TO_DEF)

# Setup timing of the placed layout at the slow corner
timing: $(LAYOUT_DIR)/placed.odb
	LAYOUT_DB=$< PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(abspath $(PLATFORM_PATH)) $(REPORT_TIMING) | tee $(LAYOUT_DIR)/placed_timing.txt

# Worst setup slack by path group at the slow corner, on the last stage saved, or on PATH_GROUP_DB with the
# parasitics of PATH_GROUP_SPEF
PATH_GROUP_DB ?= $(lastword $(wildcard $(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/grt.odb))
PATH_GROUP_SPEF ?=

path-groups:
	LAYOUT_DB=$(PATH_GROUP_DB) LAYOUT_SPEF=$(PATH_GROUP_SPEF) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(abspath $(PLATFORM_PATH)) \
	  $(PATH_GROUP_REPORT) > $(basename $(PATH_GROUP_DB))_path_groups.txt 2>&1 || { tail -20 $(basename $(PATH_GROUP_DB))_path_groups.txt; exit 1; }
	sed -n '/^path_groups: .*SS/,/^$$/p' $(basename $(PATH_GROUP_DB))_path_groups.txt

# Skew and insertion delay of each clock at its registers and macros, on the last stage saved: the final
# layout with its extracted parasitics, or the clock tree with placement estimates
CLOCK_DB ?= $(lastword $(wildcard $(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/final.odb))
CLOCK_SPEF ?= $(if $(findstring final,$(CLOCK_DB)),$(RESULTS)/6_final.spef)
# Registers listed on a row of their own in the clock figures (a pattern on the instance name): the level's
# spare flops at the full-rate and eight-macro derivatives, none elsewhere
CLOCK_APART ?=

clocks:
	CLOCK_APART='$(CLOCK_APART)' LAYOUT_DB=$(CLOCK_DB) LAYOUT_SPEF=$(CLOCK_SPEF) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(abspath $(PLATFORM_PATH)) \
	  $(CLOCK_REPORT) | tee $(basename $(CLOCK_DB))_clocks.txt

# SRAM clock gates and macro pins on the sign-off's parasitics: enable slack and pin slew at SS, hold into
# each macro at FF, and each pin's arrival against the registers' mean, one timer session a corner
SRAM_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
SRAM_LAYOUT_DB ?= $(LAYOUT_DIR)/final.odb
SRAM_PLATFORM_DIR ?= $(abspath $(PLATFORM_PATH))
SRAM_REPORT_DIR ?= $(LAYOUT_DIR)

# Least enable slack at SS and least hold into a macro at FF, in ps
SRAM_ENABLE_LIMIT ?= 30
SRAM_HOLD_LIMIT ?= 10

SRAM_MARGINS = python3 scripts/sram_margins.py $(1) $(2) --count $(SRAM_COUNT) \
  --enable-limit $(SRAM_ENABLE_LIMIT) --hold-limit $(SRAM_HOLD_LIMIT)

sram-gates:
	for corner in SS FF; do \
	  SRAM_CORNER=$$corner SRAM_COUNT=$(SRAM_COUNT) LAYOUT_DB=$(SRAM_LAYOUT_DB) LAYOUT_SPEF=$(SRAM_SPEF_DIR)/$$corner.spef \
	    PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(SRAM_PLATFORM_DIR) $(SRAM_GATE_REPORT) \
	    > $(SRAM_REPORT_DIR)/sram_gates_$$corner.txt || exit 1; \
	  grep -A15 '^sram_gate_report: ' $(SRAM_REPORT_DIR)/sram_gates_$$corner.txt; \
	  test $$(grep -c '^u_.*u_ram ' $(SRAM_REPORT_DIR)/sram_gates_$$corner.txt) -eq $(SRAM_COUNT) || exit 1; \
	done
	$(call SRAM_MARGINS,$(SRAM_REPORT_DIR)/sram_gates_SS.txt,$(SRAM_REPORT_DIR)/sram_gates_FF.txt) | \
	  tee $(SRAM_REPORT_DIR)/sram_margins.txt

# The same report with no parasitics, which must fail rather than report on estimates, then the margins of the
# reports that make sram-gates wrote, with one enable slack at SS and one hold at FF planted below their limits
sram-gates-fails:
	mkdir -p $(TEST_DIR)/no_parasitics
	! $(MAKE) --no-print-directory sram-gates SRAM_SPEF_DIR=$(TEST_DIR)/no_parasitics SRAM_REPORT_DIR=$(TEST_DIR)/no_parasitics \
	  > $(TEST_DIR)/sram_gates.log 2>&1
	echo "sram-gates-fails: failed without parasitics, as expected"
	python3 tests/cases/sram_margin_below.py $(SRAM_REPORT_DIR)/sram_gates_SS.txt $(TEST_DIR)/sram_enable_SS.txt \
	  --figure enable --value 29
	$(call SRAM_MARGINS,$(TEST_DIR)/sram_enable_SS.txt,$(SRAM_REPORT_DIR)/sram_gates_FF.txt) 2>&1 | \
	  tee $(TEST_DIR)/sram_enable.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL: .*: enable slack +29.0 ps at SS, below the limit of $(SRAM_ENABLE_LIMIT) ps" $(TEST_DIR)/sram_enable.log && \
	  test $$(grep -c "^FAIL" $(TEST_DIR)/sram_enable.log) -eq 1 && \
	  echo "sram-gates-fails: failed on the enable slack, as expected"
	python3 tests/cases/sram_margin_below.py $(SRAM_REPORT_DIR)/sram_gates_FF.txt $(TEST_DIR)/sram_hold_FF.txt \
	  --figure hold --value 1
	$(call SRAM_MARGINS,$(SRAM_REPORT_DIR)/sram_gates_SS.txt,$(TEST_DIR)/sram_hold_FF.txt) 2>&1 | \
	  tee $(TEST_DIR)/sram_hold.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL: .*: hold slack +1.0 ps at FF, below the limit of $(SRAM_HOLD_LIMIT) ps" $(TEST_DIR)/sram_hold.log && \
	  test $$(grep -c "^FAIL" $(TEST_DIR)/sram_hold.log) -eq 1 && \
	  echo "sram-gates-fails: failed on the hold into a macro, as expected"

# Clock figures of the final layout for integration, one timer session a corner, gathered in one table
CLOCK_FIGURE_CORNERS ?= SS FF
CLOCK_FIGURES := $(LAYOUT_DIR)/clock_figures.txt
clock_figure_rule := ======== ====== =================== =================== =========

clock-figures:
	for corner in $(CLOCK_FIGURE_CORNERS); do \
	  echo "clock-figures: $$corner corner"; \
	  CLOCK_APART='$(CLOCK_APART)' CLOCK_CORNERS=$$corner LAYOUT_DB=$(LAYOUT_DIR)/final.odb LAYOUT_SPEF=$(RESULTS)/6_final.spef \
	    PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(abspath $(PLATFORM_PATH)) $(CLOCK_REPORT) > $(LAYOUT_DIR)/final_clocks_$$corner.txt || exit 1; \
	done
	{ echo "Generated by make clock-figures from $(LAYOUT_DIR)/final.odb and 6_final.spef"; \
	  echo "$(clock_figure_rule)"; \
	  grep -h -m1 '^figures: Clock' $(LAYOUT_DIR)/final_clocks_$(firstword $(CLOCK_FIGURE_CORNERS)).txt | sed 's/^figures: //'; \
	  echo "$(clock_figure_rule)"; \
	  grep -h '^figures: [a-z]' $(foreach corner,$(CLOCK_FIGURE_CORNERS),$(LAYOUT_DIR)/final_clocks_$(corner).txt) | \
	    sed 's/^figures: //' | sort -s -k1,1; \
	  echo "$(clock_figure_rule)"; } > $(CLOCK_FIGURES)
	test $$(grep -c '_clk ' $(CLOCK_FIGURES)) -eq $$((2 * $(words $(CLOCK_FIGURE_CORNERS))))
	cat $(CLOCK_FIGURES)

# Picture of the placed layout, drawn large so that the cells show and then reduced
picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(LAYOUT_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_DIR)/placed_full.png -resize 1000x -colors 64 $@

# Picture of the routed layout, without the power grid
picture-routed: $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(LAYOUT_DIR)/routed_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_DIR)/routed_full.png -resize 1000x -colors 64 $@

# Congestion map at global route, with the macro outlines. The heat map needs the GUI, which runs offscreen.
congestion-map: $(LAYOUT_DIR)/congestion.png

$(LAYOUT_DIR)/congestion.png: $(LAYOUT_DIR)/grt.def flow/congestion_map.tcl scripts/congestion_map.py
	LAYOUT_DEF=$< HEATMAP_CSV=$(LAYOUT_DIR)/congestion.csv PROJECT_DIR=$(CURDIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  MIN_CLK_ROUTING_LAYER=M4 QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads 4 -exit flow/congestion_map.tcl \
	  > $(LAYOUT_DIR)/congestion.log 2>&1 || { tail -20 $(LAYOUT_DIR)/congestion.log; exit 1; }
	python3 scripts/congestion_map.py $(LAYOUT_DIR)/congestion.csv $< --config $(FLOW_CONFIG) --out $(LAYOUT_DIR)/congestion.ppm
	convert $(LAYOUT_DIR)/congestion.ppm -resize 1000x -colors 64 $@

# Floorplan check: utilization on the floorplan after the scan swap, the rest on the placed layout
KEEPOUT_SIZE := 64.206 66.906
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --floorplan $(LAYOUT_DIR)/floorplan.def \
  $(if $(UTIL_BAND),--util-band $(UTIL_BAND),--report-only) --keepout-size $(KEEPOUT_SIZE)

check-floorplan: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def
	$(FLOORPLAN_CHECK) $(LAYOUT_DIR)/placed.def

# The same check on a placed layout with one cell moved into the keep-out, which must fail on that cell
check-floorplan-fails: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/keepout_intruder.py $(LAYOUT_DIR)/placed.def $(BUILD)/tests/keepout_intruder.def $(lastword $(LEVEL_CONFIG))
	$(FLOORPLAN_CHECK) $(BUILD)/tests/keepout_intruder.def 2>&1 | tee $(BUILD)/tests/keepout_intruder.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q "instances lie in the keep-out" $(BUILD)/tests/keepout_intruder.log && \
	  echo "check-floorplan-fails: failed on the keep-out, as expected"
	$(FLOORPLAN_CHECK) --keepout-size 60.7 63.1 $(LAYOUT_DIR)/placed.def 2>&1 | tee $(BUILD)/tests/keepout_size.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q "keep-out is 64.206 x 66.906 um in the core, not 60.700 x 63.100 um" $(BUILD)/tests/keepout_size.log && \
	  echo "check-floorplan-fails: failed on the keep-out's size, as expected"
	sed '/^ *- LAYER M5 RECT/d' $(LAYOUT_DIR)/placed.def > $(BUILD)/tests/keepout_open_m5.def
	$(FLOORPLAN_CHECK) $(BUILD)/tests/keepout_open_m5.def 2>&1 | tee $(BUILD)/tests/keepout_open_m5.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q "no M5 blockage over the keep-out" $(BUILD)/tests/keepout_open_m5.log && \
	  echo "check-floorplan-fails: failed on the open M5, as expected"

# Constraints and taps of the placed layout, before routing
early: $(LAYOUT_DIR)/placed.def
	signoff run signoff/$(DESIGN).toml --early $<

# Kit update: banned cells and raised wire capacitance, written to a copy of the platform
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_INPUTS := scripts/kit_update.py flow/layer_rc.tcl $(KIT_SOURCE)/config.mk $(KIT_SOURCE)/setRC.tcl \
  $(KIT_SOURCE)/rcx_patterns.rules $(sort $(wildcard $(KIT_SOURCE)/lef/*.lef $(KIT_SOURCE)/lib/NLDM/*.lib*))

kit-eco: $(KIT_DIR)/changes.txt

$(KIT_STAMP): FORCE
	@$(call update_stamp,$(KIT_INPUTS),$(KIT_SOURCE))

$(KIT_DIR)/changes.txt: $(KIT_STAMP)
	python3 scripts/kit_update.py --platform $(KIT_SOURCE) --out $(KIT_DIR) --threads 2

# The same update on a technology LEF without M3, which must stop on that layer
kit-eco-fails:
	python3 tests/cases/tech_lef_without_m3.py $(KIT_SOURCE)/lef/asap7_tech_1x_201209.lef $(BUILD)/tests/tech_without_m3.lef
	python3 scripts/kit_update.py --platform $(KIT_SOURCE) --out $(BUILD)/tests/kit --tech-lef $(BUILD)/tests/tech_without_m3.lef \
	  2>&1 | tee $(BUILD)/tests/kit_without_m3.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "kit update FAILED: .*lacks routing layer M3" $(BUILD)/tests/kit_without_m3.log && \
	  echo "kit-eco-fails: stopped on the missing M3, as expected"

# Compact derivative: each target runs the same target at that level
COMPACT_TARGETS := synth-compact layout-compact handoff-compact signoff-compact views-compact check-views-compact
.PHONY: $(COMPACT_TARGETS)
layout-compact:
	$(MAKE) LEVEL=compact final

$(filter-out layout-compact,$(COMPACT_TARGETS)):
	$(MAKE) LEVEL=compact $(@:-compact=)

# Faster speed grade: each target runs the same target at that level
FAST_TARGETS := synth-fast layout-fast handoff-fast signoff-fast views-fast check-views-fast
.PHONY: $(FAST_TARGETS)
layout-fast:
	$(MAKE) LEVEL=fast final

$(filter-out layout-fast,$(FAST_TARGETS)):
	$(MAKE) LEVEL=fast $(@:-fast=)

include checks.mk
include handoff.mk
include eco.mk
include clip_eco.mk
include clip_mutants_fails.mk
include metal_eco.mk
include power.mk
include full.mk
include m8.mk
include tools/half_word-tools.mk
include half_word.mk
include tools/stream-tools.mk
include stream.mk
include rate.mk

FORCE:
