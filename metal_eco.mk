# Metal-only ECO, release 1.5: CLIPPED counts the upper clamp only, taken in the metal layers on the functional
# ECO's routed database from its spare cells

METAL_NAME := $(DESIGN)_metal_eco
METAL_BUILD := build/$(METAL_NAME)
METAL_SRC := $(METAL_BUILD)/src
# Release 1.4's patches of the RTL, the reference model and the testbench, then this level's, applied in this
# order to a copy of the project's rtl/, model/ and tb/. The project's own copies stay as released.
METAL_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch \
  $(wildcard eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch)
METAL_ORIGINALS = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*))

.PHONY: metal-eco-src

metal-eco-src: $(METAL_SRC)/patched.sha

# Copy and patch again whenever an original or a patch changes in content
$(METAL_SRC)/patched.sha: FORCE
	@mkdir -p $(METAL_BUILD)
	@{ sha256sum $(METAL_ORIGINALS) $(METAL_PATCHES); echo '$(METAL_PATCHES)'; } | sha256sum > $(METAL_BUILD)/patched.sha.new
	@if cmp -s $(METAL_BUILD)/patched.sha.new $@; then rm $(METAL_BUILD)/patched.sha.new; else \
	  rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC) && cp -r rtl model tb $(METAL_SRC)/ && \
	  for patch in $(METAL_PATCHES); do echo "metal-eco-src: applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; done && \
	  mv $(METAL_BUILD)/patched.sha.new $@; fi

include tools/metal_eco.mk

# The patch: the flags of the doubly patched netlist mapped onto the functional ECO's nets and free spare cells,
# choosing by shared taps, the SS slack of every endpoint that a tapped net reaches, gate count and wire
METAL_ECO_DIR := $(METAL_BUILD)/eco
METAL_START_DIR := $(CLIP_ECO_DIR)
METAL_NETLIST := $(METAL_BUILD)/synth/bronzewing_flat.v
METAL_START_SPEF ?= $(CLIP_SIGNOFF_OUT)/parasitics/SS.spef
METAL_EXTRA_LOAD_FF ?= 6
METAL_PATCH_SCRIPTS := scripts/metal_patch.py scripts/clip_patch.py scripts/netlist.py scripts/liberty_functions.py \
  scripts/metal_feasibility.tcl
METAL_LAYOUT_SCRIPTS := scripts/metal_apply.py scripts/metal_splice.py flow/metal_route.tcl flow/metal_finish.tcl \
  flow/global_route.tcl flow/config.mk tools/metal_eco.mk

.PHONY: metal-eco metal-eco-layout

metal-eco:
	$(MAKE) --no-print-directory clip-eco
	$(MAKE) --no-print-directory LEVEL=metal_eco synth
	$(MAKE) --no-print-directory metal-eco-layout

metal-eco-layout: $(METAL_ECO_DIR)/metal_eco.gds

