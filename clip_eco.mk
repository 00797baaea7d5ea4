# Functional ECO, release 1.4: the clipped-subpixel count taken on the kit-update ECO's routed database

CLIP_NAME := $(DESIGN)_clip_eco
CLIP_BUILD := build/$(CLIP_NAME)
CLIP_SRC := $(CLIP_BUILD)/src
# The patches of the RTL, the reference model and the testbench, applied in this order to a copy of the
# project's rtl/, model/ and tb/. The project's own copies stay as released.
CLIP_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
CLIP_ORIGINALS = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*))

.PHONY: clip-eco-src

clip-eco-src: $(CLIP_SRC)/patched.sha

# Copy and patch again whenever an original or a patch changes in content
$(CLIP_SRC)/patched.sha: FORCE
	@mkdir -p $(CLIP_BUILD)
	@{ sha256sum $(CLIP_ORIGINALS) $(CLIP_PATCHES); echo '$(CLIP_PATCHES)'; } | sha256sum > $(CLIP_BUILD)/patched.sha.new
	@if cmp -s $(CLIP_BUILD)/patched.sha.new $@; then rm $(CLIP_BUILD)/patched.sha.new; else \
	  rm -rf $(CLIP_SRC) && mkdir -p $(CLIP_SRC) && cp -r rtl model tb $(CLIP_SRC)/ && \
	  for patch in $(CLIP_PATCHES); do echo "clip-eco-src: applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(CLIP_SRC) < $$patch || exit 1; done && \
	  mv $(CLIP_BUILD)/patched.sha.new $@; fi

# The base's synthesis again, which must give the base's netlist to the byte, for its choices of operators
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLIP_REFERENCE_STAMP := $(CLIP_BUILD)/stamps/synth_reference.sha

$(CLIP_REFERENCE_STAMP): FORCE
	@$(call update_stamp,$(BASE_RTL_FILES) design.json tools/synth.tcl tools/synth_clip_eco.tcl tools/tools.mk constraints/func.sdc,$(LANES) RVT LVT)

$(CLIP_BUILD)/synth_reference/choices.txt: $(CLIP_REFERENCE_STAMP)
	@mkdir -p $(@D)
	$(SYNTHESIZE_REFERENCE) 2>&1 | tee $(@D)/synth.log
	$(MAKE) --no-print-directory LEVEL=base synth
	cmp $(@D)/bronzewing.v build/$(DESIGN)/synth/bronzewing.v && echo "synth-reference: the base's netlist, to the byte"

# The functional patch: every register input, gate enable and port whose function differs between the
# patched netlist and the kit-update ECO's database, with the cells that the difference needs
CLIP_ECO_DIR := $(CLIP_BUILD)/eco
CLIP_START_DIR := build/$(DESIGN)/eco
CLIP_NETLIST := $(CLIP_BUILD)/synth/bronzewing_flat.v
SPARE_PITCH ?= 34
SPARE_PLACE_REACH ?= 20

.PHONY: clip-eco clip-eco-layout picture-spares

clip-eco:
	$(MAKE) --no-print-directory LEVEL=base eco
	$(MAKE) --no-print-directory LEVEL=clip_eco synth
	$(MAKE) --no-print-directory clip-eco-layout

clip-eco-layout: $(CLIP_ECO_DIR)/clip_eco.gds

$(CLIP_ECO_DIR)/patch.tsv: $(CLIP_NETLIST) $(CLIP_START_DIR)/eco.v scripts/clip_patch.py scripts/netlist.py scripts/liberty_functions.py
	@mkdir -p $(@D)
	python3 scripts/clip_patch.py --new $(CLIP_NETLIST) --database $(CLIP_START_DIR)/eco.v \
	  --liberty $(KIT_SOURCE)/lib/NLDM --patch $@ --report $(CLIP_ECO_DIR)/points.tsv

$(CLIP_BUILD)/stamps/clip_eco.sha: $(CLIP_ECO_DIR)/patch.tsv FORCE
	@$(call update_stamp,$(CLIP_ECO_DIR)/patch.tsv $(CLIP_START_DIR)/eco.odb build/$(DESIGN)/layout/scan_chains.tsv \
	  $(KIT_STAMP) flow/clip_eco.tcl flow/clip_eco_spares.tcl flow/eco_replace.tcl flow/eco_decompositions.tcl flow/config.mk \
	  flow/global_route.tcl flow/layout.sdc constraints/func.sdc tools/tools.mk,$(SPARE_PITCH) $(SPARE_PLACE_REACH))

$(CLIP_ECO_DIR)/clip_eco.odb: $(CLIP_BUILD)/stamps/clip_eco.sha
	PROJECT_DIR=$(CURDIR) KIT_DIR=$(KIT_PLATFORM) KIT_LAYER_RC=$(KIT_DIR)/layer_rc.tcl ECO_DIR=$(CLIP_ECO_DIR) \
	  START_DB=$(CLIP_START_DIR)/eco.odb PATCH=$(CLIP_ECO_DIR)/patch.tsv SCAN_CHAINS_IN=build/$(DESIGN)/layout/scan_chains.tsv \
	  SPARE_PITCH=$(SPARE_PITCH) SPARE_PLACE_REACH=$(SPARE_PLACE_REACH) INSTALLED_LIB_DIR=$(KIT_SOURCE)/lib/NLDM \
	  $(CLIP_ECO_LAYOUT) 2>&1 | tee $(CLIP_ECO_DIR)/clip_eco.log

