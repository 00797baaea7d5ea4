# Layout hook (PRE_RESIZE_TCL) of the compact derivative: the timing repair's price of area
#
# The level's outline is fixed and leaves room that the repair at its default price does not use, so the
# repair may spend cell area for speed at a lower price. The setting is stored in the design, so the repairs
# after the clock tree and after global routing take it as well as the placement repair. Where some ends cannot
# meet the clock, the others within its reach are closed too.
set_opt_config -area_per_period 10 -close_reachable 1