# The sign-off's parasitics carry the time of extraction in their header, which the stamp leaves out
$(METAL_BUILD)/stamps/metal_patch.sha: FORCE
	@test -f $(METAL_START_SPEF) || { echo "metal-eco: no $(METAL_START_SPEF); run make signoff-clip-eco first"; exit 1; }
	@mkdir -p $(@D) && { sha256sum $(METAL_NETLIST) $(METAL_START_DIR)/clip_eco.v $(METAL_START_DIR)/clip_eco.odb \
	  $(METAL_START_DIR)/clip_eco.def $(METAL_PATCH_SCRIPTS) constraints/func.sdc $(KIT_STAMP); \
	  sed '/^\*DATE/d' $(METAL_START_SPEF) | sha256sum; echo '$(METAL_EXTRA_LOAD_FF)'; } | sha256sum > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_ECO_DIR)/patch.tsv: $(METAL_BUILD)/stamps/metal_patch.sha
	@mkdir -p $(@D)
	python3 scripts/clip_patch.py --new $(METAL_NETLIST) --database $(METAL_START_DIR)/clip_eco.v \
	  --liberty $(KIT_SOURCE)/lib/NLDM --patch $(METAL_ECO_DIR)/cone_patch.tsv --report $(METAL_ECO_DIR)/points.tsv \
	  | tee $(METAL_ECO_DIR)/points.log
	test "$$(grep -c '^changed' $(METAL_ECO_DIR)/points.tsv)" -eq 4 && \
	  test "$$(grep -c '^changed	u_correct/out_clip\\\[[0-3]\\\]\$$_DFFE_PP_	D$$' $(METAL_ECO_DIR)/points.tsv)" -eq 4 && \
	  ! grep -q '^added' $(METAL_ECO_DIR)/points.tsv || \
	  { echo "metal-eco: the compare points that changed are not exactly the four flag registers"; exit 1; }
	python3 scripts/metal_patch.py --new $(METAL_NETLIST) --database $(METAL_START_DIR)/clip_eco.v \
	  --liberty $(KIT_SOURCE)/lib/NLDM --candidates $(METAL_ECO_DIR)/candidates.txt
	PLATFORM_DIR=$(abspath $(KIT_PLATFORM)) LAYOUT_DB=$(METAL_START_DIR)/clip_eco.odb LAYOUT_SPEF=$(METAL_START_SPEF) \
	  PROJECT_DIR=$(CURDIR) CANDIDATE_NETS=$(METAL_ECO_DIR)/candidates.txt EXTRA_LOAD_FF=$(METAL_EXTRA_LOAD_FF) \
	  $(METAL_FEASIBILITY) > $(METAL_ECO_DIR)/feasibility.txt 2>&1 || { tail -20 $(METAL_ECO_DIR)/feasibility.txt; exit 1; }
	python3 scripts/metal_patch.py --new $(METAL_NETLIST) --database $(METAL_START_DIR)/clip_eco.v \
	  --liberty $(KIT_SOURCE)/lib/NLDM --def $(METAL_START_DIR)/clip_eco.def --slack $(METAL_ECO_DIR)/feasibility.txt \
	  --patch $@ --table $(METAL_ECO_DIR)/forms.csv --record runs/metal_eco_feasibility.rst | tee $(METAL_ECO_DIR)/patch.log

# The stage: the patch applied to the functional ECO's DEF, the changed nets routed in a scratch layout where
# every other net is held as special wiring, their wiring spliced into the patched DEF, then its database
$(METAL_BUILD)/stamps/metal_eco.sha: $(METAL_ECO_DIR)/patch.tsv FORCE
	@$(call update_stamp,$(METAL_ECO_DIR)/patch.tsv $(METAL_START_DIR)/clip_eco.def $(ECO_LEFS) $(KIT_DIR)/layer_rc.tcl \
	  $(METAL_LAYOUT_SCRIPTS),$(METAL_ROUTE_THREADS))

$(METAL_ECO_DIR)/metal_eco.def: $(METAL_BUILD)/stamps/metal_eco.sha
	@mkdir -p $(METAL_ECO_DIR)/route
	python3 scripts/metal_apply.py --def $(METAL_START_DIR)/clip_eco.def --patch $(METAL_ECO_DIR)/patch.tsv \
	  --tech-lef $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef --edited $(METAL_ECO_DIR)/edited.def \
	  --scratch $(METAL_ECO_DIR)/scratch.def --changed $(METAL_ECO_DIR)/changed.txt
	PROJECT_DIR=$(CURDIR) KIT_DIR=$(abspath $(KIT_PLATFORM)) KIT_LAYER_RC=$(abspath $(KIT_DIR)/layer_rc.tcl) \
	  SCRATCH_DEF=$(METAL_ECO_DIR)/scratch.def ROUTE_DIR=$(METAL_ECO_DIR)/route \
	  ROUTED_DEF=$(METAL_ECO_DIR)/route/routed_scratch.def $(METAL_ROUTE) > $(METAL_ECO_DIR)/route/route.log 2>&1 || \
	  { tail -20 $(METAL_ECO_DIR)/route/route.log; exit 1; }
	grep '^metal-route:' $(METAL_ECO_DIR)/route/route.log
	test "$$(grep -c 'violation type:' $(METAL_ECO_DIR)/route/route_drc.rpt)" -eq 0 || \
	  { echo "metal-eco: the router left violations"; exit 1; }
	python3 scripts/metal_splice.py --edited $(METAL_ECO_DIR)/edited.def --scratch $(METAL_ECO_DIR)/scratch.def \
	  --routed $(METAL_ECO_DIR)/route/routed_scratch.def --changed $(METAL_ECO_DIR)/changed.txt --out $@.new
	mv $@.new $@

