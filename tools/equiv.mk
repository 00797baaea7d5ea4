# Equivalence of the placed netlist with the RTL

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_LAYOUT ?= $(LAYOUT_DIR)/placed.odb
EQUIV_DIR := $(BUILD)/equiv
EQUIV_REF := $(EQUIV_DIR)/reference/ref.v

# Slow corner libraries of every Vt, so that a netlist of any flavor mix is read, and the macros
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(strip $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x256.lib)

LAYOUT_TO_VERILOG = $(LAYPNR) -exit -no_init scripts/write_netlist.tcl

.PHONY: equiv equiv-fails

# Reference without the scan outputs, which the RTL ties off and the chains will drive
$(EQUIV_REF): $(RTL_FILES) design.json tools/equiv.mk
	@mkdir -p $(@D)
	@echo "$(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) --lib (slow corner, every Vt, macros) --remove-port scan_out -o $@"
	@$(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) 2>&1 | tee $(@D)/ref.log

$(EQUIV_DIR)/placed.v: $(EQUIV_LAYOUT)
	@mkdir -p $(@D)
	LAYOUT_DB=$< NETLIST=$@ $(LAYOUT_TO_VERILOG)

# Settings of tools/equiv/run.sh
equiv equiv-fails: export EQCHECK := $(EQCHECK)
equiv equiv-fails: export EQUIV_REF := $(EQUIV_REF)
equiv equiv-fails: export EQUIV_HINTS := $(SYNTH_DIR)/stages
equiv equiv-fails: export EQUIV_LIBS := $(EQUIV_LIBS)
equiv equiv-fails: export EQUIV_THREADS := $(EQUIV_THREADS)
equiv equiv-fails: export EQUIV_BUDGET_S := $(EQUIV_BUDGET_S)

equiv: $(EQUIV_REF) $(EQUIV_DIR)/placed.v
	tools/equiv/run.sh $(EQUIV_DIR)/placed $(EQUIV_DIR)/placed.v

# The same proof on a copy with two inputs of one gate swapped must end in a difference (exit status 1)
equiv-fails: $(EQUIV_REF) $(EQUIV_DIR)/placed.v
	python3 tests/cases/swap_gate_inputs.py $(EQUIV_DIR)/placed.v $(BUILD)/tests/swapped_inputs.v
	tools/equiv/run.sh $(BUILD)/tests/equiv_swapped $(BUILD)/tests/swapped_inputs.v; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-fails: difference found, as expected"; \
	  else echo "equiv-fails: expected exit status 1, got $$status"; exit 1; fi
