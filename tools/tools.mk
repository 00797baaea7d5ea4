# Tool commands for the build

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# Synthesis
GATESYN ?= gatesyn
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PLATFORM=$(abspath $(PLATFORM_PATH)) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(LANES) "$(VT)" $(RTL_FILES)

# Functional ECO: the base's synthesis repeated to write its choices of operators, then the patched RTL
# built like them, so that the logic that the patch leaves alone keeps the base's forms
SYNTH_REFERENCE_DIR = build/$(DESIGN)_clip_eco/synth_reference
SYNTHESIZE_REFERENCE = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PLATFORM=$(abspath $(PLATFORM_PATH)) $(GATESYN) tools/synth_clip_eco.tcl \
  reference - $(SYNTH_REFERENCE_DIR) $(LANES) "$(VT)" $(BASE_RTL_FILES)
SYNTHESIZE_LIKE = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PLATFORM=$(abspath $(PLATFORM_PATH)) $(GATESYN) tools/synth_clip_eco.tcl \
  patched $(SYNTH_REFERENCE_DIR) $(SYNTH_DIR) $(LANES) "$(VT)" $(RTL_FILES)

# Place and route, through the stock flow
LAYPNR ?= /usr/local/bin/laypnr
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_FLAGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(PNR_DIR)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/bronzewing.v) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS = $(MAKE) $(ORFS_FLAGS)

# Saved databases as DEF, and their timing
LAYOUT_TO_DEF = $(LAYPNR) -exit -no_init flow/write_def.tcl
REPORT_TIMING = $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/report_timing.tcl
CLOCK_REPORT = $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) scripts/clock_report.tcl

# Hand-off views of a routed database, one view or corner a session
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS = $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS)

# Kit update ECO on the routed database, with the flow's cells left out of repair as in the flow. Hold repair
# pads only the endpoints that miss the margin.
ECO_LAYOUT = DONT_USE_CELLS='$(FLOW_DONT_USE)' HOLD_REPAIR_ARGS='-hold_missed_only' \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/eco.tcl

# Functional ECO on the kit-update ECO's database, with repair kept off the same cells
CLIP_ECO_LAYOUT = DONT_USE_CELLS='$(FLOW_DONT_USE)' HOLD_REPAIR_ARGS='-hold_missed_only' \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) flow/clip_eco.tcl
