# Layout flow settings for the faster speed grade: the compact derivative with the ISP clock at 1.25 GHz, in
# the same outline, pins, keep-out, macro placement, power grid and updated kit

include $(dir $(lastword $(MAKEFILE_LIST)))compact.mk

# ISP clock period in ps, read by the functional constraints
export ISP_PERIOD = 800

# SLVT cells beside RVT and LVT, for the paths that need them. RVT stays first, so that flops, clock buffers,
# taps and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
