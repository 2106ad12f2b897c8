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

Later draws
-----------

Directed cases from the reference model (products just below the smallest
normal, -0 updates, a scale hazard behind a long first pivot, a core reset at
each ring cycle after a core-register read) brought the top's draw to 26 of
30 over all modules and 15 of 20 in control logic (run M2, 748 s). Dispatch's
own draw then caught 24 of 30 (run M3): its survivors sat in the end-of-block
framing on empty tlast beats, the queue-full condition and lane 1's block
parity. Cases with empty tlast beats after a complete row and inside an open
row, a full 512-entry queue with an input-rate check, and a block that fills
every stripe to exactly 1,024 entries brought it to 27 of 30 and 18 of 20
(run M4).

Survivors that no top-level test can reach, from reading the RTL (not
proved): bit 25 of CYCLES and bit 60 of a bank word (no output reads them),
lane 1's ``row_block`` and ``row_first`` hold values (read only with their
valid strobes), the hint path while two blocks have ended (hints of 0 only
cost speed), and a block of zero rows, which the interface rules out.
