# Layout flow settings for the compact derivative

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Updated kit, from synthesis on
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7

# Outline at 65% of the core less the keep-out, from scripts/outline.py
export DIE_AREA = 0 0 298.512 188.19
export CORE_AREA = 2.16 2.16 296.352 186.03

# Keep-out of the base, 64.206 x 66.906 um in the core at the northeast corner
export KEEPOUT_AREA = 232.146 119.124 298.512 188.19

# Pins
export PINS_RX_CLOCK = 8.0 14.0
export PINS_SCAN_WEST = 14.5 20.0
export PINS_ISP_CLOCK = 171.0 177.0
export PINS_TEST = 178.0 182.0
export PINS_SCAN_EAST = 270.0 288.0
export PINS_OUT_FROM = 80.0

# Macros
export MACRO_ARRAY_X = 21.0
export MACRO_GRID_X = 186.0

# Placement repair: keep the synthesized logic, as the later repairs do. The stock flow passes SKIP_PIN_SWAP to
# the later stages only, and here placement repair rebuilt 102 cones, after which 140 registers of u_correct failed
# the sign-off's register-by-register comparison with the RTL (compact-try1).
export PLACE_REPAIR_ARGS = -skip_pin_swap

# Clock tree
export CLOCK_TRUNK_Y = 92.0
