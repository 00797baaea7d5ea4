# Tool commands of the metal-only ECO

# Setup slack at SS behind each candidate net, on the functional ECO's sign-off parasitics
METAL_FEASIBILITY = $(LAYPNR) -exit -no_init -threads 4 scripts/metal_feasibility.tcl

# Route of the changed nets around the held wiring, at a fixed thread count so that it repeats
METAL_ROUTE_THREADS := 8
METAL_ROUTE = $(LAYPNR) -exit -no_init -threads $(METAL_ROUTE_THREADS) flow/metal_route.tcl

# Database and netlist of the spliced layout
METAL_FINISH = $(LAYPNR) -exit -no_init -threads 4 flow/metal_finish.tcl
