=====================
Testbench and mutants
=====================

The testbench (``tb/mlse_tb.sv``) plays the model's cases and checks every
decision beat, ring reply and table entry. It is run by ``signoff run
signoff/mlse_top.toml --only lock,design,bench`` on the RTL, nine runs.

bench-d16 and bench-d12
=======================

With the survivor depth at 16 the workload run first failed on
``CHANGE_SLOT``: the RTL let the slot counter count while the grid was
unarmed, and a setting written before arming recorded slot 11 where the model
gave 0 (the plan then said only that the counter counts after arming). The
plan now states that the counter holds while unarmed and that a change then
records the held count, and the grid and the register block follow it. The
grid also keeps ``STATUS.armed`` through a drain and ignores a re-arm while
draining, as the model does. After that all nine runs passed.

==============================  ===========  ===========
figure                          depth 16     depth 12
==============================  ===========  ===========
runs passing                    9 of 9       9 of 9
bench_decisions_per_cycle       14           14
bench_latency_cycles            259          255
bench_latency_spread_cycles     0            0
==============================  ===========  ===========

mutants-d16
===========

``signoff run signoff/mlse_top.toml --only mutants`` passed both bars in 694 s
with three survivors:

* ``rtl/mlse_reset_sync.sv``: the second stage of the ring side's view of the
  core reset loses its reset;
* ``rtl/mlse_engine.sv``: ``pm_less[5]`` stuck at 1 in the best-state select;
* ``rtl/mlse_engine.sv``: ``word_last`` inverted in the keep of word 0.

Each needs a better test; the design is not changed for them.

mutants-d12
===========

Two survivors got tests in existing runs. The ``ring`` run now sends a request
in the first ring cycle after ``rst_n`` falls (2.5 ns and 18 ns after the edge)
and expects the error reply exactly three ring cycles after the request
entered, which the lost reset delays by one. The ``start_state`` case gained
32 segments in which states 2 and 3 keep survivors of their own (all 2s and
all 3s) while their path metrics tie or state 2 leads, so a best-state select
that prefers state 3 sends wrong words. Each test was seen to fail with its
mutant applied by hand.

======================  ==============  ==============
bar                     mutants-d16     mutants-d12
======================  ==============  ==============
all modules (26 of 30)  28 of 30        30 of 30
control (14 of 20)      19 of 20        19 of 20
time                    694 s           632 s
======================  ==============  ==============

The remaining survivor (``word_last`` inverted in the keep of word 0) is
listed in the Biskra-MLSE top testbench, section Known survivors: the two versions differ only if the engine's keep
changes in the last cycle of word 0, 48 cycles after the start, while the top
sends the keep at 14 cycles and the interface allows at most 37.