$(CLIP_ECO_DIR)/clip_eco.def $(CLIP_ECO_DIR)/clip_eco.v $(CLIP_ECO_DIR)/clip_eco_log.csv $(CLIP_ECO_DIR)/scan_chains.tsv: \
  $(CLIP_ECO_DIR)/clip_eco.odb ;

# Merge the GDS as the kit-update ECO does
$(CLIP_ECO_DIR)/clip_eco.gds: $(CLIP_ECO_DIR)/clip_eco.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/KLayout/asap7.lyt \
	  --output $(CLIP_ECO_DIR)/klayout.lyt --lef-files $(abspath $(ECO_LEFS)) --reference-dir $(abspath $(CLIP_ECO_DIR))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(CLIP_ECO_DIR)/clip_eco.def \
	  -rd in_files="$(ECO_CELL_GDS)" -rd seal_file="" -rd out_file=$(CLIP_ECO_DIR)/clip_eco_merged.gds \
	  -rd tech_file=$(CLIP_ECO_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CLIP_ECO_DIR)/gds.log
	! grep -i "warning\|error" $(CLIP_ECO_DIR)/gds.log | grep -v "DEF UNITS does not match\|Matches GDS_ALLOW_EMPTY\|purpose 'BLK'"
	mv $(CLIP_ECO_DIR)/clip_eco_merged.gds $@

# Hand-off views of the functional ECO, at the base level's settings
CLIP_HANDOFF = VT="RVT LVT SLVT" HANDOFF_NAME=handoff-clip-eco HANDOFF_DB=$(CLIP_ECO_DIR)/clip_eco.odb HANDOFF_PLATFORM=build/kit/asap7 \
  HANDOFF_DIR=$(CLIP_BUILD)/handoff

.PHONY: handoff-clip-eco views-clip-eco check-views-clip-eco

handoff-clip-eco: $(CLIP_ECO_DIR)/clip_eco.gds
	$(MAKE) --no-print-directory LEVEL=base handoff $(CLIP_HANDOFF)

views-clip-eco:
	$(MAKE) --no-print-directory LEVEL=base views $(CLIP_HANDOFF) HANDOFF_VIEWS_DIR=views/clip_eco

check-views-clip-eco:
	$(MAKE) --no-print-directory LEVEL=base check-views $(CLIP_HANDOFF)

# Whole sign-off of the functional ECO, then the project's own checks of its database
CLIP_SIGNOFF_OUT ?= build/signoff/$(CLIP_NAME)
CLIP_CHECKS = LEVEL=base CHECK_DIR=$(CLIP_BUILD)/checks TEST_DIR=$(CLIP_BUILD)/tests

.PHONY: signoff-clip-eco

signoff-clip-eco:
	$(MAKE) --no-print-directory clip-eco
	$(MAKE) --no-print-directory handoff-clip-eco
	signoff run signoff/$(CLIP_NAME).toml --out $(CLIP_SIGNOFF_OUT) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  $(if $(SIGNOFF_RECORD),--record)
	$(MAKE) --no-print-directory $(CLIP_CHECKS) check-banned BANNED_DEF=$(CLIP_ECO_DIR)/clip_eco.def
	python3 scripts/check_eco_frozen.py --base $(CLIP_START_DIR)/eco.def --eco $(CLIP_ECO_DIR)/clip_eco.def
	$(MAKE) --no-print-directory $(CLIP_CHECKS) check-slvt SLVT_DESIGN=$(CLIP_ECO_DIR)/clip_eco.v
	$(MAKE) --no-print-directory $(CLIP_CHECKS) check-scan SCAN_NETLIST=$(CLIP_ECO_DIR)/clip_eco.v \
	  SCAN_ORDER=$(CLIP_ECO_DIR)/scan_chains.tsv
	$(MAKE) --no-print-directory $(CLIP_CHECKS) check-reset-x RESET_X_NETLIST=$(CLIP_ECO_DIR)/clip_eco.v \
	  RESET_X_PLUSARGS=+scan_out_unchecked
	$(MAKE) --no-print-directory $(CLIP_CHECKS) check-clock-gating CLOCK_GATING_NETLIST=$(CLIP_ECO_DIR)/clip_eco.v \
	  CLOCK_GATING_APART='spare_*'
	$(MAKE) --no-print-directory check-views-clip-eco
	$(MAKE) --no-print-directory $(CLIP_CHECKS) sram-gates SRAM_SPEF_DIR=$(CLIP_SIGNOFF_OUT)/parasitics \
	  SRAM_LAYOUT_DB=$(CLIP_ECO_DIR)/clip_eco.odb SRAM_PLATFORM_DIR=$(abspath build/kit/asap7) SRAM_REPORT_DIR=$(CLIP_ECO_DIR)
	$(MAKE) --no-print-directory LEVEL=clip_eco check-latency
	$(MAKE) --no-print-directory check-clip-count
	$(MAKE) --no-print-directory check-stream-clip-eco
	$(MAKE) --no-print-directory check-clip-connections
	$(MAKE) --no-print-directory check-spares
	$(MAKE) --no-print-directory clip-eco-report
	$(MAKE) --no-print-directory clip-clock-figures

-include clip_eco_tests.mk clip_eco_checks.mk

# Picture of the spare groups, with their reach, and of the cells that the patch added
picture-spares: $(CLIP_ECO_DIR)/spares.png

$(CLIP_ECO_DIR)/spares.png: $(CLIP_ECO_DIR)/clip_eco.def scripts/spare_map.py
	python3 scripts/spare_map.py $< --out $(CLIP_ECO_DIR)/spares.ppm
	convert $(CLIP_ECO_DIR)/spares.ppm -resize 1000x -colors 64 $@
