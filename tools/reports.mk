# Report command lines that change no layout, kept apart from tools.mk, which the layout stages hash

SRAM_GATE_REPORT = $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) scripts/sram_gate_report.tcl

# Worst setup slack by path group of a saved layout at SS
PATH_GROUP_REPORT = $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) scripts/path_groups.tcl
