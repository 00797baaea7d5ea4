# Checks of the functional ECO: connections against the patched netlist, spare cells and the change report

CLIP_CHECK_DIR := $(CLIP_BUILD)/checks
CLIP_TEST_DIR := $(CLIP_BUILD)/tests
CLIP_DATABASE_NETLIST := $(CLIP_ECO_DIR)/clip_eco.v
CLIP_DEF := $(CLIP_ECO_DIR)/clip_eco.def
CLIP_LOG := $(CLIP_ECO_DIR)/clip_eco_log.csv
SPARE_CHECK_REACH ?= 25

.PHONY: check-clip-connections check-clip-connections-fails check-spares check-spares-fails clip-eco-report \
  clip-eco-report-fails check-clip-sat-fails

# Every register, port and macro pin of the database against the patched netlist
CHECK_CLIP_CONNECTIONS = python3 scripts/check_clip_connections.py --new $(CLIP_NETLIST)

check-clip-connections: $(CLIP_NETLIST) $(CLIP_DATABASE_NETLIST)
	@mkdir -p $(CLIP_CHECK_DIR)
	$(CHECK_CLIP_CONNECTIONS) --database $(CLIP_DATABASE_NETLIST) 2>&1 | tee $(CLIP_CHECK_DIR)/connections.log; \
	  test $${PIPESTATUS[0]} -eq 0

# A new flop on a FIFO row gate's clock, and a row register tied low again, must each fail on their own message
check-clip-connections-fails: $(CLIP_NETLIST) $(CLIP_DATABASE_NETLIST)
	@mkdir -p $(CLIP_TEST_DIR)
	python3 tests/cases/clip_wrong_gate.py $(CLIP_DATABASE_NETLIST) $(CLIP_TEST_DIR)/clip_wrong_gate.v
	$(CHECK_CLIP_CONNECTIONS) --database $(CLIP_TEST_DIR)/clip_wrong_gate.v 2>&1 | \
	  tee $(CLIP_TEST_DIR)/clip_wrong_gate.log; test $${PIPESTATUS[0]} -eq 1
	grep -qF 'gates of the new netlist: 1 of gate u_out_stage/u_clip_gate.u_icg (e.g. u_out_stage/clip_count\[0\])' \
	  $(CLIP_TEST_DIR)/clip_wrong_gate.log && \
	  echo "check-clip-connections-fails: failed on the flop moved to another gate, as expected"
	python3 tests/cases/clip_merged_constant.py $(CLIP_DATABASE_NETLIST) $(CLIP_TEST_DIR)/clip_merged_constant.v
	$(CHECK_CLIP_CONNECTIONS) --database $(CLIP_TEST_DIR)/clip_merged_constant.v 2>&1 | \
	  tee $(CLIP_TEST_DIR)/clip_merged_constant.log; test $${PIPESTATUS[0]} -eq 1
	grep -qF 'fan-in of register u_out_stage/g_row\[7\].row_data\[62\] pin D differs: the database adds constant 0' \
	  $(CLIP_TEST_DIR)/clip_merged_constant.log && \
	  echo "check-clip-connections-fails: failed on the register tied low again, as expected"

# Spare cells: ties, open outputs, clocks, masters and reach
CHECK_SPARES = python3 scripts/check_spares.py --banned $(BANNED_CELLS) $(addprefix --lef ,$(ECO_LEFS)) \
  --reach $(SPARE_CHECK_REACH) --chains $(CLIP_ECO_DIR)/scan_chains.tsv

check-spares: $(CLIP_DEF) $(CLIP_DATABASE_NETLIST)
	@mkdir -p $(CLIP_CHECK_DIR)
	$(CHECK_SPARES) --def $(CLIP_DEF) --netlist $(CLIP_DATABASE_NETLIST) --list $(CLIP_CHECK_DIR)/spares.csv 2>&1 | \
	  tee $(CLIP_CHECK_DIR)/spares.log; test $${PIPESTATUS[0]} -eq 0