$(METAL_ECO_DIR)/metal_eco.odb: $(METAL_ECO_DIR)/metal_eco.def
	KIT_DIR=$(abspath $(KIT_PLATFORM)) ECO_DIR=$(METAL_ECO_DIR) $(METAL_FINISH) > $(METAL_ECO_DIR)/finish.log 2>&1 || \
	  { tail -20 $(METAL_ECO_DIR)/finish.log; exit 1; }
	grep '^metal-finish:' $(METAL_ECO_DIR)/finish.log

$(METAL_ECO_DIR)/metal_eco.v: $(METAL_ECO_DIR)/metal_eco.odb ;

# Merge the GDS as the functional ECO does
$(METAL_ECO_DIR)/metal_eco.gds: $(METAL_ECO_DIR)/metal_eco.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/KLayout/asap7.lyt \
	  --output $(METAL_ECO_DIR)/klayout.lyt --lef-files $(abspath $(ECO_LEFS)) --reference-dir $(abspath $(METAL_ECO_DIR))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(METAL_ECO_DIR)/metal_eco.def \
	  -rd in_files="$(ECO_CELL_GDS)" -rd seal_file="" -rd out_file=$(METAL_ECO_DIR)/metal_eco_merged.gds \
	  -rd tech_file=$(METAL_ECO_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | \
	  tee $(METAL_ECO_DIR)/gds.log
	! grep -i "warning\|error" $(METAL_ECO_DIR)/gds.log | grep -v "DEF UNITS does not match\|Matches GDS_ALLOW_EMPTY\|purpose 'BLK'"
	mv $(METAL_ECO_DIR)/metal_eco_merged.gds $@

# Hand-off views of the metal-only ECO, at the base level's settings
METAL_HANDOFF = VT="RVT LVT SLVT" HANDOFF_NAME=handoff-metal-eco HANDOFF_DB=$(METAL_ECO_DIR)/metal_eco.odb \
  HANDOFF_PLATFORM=build/kit/asap7 HANDOFF_DIR=$(METAL_BUILD)/handoff

.PHONY: handoff-metal-eco views-metal-eco check-views-metal-eco

handoff-metal-eco: $(METAL_ECO_DIR)/metal_eco.gds
	$(MAKE) --no-print-directory LEVEL=base handoff $(METAL_HANDOFF)

views-metal-eco:
	$(MAKE) --no-print-directory LEVEL=base views $(METAL_HANDOFF) HANDOFF_VIEWS_DIR=views/metal_eco

check-views-metal-eco:
	$(MAKE) --no-print-directory LEVEL=base check-views $(METAL_HANDOFF)

# Setup slack at SS of every out_pix and out_clip register before and after the change, each on its level's
# sign-off parasitics
METAL_SIGNOFF_OUT ?= build/signoff/$(METAL_NAME)

.PHONY: metal-endpoints

metal-endpoints: $(METAL_ECO_DIR)/metal_eco.odb
	@mkdir -p $(METAL_BUILD)/checks
	: > $(METAL_BUILD)/checks/no_candidates.txt
	for level in clip metal; do \
	  database=$$(if [ $$level = clip ]; then echo $(METAL_START_DIR)/clip_eco.odb; else echo $(METAL_ECO_DIR)/metal_eco.odb; fi); \
	  spef=$$(if [ $$level = clip ]; then echo $(METAL_START_SPEF); else echo $(METAL_SIGNOFF_OUT)/parasitics/SS.spef; fi); \
	  PLATFORM_DIR=$(abspath $(KIT_PLATFORM)) LAYOUT_DB=$$database LAYOUT_SPEF=$$spef PROJECT_DIR=$(CURDIR) \
	    CANDIDATE_NETS=$(METAL_BUILD)/checks/no_candidates.txt EXTRA_LOAD_FF=0 $(METAL_FEASIBILITY) \
	    > $(METAL_BUILD)/checks/endpoints_$$level.txt 2>&1 || { tail -20 $(METAL_BUILD)/checks/endpoints_$$level.txt; exit 1; }; \
	done
	python3 scripts/endpoint_table.py --before $(METAL_BUILD)/checks/endpoints_clip.txt \
	  --after $(METAL_BUILD)/checks/endpoints_metal.txt --rst runs/metal_eco_endpoints.rst

# Whole sign-off of the metal-only ECO, then the project's own checks of its database
METAL_CHECKS = LEVEL=base CHECK_DIR=$(METAL_BUILD)/checks TEST_DIR=$(METAL_BUILD)/tests

.PHONY: signoff-metal-eco

signoff-metal-eco:
	$(MAKE) --no-print-directory metal-eco
	$(MAKE) --no-print-directory handoff-metal-eco
	signoff run signoff/$(METAL_NAME).toml --out $(METAL_SIGNOFF_OUT) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  $(if $(SIGNOFF_RECORD),--record)
	$(MAKE) --no-print-directory $(METAL_CHECKS) check-banned BANNED_DEF=$(METAL_ECO_DIR)/metal_eco.def
	python3 scripts/check_eco_frozen.py --base $(METAL_START_DIR)/clip_eco.def --eco $(METAL_ECO_DIR)/metal_eco.def --same-cells
	$(MAKE) --no-print-directory $(METAL_CHECKS) check-slvt SLVT_DESIGN=$(METAL_ECO_DIR)/metal_eco.v
	$(MAKE) --no-print-directory $(METAL_CHECKS) check-scan SCAN_NETLIST=$(METAL_ECO_DIR)/metal_eco.v \
	  SCAN_ORDER=$(METAL_START_DIR)/scan_chains.tsv
	$(MAKE) --no-print-directory $(METAL_CHECKS) check-reset-x RESET_X_NETLIST=$(METAL_ECO_DIR)/metal_eco.v \
	  RESET_X_PLUSARGS=+scan_out_unchecked
	$(MAKE) --no-print-directory $(METAL_CHECKS) check-clock-gating CLOCK_GATING_NETLIST=$(METAL_ECO_DIR)/metal_eco.v \
	  CLOCK_GATING_APART='spare_*'
	$(MAKE) --no-print-directory check-views-metal-eco
	$(MAKE) --no-print-directory $(METAL_CHECKS) sram-gates SRAM_SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics \
	  SRAM_LAYOUT_DB=$(METAL_ECO_DIR)/metal_eco.odb SRAM_PLATFORM_DIR=$(abspath build/kit/asap7) SRAM_REPORT_DIR=$(METAL_ECO_DIR)
	$(MAKE) --no-print-directory metal-eco-src
	$(MAKE) --no-print-directory LEVEL=metal_eco check-latency
	$(MAKE) --no-print-directory check-metal-count
	$(MAKE) --no-print-directory check-stream-metal-eco
	$(MAKE) --no-print-directory LEVEL=clip_eco equiv-synth
	$(MAKE) --no-print-directory LEVEL=metal_eco equiv-synth
	$(MAKE) --no-print-directory check-metal-connections
	$(MAKE) --no-print-directory check-metal-spares
	$(MAKE) --no-print-directory mask-list
	$(MAKE) --no-print-directory metal-eco-report
	$(MAKE) --no-print-directory metal-endpoints
	$(MAKE) --no-print-directory metal-clock-figures

include metal_eco_tests.mk metal_eco_checks.mk mask_list.mk

# Clock insertion at the registers and macros at SS and FF, with the spare flops on a row of their own, on the
# sign-off's parasitics
.PHONY: metal-clock-figures

metal-clock-figures: $(METAL_ECO_DIR)/metal_eco.odb
	@mkdir -p $(METAL_BUILD)/checks
	for corner in SS FF; do \
	  CLOCK_APART='spare_*' CLOCK_CORNERS=$$corner LAYOUT_DB=$(METAL_ECO_DIR)/metal_eco.odb \
	    LAYOUT_SPEF=$(METAL_SIGNOFF_OUT)/parasitics/$$corner.spef PROJECT_DIR=$(CURDIR) \
	    PLATFORM_DIR=$(abspath build/kit/asap7) $(CLOCK_REPORT) > $(METAL_BUILD)/checks/clocks_$$corner.txt || exit 1; \
	  grep -A6 '^Clock  ' $(METAL_BUILD)/checks/clocks_$$corner.txt; \
	done
