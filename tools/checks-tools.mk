# Tool commands of the project's own checks

POPPY ?= poppy
RESET_XCHECK_SEED ?= 1

CHECK_PLACED = $(LAYPNR) -exit -no_init scripts/check_placed.tcl

# Banned cell replacement alone, on a layout in DEF, with the flow's cells left out as in the ECO
ECO_REPLACE = DONT_USE_CELLS='$(FLOW_DONT_USE)' $(LAYPNR) -exit -no_init -threads 4 flow/eco_replace_only.tcl

# Gate-level simulation from X, with the timing checks of the cell models off
RESET_XCHECK_SIM = $(POPPY) sim -f $(1) --top reset_xcheck_tb --seed $(RESET_XCHECK_SEED) -nospecify

include tools/equiv.mk
include tools/equiv_levels.mk

# Zero-delay shift through the scan chains, with the timing of the cell models off
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_SIM = $(POPPY) sim -f $(1) --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) -nospecify --threads $(SCAN_SHIFT_THREADS)

# RTL runs of the top-level testbench with the latency probes bound in
LATENCY_THREADS ?= 4
LATENCY_SIM = $(POPPY) sim -f $(1) --top bronzewing_tb --seed 1 --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS)

# Output stage alone, driven past the saturation of the clipped-subpixel count
CLIP_COUNT_SIM = $(POPPY) sim -f $(1) --top clip_count_tb --seed 1 -nospecify

# RTL runs of the functional ECO's patched testbench on mutants of its new logic
CLIP_MUTANT_THREADS ?= 4
CLIP_MUTANT_SIM = $(POPPY) sim -f $(1) --top bronzewing_tb --seed 1 --threads $(CLIP_MUTANT_THREADS) \
  --build-threads $(CLIP_MUTANT_THREADS)
