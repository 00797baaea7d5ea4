# Simulator command of the stream continuity testbench

POPPY ?= poppy

# RTL runs of tests/stream_tb.sv, four threads to a run
STREAM_THREADS ?= 4
STREAM_SIM = $(POPPY) sim -f $(1) --top stream_tb --seed 1 --threads $(STREAM_THREADS) \
  --build-threads $(STREAM_THREADS)
