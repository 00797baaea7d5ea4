# Timing repair's price of area, for a level whose outline leaves room that the repair at the default price does
# not use (flow/compact_repair.mk). The setting is stored in the design, so the repairs after the clock
# tree and after global routing take it as well as the placement repair. The ends within reach of the clock are
# closed too, where some cannot meet it.
set_opt_config -area_per_period 10 -close_reachable 1
