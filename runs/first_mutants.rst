First mutant run
================

Run M1 drew 30 mutants over all modules and 20 more in control logic from the
top's RTL, with the twelve bench runs. Coverage passed. The control draw
passed, the draw over all modules did not:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 836 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)

Survivors in the draw over all modules:

- the multiply-subtract's scale hazard compare (bit 4 of a slot number),
- the multiplier's round-up to the smallest normal,
- the subtractor's test for a zero or subnormal larger operand,
- the row queue's bypass condition,
- bit 25 of the CYCLES counter, which no short run reaches,
- bit 60 of a bank word, which no output reads,
- the working row's read enable during finish.

Each catchable one gets a directed stimulus from the reference model: long
rows with hazards 16 slots apart, products just below the smallest normal,
explicit zero entries, input bursts and pauses around an empty queue, and
rows whose diagonal is their last entry. The run took 14 minutes with four
cores, which sets how CI can carry it.
