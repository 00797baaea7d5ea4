# Simulator command of the half-word line testbench

POPPY ?= poppy

# RTL runs of tests/half_word_tb.sv, four threads to a run
HALF_WORD_THREADS ?= 4
HALF_WORD_SIM = $(POPPY) sim -f $(1) --top half_word_tb --seed 1 --threads $(HALF_WORD_THREADS) \
  --build-threads $(HALF_WORD_THREADS)
