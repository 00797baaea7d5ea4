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

.PHONY: equiv equiv-fails equiv-routed equiv-routed-fails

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
EQUIV_TARGETS := equiv equiv-fails equiv-routed equiv-routed-fails
$(EQUIV_TARGETS): export EQCHECK := $(EQCHECK)
$(EQUIV_TARGETS): export EQUIV_REF := $(EQUIV_REF)
$(EQUIV_TARGETS): export EQUIV_HINTS := $(SYNTH_DIR)/stages
$(EQUIV_TARGETS): export EQUIV_LIBS := $(EQUIV_LIBS)
$(EQUIV_TARGETS): export EQUIV_THREADS := $(EQUIV_THREADS)
$(EQUIV_TARGETS): export EQUIV_BUDGET_S := $(EQUIV_BUDGET_S)

equiv: $(EQUIV_REF) $(EQUIV_DIR)/placed.v
	tools/equiv/run.sh $(EQUIV_DIR)/placed $(EQUIV_DIR)/placed.v

# The same proof on a copy with two inputs of one gate swapped must end in a difference (exit status 1)
equiv-fails: $(EQUIV_REF) $(EQUIV_DIR)/placed.v
	python3 tests/cases/swap_gate_inputs.py $(EQUIV_DIR)/placed.v $(BUILD)/tests/swapped_inputs.v
	tools/equiv/run.sh $(BUILD)/tests/equiv_swapped $(BUILD)/tests/swapped_inputs.v; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-fails: difference found, as expected"; \
	  else echo "equiv-fails: expected exit status 1, got $$status"; exit 1; fi

# Routed netlist, written anew on every run so that it never lags the layout
# It proves the products and sums that the sign-off command leaves to random simulation, because the
# synthesis stages guide the proof through the adder trees.
EQUIV_ROUTED_LAYOUT ?= $(LAYOUT_DIR)/final.odb

equiv-routed: $(EQUIV_REF) $(EQUIV_ROUTED_LAYOUT)
	@mkdir -p $(EQUIV_DIR)
	LAYOUT_DB=$(EQUIV_ROUTED_LAYOUT) NETLIST=$(EQUIV_DIR)/routed.v $(LAYOUT_TO_VERILOG)
	tools/equiv/run.sh $(EQUIV_DIR)/routed $(EQUIV_DIR)/routed.v

# Swap a gate of the register bank, since the first gate of the routed netlist reads test_mode, which the
# proof holds at 0. With a register's next state broken the proof ends without a relation between the
# registers (exit status 2) rather than with a difference, so any status but 0 is taken, under a shorter budget.
equiv-routed-fails: $(EQUIV_REF) $(EQUIV_ROUTED_LAYOUT)
	@mkdir -p $(BUILD)/tests
	LAYOUT_DB=$(EQUIV_ROUTED_LAYOUT) NETLIST=$(BUILD)/tests/routed.v $(LAYOUT_TO_VERILOG)
	python3 tests/cases/swap_gate_inputs.py $(BUILD)/tests/routed.v $(BUILD)/tests/routed_swapped.v --within u_regs/
	EQUIV_BUDGET_S=600 tools/equiv/run.sh $(BUILD)/tests/equiv_routed_swapped $(BUILD)/tests/routed_swapped.v; status=$$?; \
	  if [ $$status -ne 0 ]; then echo "equiv-routed-fails: not proved (exit status $$status), as expected"; \
	  else echo "equiv-routed-fails: the swapped netlist was proved equal"; exit 1; fi
