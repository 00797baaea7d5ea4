# Checks of the metal-only ECO

METAL_CHECK_DIR := $(METAL_BUILD)/checks
METAL_TEST_DIR := $(METAL_BUILD)/tests
METAL_DATABASE_NETLIST := $(METAL_ECO_DIR)/metal_eco.v
METAL_DEF := $(METAL_ECO_DIR)/metal_eco.def
METAL_PATCH := $(METAL_ECO_DIR)/patch.tsv
METAL_CHANGED := $(METAL_ECO_DIR)/changed.txt

.PHONY: check-metal-connections check-metal-connections-fails check-metal-spares check-metal-spares-fails \
  metal-eco-report metal-eco-report-fails

# Every register, port and macro pin of the database against the level's netlist. Cones that differ in
# structure are proved equal in function, since synthesis of the patched RTL drops some redundant terms.
CHECK_METAL_CONNECTIONS = python3 scripts/check_metal_connections.py --new $(METAL_NETLIST) --patch $(METAL_PATCH) \
  --liberty $(KIT_SOURCE)/lib/NLDM

check-metal-connections: $(METAL_NETLIST) $(METAL_DATABASE_NETLIST)
	@mkdir -p $(METAL_CHECK_DIR)
	$(CHECK_METAL_CONNECTIONS) --database $(METAL_DATABASE_NETLIST) 2>&1 | tee $(METAL_CHECK_DIR)/connections.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Lane 2's flag back on its old net, and lane 1's spare with an input on the tie net, must each fail
check-metal-connections-fails: $(METAL_NETLIST) $(METAL_DATABASE_NETLIST)
	@mkdir -p $(METAL_TEST_DIR)
	python3 tests/cases/metal_reconnect.py $(METAL_DATABASE_NETLIST) $(METAL_TEST_DIR)/metal_old_flag.v \
	  --instance 'u_correct/out_clip\[2\]$$_DFFE_PP_' --pin D --net clip_eco_net_18
	$(CHECK_METAL_CONNECTIONS) --database $(METAL_TEST_DIR)/metal_old_flag.v 2>&1 | \
	  tee $(METAL_TEST_DIR)/metal_old_flag.log; test $${PIPESTATUS[0]} -eq 1
	grep -qF 'FAIL register u_correct/out_clip\[2\] pin D differs in function from the new netlist (database net clip_eco_net_18' \
	  $(METAL_TEST_DIR)/metal_old_flag.log && \
	  echo "check-metal-connections-fails: failed on the flag that counts the lower clamp again, as expected"
	python3 tests/cases/metal_reconnect.py $(METAL_DATABASE_NETLIST) $(METAL_TEST_DIR)/metal_spare_tied.v \
	  --instance spare_40_xor --pin B --net spare_40_low
	$(CHECK_METAL_CONNECTIONS) --database $(METAL_TEST_DIR)/metal_spare_tied.v 2>&1 | \
	  tee $(METAL_TEST_DIR)/metal_spare_tied.log; test $${PIPESTATUS[0]} -eq 1
	grep -qF 'FAIL register u_correct/out_clip\[1\] pin D differs in function from the new netlist (database net metal_eco_flag1_xor' \
	  $(METAL_TEST_DIR)/metal_spare_tied.log && \
	  echo "check-metal-connections-fails: failed on the spare input tied low, as expected"

# Spare cells: the used ones as the patch names them, the free ones tied and unloaded, masters and reach
CHECK_METAL_SPARES = python3 scripts/check_metal_spares.py --patch $(METAL_PATCH) --banned $(BANNED_CELLS) \
  $(addprefix --lef ,$(ECO_LEFS)) --reach $(SPARE_CHECK_REACH) --chains $(CLIP_ECO_DIR)/scan_chains.tsv

check-metal-spares: $(METAL_DEF) $(METAL_DATABASE_NETLIST)
	@mkdir -p $(METAL_CHECK_DIR)
	$(CHECK_METAL_SPARES) --def $(METAL_DEF) --netlist $(METAL_DATABASE_NETLIST) --list $(METAL_CHECK_DIR)/spares.csv 2>&1 | \
	  tee $(METAL_CHECK_DIR)/spares.log; test $${PIPESTATUS[0]} -eq 0

