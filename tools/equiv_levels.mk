# Equivalence of a patched level's synthesized netlist with its patched RTL: the functional and metal-only ECOs and
# the full-rate and eight-macro derivatives

EQUIV_SYNTH_DIR := $(BUILD)/equiv_synth
EQUIV_SYNTH_REF := $(EQUIV_SYNTH_DIR)/reference/ref.v
EQUIV_SYNTH_NETLIST := $(SYNTH_DIR)/bronzewing.v
EQUIV_SYNTH_JOB ?= tools/equiv/job_synth.yaml

.PHONY: equiv-synth equiv-synth-fails

ifneq ($(filter clip_eco metal_eco full m8,$(LEVEL)),)

# Reference with scan_out kept
# The chains are stitched in layout, so the synthesized netlist ties scan_out low as the RTL does and the port
# is compared.
$(EQUIV_SYNTH_REF): $(LEVEL_SRC) $(DESIGN_JSON) tools/equiv_levels.mk
	@mkdir -p $(@D)
	@echo "$(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) --lib (slow corner, every Vt, macros) -o $@"
	@$(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) 2>&1 | tee $(@D)/ref.log

# Settings of tools/equiv/run.sh
EQUIV_SYNTH_TARGETS := equiv-synth equiv-synth-fails
$(EQUIV_SYNTH_TARGETS): export EQCHECK := $(EQCHECK)
$(EQUIV_SYNTH_TARGETS): export EQUIV_REF := $(EQUIV_SYNTH_REF)
$(EQUIV_SYNTH_TARGETS): export EQUIV_HINTS := $(SYNTH_DIR)/stages
$(EQUIV_SYNTH_TARGETS): export EQUIV_LIBS := $(EQUIV_LIBS)
$(EQUIV_SYNTH_TARGETS): export EQUIV_THREADS := $(EQUIV_THREADS)
$(EQUIV_SYNTH_TARGETS): export EQUIV_BUDGET_S := $(EQUIV_BUDGET_S)
$(EQUIV_SYNTH_TARGETS): export EQUIV_DROP_PORTS :=
$(EQUIV_SYNTH_TARGETS): export EQUIV_JOB := $(EQUIV_SYNTH_JOB)

equiv-synth: $(EQUIV_SYNTH_REF) $(EQUIV_SYNTH_NETLIST)
	tools/equiv/run.sh $(EQUIV_SYNTH_DIR)/synth $(EQUIV_SYNTH_NETLIST)

# Swap two inputs of one gate in a copy, which must end in a difference (exit status 1)
EQUIV_SYNTH_FAULT_DIR := $(BUILD)/tests/equiv_synth_swapped

equiv-synth-fails: $(EQUIV_SYNTH_REF) $(EQUIV_SYNTH_NETLIST)
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/swap_gate_inputs.py $(EQUIV_SYNTH_NETLIST) $(BUILD)/tests/synth_swapped.v
	tools/equiv/run.sh $(EQUIV_SYNTH_FAULT_DIR) $(BUILD)/tests/synth_swapped.v; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_SYNTH_FAULT_DIR)/run.log; then \
	    echo "equiv-synth-fails: difference found, as expected"; \
	  else echo "equiv-synth-fails: expected a difference (exit status 1), got $$status"; exit 1; fi

else
equiv-synth equiv-synth-fails:
	@echo "$@: LEVEL must be clip_eco, metal_eco, full or m8, not $(LEVEL)"; exit 1
endif
