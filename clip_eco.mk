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