# A spare that drives a functional gate, and a group taken out of a register's reach, must each fail
check-spares-fails: $(CLIP_DEF) $(CLIP_DATABASE_NETLIST)
	@mkdir -p $(CLIP_TEST_DIR)
	python3 tests/cases/spare_used.py $(CLIP_DATABASE_NETLIST) $(CLIP_TEST_DIR)/spare_used.v
	$(CHECK_SPARES) --def $(CLIP_DEF) --netlist $(CLIP_TEST_DIR)/spare_used.v --list $(CLIP_TEST_DIR)/spare_used.csv 2>&1 | \
	  tee $(CLIP_TEST_DIR)/spare_used.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^check-spares: FAIL spare spare_1_inv drives 1 loads on Y (net spare_used_net)' $(CLIP_TEST_DIR)/spare_used.log && \
	  echo "check-spares-fails: failed on the spare in use, as expected"
	python3 tests/cases/spare_out_of_reach.py $(CLIP_DEF) $(CLIP_TEST_DIR)/spare_out_of_reach.def --reach $(SPARE_CHECK_REACH) \
	  $(addprefix --lef ,$(ECO_LEFS))
	$(CHECK_SPARES) --def $(CLIP_TEST_DIR)/spare_out_of_reach.def --netlist $(CLIP_DATABASE_NETLIST) \
	  --list $(CLIP_TEST_DIR)/spare_out_of_reach.csv 2>&1 | tee $(CLIP_TEST_DIR)/spare_out_of_reach.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -Eq '^check-spares: FAILED, .*registers farther than $(SPARE_CHECK_REACH)(\.0)? um from every group' \
	  $(CLIP_TEST_DIR)/spare_out_of_reach.log && echo "check-spares-fails: failed on the group out of reach, as expected"

# Change report: every changed instance with its cause. Set CLIP_ECO_RUN to the new name when a new run is recorded.
CLIP_ECO_RUN ?= clip-eco-07
CLIP_ECO_INPUTS := $(ECO_INPUTS) eco/rtl.patch eco/model.patch eco/tb.patch clip_eco.mk tools/synth_clip_eco.tcl scripts/clip_patch.py scripts/netlist.py scripts/liberty_functions.py \
  flow/clip_eco.tcl flow/clip_eco_spares.tcl flow/global_route.tcl flow/layout.sdc flow/config.mk
CLIP_ECO_COMMIT = $(shell git log -1 --format=%H -- $(CLIP_ECO_INPUTS) | cut -c1-7)
CLIP_ECO_REPORT = python3 scripts/clip_eco_report.py --start $(CLIP_START_DIR)/eco.def --log $(CLIP_LOG)

clip-eco-report: $(CLIP_DEF) $(CLIP_START_DIR)/eco.def
	$(CLIP_ECO_REPORT) --eco $(CLIP_DEF) --csv runs/clip_eco_changes.csv --rst runs/clip_eco_changes.rst \
	  --run "$(CLIP_ECO_RUN)" --commit "$(CLIP_ECO_COMMIT)"

# The report on a DEF with one unlogged cell moved, which must fail on that cell
clip-eco-report-fails: $(CLIP_DEF) $(CLIP_START_DIR)/eco.def
	@mkdir -p $(CLIP_TEST_DIR)
	python3 tests/cases/clip_uncaused_move.py $(CLIP_DEF) $(CLIP_TEST_DIR)/clip_uncaused_move.def --log $(CLIP_LOG)
	$(CLIP_ECO_REPORT) --eco $(CLIP_TEST_DIR)/clip_uncaused_move.def --csv $(CLIP_TEST_DIR)/clip_eco_changes.csv \
	  --rst $(CLIP_TEST_DIR)/clip_eco_changes.rst 2>&1 | tee $(CLIP_TEST_DIR)/clip_eco_report.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAILED, 1 changed instances have no recorded cause" $(CLIP_TEST_DIR)/clip_eco_report.log && \
	  echo "clip-eco-report-fails: failed on the moved cell, as expected"

# The patch's SAT proof of a database net: a planted pair that differs on one input value in 262,144 must be
# refuted, and the same AND in another order proved
check-clip-sat-fails:
	@mkdir -p $(CLIP_TEST_DIR)
	python3 tests/cases/clip_sat_proof.py --liberty $(KIT_SOURCE)/lib/NLDM 2>&1 | tee $(CLIP_TEST_DIR)/clip_sat_proof.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q 'against the same in reverse order: proved equal' $(CLIP_TEST_DIR)/clip_sat_proof.log
	grep -q 'against a tie low: refuted' $(CLIP_TEST_DIR)/clip_sat_proof.log && \
	  echo "check-clip-sat-fails: refuted the planted pair, as expected"

# Clock insertion at the registers and macros of the functional ECO at SS and FF, with the spare flops on a row
# of their own, since they hang on the nearest leaf, gated or not, and clock nothing that a function reads
.PHONY: clip-clock-figures

clip-clock-figures: $(CLIP_ECO_DIR)/clip_eco.odb
	@mkdir -p $(CLIP_CHECK_DIR)
	for corner in SS FF; do \
	  CLOCK_APART='spare_*' CLOCK_CORNERS=$$corner LAYOUT_DB=$(CLIP_ECO_DIR)/clip_eco.odb LAYOUT_SPEF=$(CLIP_ECO_DIR)/clip_eco.spef \
	    PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(abspath build/kit/asap7) $(CLOCK_REPORT) > $(CLIP_CHECK_DIR)/clocks_$$corner.txt || exit 1; \
	  grep -A6 '^Clock  ' $(CLIP_CHECK_DIR)/clocks_$$corner.txt; \
	done