# A free spare of group 40 driving a functional gate, and a group taken out of a register's reach, must each fail
check-metal-spares-fails: $(METAL_DEF) $(METAL_DATABASE_NETLIST)
	@mkdir -p $(METAL_TEST_DIR)
	python3 tests/cases/spare_used.py $(METAL_DATABASE_NETLIST) $(METAL_TEST_DIR)/spare_used.v --spare spare_40_nand
	$(CHECK_METAL_SPARES) --def $(METAL_DEF) --netlist $(METAL_TEST_DIR)/spare_used.v --list $(METAL_TEST_DIR)/spare_used.csv \
	  2>&1 | tee $(METAL_TEST_DIR)/spare_used.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^check-metal-spares: FAIL free spare spare_40_nand drives 1 loads on Y (net spare_used_net), which the patch does not name' \
	  $(METAL_TEST_DIR)/spare_used.log && echo "check-metal-spares-fails: failed on the free spare in use, as expected"
	python3 tests/cases/spare_out_of_reach.py $(METAL_DEF) $(METAL_TEST_DIR)/spare_out_of_reach.def --reach $(SPARE_CHECK_REACH) \
	  $(addprefix --lef ,$(ECO_LEFS))
	$(CHECK_METAL_SPARES) --def $(METAL_TEST_DIR)/spare_out_of_reach.def --netlist $(METAL_DATABASE_NETLIST) \
	  --list $(METAL_TEST_DIR)/spare_out_of_reach.csv 2>&1 | tee $(METAL_TEST_DIR)/spare_out_of_reach.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -Eq '^check-metal-spares: FAILED, .*registers farther than $(SPARE_CHECK_REACH)(\.0)? um from every group' \
	  $(METAL_TEST_DIR)/spare_out_of_reach.log && echo "check-metal-spares-fails: failed on the group out of reach, as expected"

# Change report: every reconnected pin, spare, rerouted net and dead gate with its cause, the components
# compared and the mask list. Set METAL_ECO_RUN to the new name when a new run is recorded.
METAL_ECO_RUN ?= metal-eco-01
METAL_ECO_INPUTS := eco/metal metal_eco.mk tools/metal_eco.mk scripts/metal_patch.py scripts/metal_apply.py \
  scripts/metal_splice.py scripts/metal_feasibility.tcl flow/metal_route.tcl flow/metal_finish.tcl
METAL_ECO_COMMIT = $(shell git log -1 --format=%H -- $(METAL_ECO_INPUTS) | cut -c1-7)
METAL_ECO_REPORT = python3 scripts/metal_eco_report.py --start-def $(CLIP_ECO_DIR)/clip_eco.def \
  --start-netlist $(CLIP_ECO_DIR)/clip_eco.v --netlist $(METAL_DATABASE_NETLIST) --patch $(METAL_PATCH) \
  --changed $(METAL_CHANGED) --masks $(MASK_CSV) $(addprefix --lef ,$(ECO_LEFS))

metal-eco-report: $(METAL_DEF) $(METAL_DATABASE_NETLIST)
	$(METAL_ECO_REPORT) --def $(METAL_DEF) --csv runs/metal_eco_changes.csv --rst runs/metal_eco_changes.rst \
	  --run "$(METAL_ECO_RUN)" --commit "$(METAL_ECO_COMMIT)"

# The report on a DEF with one cell moved, then on one with a net rerouted outside the changed list
metal-eco-report-fails: $(METAL_DEF) $(METAL_DATABASE_NETLIST)
	@mkdir -p $(METAL_TEST_DIR)
	python3 tests/cases/metal_uncaused_change.py $(METAL_DEF) $(METAL_TEST_DIR)/metal_moved_cell.def \
	  --changed $(METAL_CHANGED) --change move
	$(METAL_ECO_REPORT) --def $(METAL_TEST_DIR)/metal_moved_cell.def --csv $(METAL_TEST_DIR)/metal_moved_cell.csv \
	  --rst $(METAL_TEST_DIR)/metal_moved_cell.rst 2>&1 | tee $(METAL_TEST_DIR)/metal_moved_cell.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q "^metal_eco_report: FAIL cell .* moved with no recorded cause" $(METAL_TEST_DIR)/metal_moved_cell.log && \
	  echo "metal-eco-report-fails: failed on the moved cell, as expected"
	python3 tests/cases/metal_uncaused_change.py $(METAL_DEF) $(METAL_TEST_DIR)/metal_rerouted_net.def \
	  --changed $(METAL_CHANGED) --change reroute
	$(METAL_ECO_REPORT) --def $(METAL_TEST_DIR)/metal_rerouted_net.def --csv $(METAL_TEST_DIR)/metal_rerouted_net.csv \
	  --rst $(METAL_TEST_DIR)/metal_rerouted_net.rst 2>&1 | tee $(METAL_TEST_DIR)/metal_rerouted_net.log; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q "^metal_eco_report: FAIL net .* rerouted with no recorded cause" $(METAL_TEST_DIR)/metal_rerouted_net.log && \
	  echo "metal-eco-report-fails: failed on the net rerouted outside the changed list, as expected"
