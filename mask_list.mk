# Mask list of the metal-only ECO

MASK_BEFORE ?= build/bronzewing_clip_eco/eco/clip_eco.gds
MASK_AFTER ?= build/bronzewing_metal_eco/eco/metal_eco.gds
MASK_CSV ?= runs/metal_eco_masks.csv
MASK_RST ?= runs/metal_eco_masks.rst
MASK_KIT ?= $(FLOW_HOME)/platforms/asap7/KLayout
MASK_FAULT_DIR := build/bronzewing_metal_eco/tests/mask_list

# The GDS merge writes the DEF's placement blockage and region on layers that it numbers itself, since the kit's
# layer map has no entry for them. They are named here and always count as base layers.
MASK_LAYERS ?= 31/0=PLACEMENT_BLK 32/0=REGIONS

MASK_LIST = $(PYTHON_EXE) scripts/mask_list.py $(1) $(2) --csv $(3) --rst $(4) --kit $(MASK_KIT) \
  $(addprefix --layer ,$(MASK_LAYERS))

.PHONY: mask-list mask-list-fails

mask-list:
	$(call MASK_LIST,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_CSV),$(MASK_RST))

# A standard cell moved in a copy of the layout must fail on its base layers
mask-list-fails:
	mkdir -p $(MASK_FAULT_DIR)
	$(PYTHON_EXE) tests/cases/gds_moved_cell.py $(MASK_BEFORE) $(MASK_FAULT_DIR)/moved_cell.gds
	$(call MASK_LIST,$(MASK_BEFORE),$(MASK_FAULT_DIR)/moved_cell.gds,$(MASK_FAULT_DIR)/masks.csv,$(MASK_FAULT_DIR)/masks.rst) \
	  2>&1 | tee $(MASK_FAULT_DIR)/mask_list.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^mask-list: FAILED, base layer .* changed' $(MASK_FAULT_DIR)/mask_list.log && \
	  echo "mask-list-fails: failed on the moved cell, as expected"
