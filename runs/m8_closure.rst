Eight-macro derivative closure
==============================

The eight-macro derivative was built from release 1.6's sources with the level's line-buffer
patch, synthesized on the updated kit and laid out with the settings of ``flow/m8.mk`` in the
full-rate derivative's outline. Each run below names its commit.

Bench before layout
-------------------

The sign-off's lock, design and bench items ran on the level's copy at commit e820932,
before any layout setting of the level was committed (run m8-bench)::

    signoff run signoff/bronzewing_m8.toml --only lock,design,bench --out build/signoff/m8-bench -j 6

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 53 s
    figures: bench_frames_start_ns=2608 bench_frames_end_ns=23447 bench_lanes=4 bench_line_quads_per_kclk=1000 bench_cycles=26024
    SIGNOFF PARTIAL bronzewing_m8 (not signed off): 3 passed

The twelve runs passed with the odd-group assertion bound in every run, with the figures of
release 1.6: 4 lanes and 1,000 quads per 1,000 clocks.
