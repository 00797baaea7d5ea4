# Bronzewing build

SHELL := bash
.SHELLFLAGS := -o pipefail -c

DESIGN := bronzewing
BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
LAYOUT_DIR := $(BUILD)/layout
STAMP_DIR := $(BUILD)/stamps
RESULTS := $(PNR_DIR)/results/asap7/$(DESIGN)/base

LANES ?= 4
VT ?= RVT LVT
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Utilization band for the floorplan check, empty to report only
UTIL_BAND ?=

include tools/tools.mk

.PHONY: all synth floorplan place timing picture check-floorplan check-floorplan-fails early FORCE
all: place

# Rewrite a stage's stamp only when the hash of its inputs and settings changes
update_stamp = mkdir -p $(STAMP_DIR) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
synth: $(SYNTH_DIR)/bronzewing.v

$(STAMP_DIR)/synth.sha: FORCE
	@$(call update_stamp,$(RTL_FILES) design.json tools/synth.tcl tools/tools.mk constraints/func.sdc,$(LANES) $(VT))

$(SYNTH_DIR)/bronzewing.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan: outline, pins, keep-out, macros, scan flops, taps and power grid
FLOORPLAN_FILES := constraints/func.sdc flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl \
  flow/taps.tcl flow/pdn.tcl flow/layer_rc.tcl tools/tools.mk

floorplan: $(LAYOUT_DIR)/floorplan.def

$(STAMP_DIR)/floorplan.sha: $(SYNTH_DIR)/bronzewing.v FORCE
	@$(call update_stamp,$(SYNTH_DIR)/bronzewing.v $(FLOORPLAN_FILES),)

$(LAYOUT_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(LAYOUT_DIR)
	$(ORFS) do-yosys do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# Placement: global placement, repair and detailed placement
place: $(LAYOUT_DIR)/placed.def

$(STAMP_DIR)/place.sha: $(LAYOUT_DIR)/floorplan.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/floorplan.odb flow/config.mk flow/repair.tcl tools/tools.mk,)

$(LAYOUT_DIR)/placed.odb: $(STAMP_DIR)/place.sha
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYOUT_TO_DEF)

# Setup timing of the placed layout at the slow corner
timing: $(LAYOUT_DIR)/placed.odb
	LAYOUT_DB=$< PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(REPORT_TIMING) | tee $(LAYOUT_DIR)/placed_timing.txt

# Picture of the placed layout, drawn large so that the cells show and then reduced
picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(LAYOUT_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_DIR)/placed_full.png -resize 1000x -colors 64 $@

# Floorplan check, and the same check on a layout with one cell moved into the keep-out
check-floorplan: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py --config flow/config.mk $(if $(UTIL_BAND),--util-band $(UTIL_BAND)) $<

check-floorplan-fails: $(LAYOUT_DIR)/placed.def
	python3 tests/cases/keepout_intruder.py $< $(BUILD)/tests/keepout_intruder.def
	! python3 scripts/check_floorplan.py --config flow/config.mk $(BUILD)/tests/keepout_intruder.def

# Constraints and taps of the placed layout, before routing
early: $(LAYOUT_DIR)/placed.def
	signoff run signoff/$(DESIGN).toml --early $<

FORCE:
