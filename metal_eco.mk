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
include metal_eco_tests.mk
