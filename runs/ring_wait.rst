Ring wait for the acknowledge to fall
=====================================

The ring node holds the request of a new arm while its synchronized
acknowledge of the previous arm is still high (step 1 of the arm handshake in
the specification). At the block's clocks this branch is never taken. The core
drops its acknowledge two to three core clocks after the request falls, and the
node sees the fall two ring clocks later. When the next arm follows at once,
the node can raise its request seven ring clocks after the previous request
fell, and each write before the arm adds two. The node therefore waits only
when two to three core clocks last longer than about five ring clocks (20 ns),
which needs a core clock slower than about 7 ns. The crossing allows any
ratio of the two clocks, so such a core clock is legal, and the wait had to be
reached in a test.

Runs with a slow core clock
---------------------------

The ring unit testbench now takes the core clock period and phase as plusargs
(``+core_period`` and ``+core_phase``, in ps). With ``+back_to_back`` it queues
the quads of 40 draws first and then every packet, zero to two writes and an
arm for each draw, so that the arms reach the node back to back. A fifth of the
draws repeat the token of the draw before. Each run does this twice, first with
``ring_out_ready`` always high and then with it high 60% of the time. Without
``+back_to_back`` the bench refuses a core clock of a third of the ring clock
or more, because its reset cases need the faster core clock.

``tb/unit/ring/run.sh`` runs eight such runs (``SLOW_RUNS``) after the eight
runs at the block's clocks, at core clocks of 10.437 to 18.264 ns against the
4 ns ring clock, with both clock phases spread. The whole script took 19 s on
one core, most of it in the build.

The bench counts a wait in each ring clock in which the node had a complete arm
pending, with its request low and its synchronized acknowledge high, and kept
the request low at that edge. It reads these signals inside the ring node. A
run with ``+back_to_back`` fails if no arm waited. The bench also checks these
points, of which the first two are new:

- The request rises only at an edge where both the acknowledge at the port and
  the node's synchronized acknowledge were low.
- Every arm of a phase is copied once, in the order sent and with the token
  sent.
- Each copy reads the shadow that the reference model built from the bytes
  taken, and the active state matches the last copy in every core clock.
- Every byte taken is forwarded once and in order, and no byte is taken behind
  an open arm.

The runs below are those of ``tb/unit/ring/run.sh`` on the frozen RTL (commit
``6090229``, unchanged at ``6ef2809``).

.. csv-table::
   :header: "Seed", "Core clock (ps)", "Core phase (ps)", "Ring phase (ps)", "Arms waited (of 40 + 40)", "Ring clocks held", "Result"
   :widths: 8, 14, 14, 14, 20, 14, 10

   "1", "12,610", "7,919", "1,831", "19 + 6", "48", "pass"
   "2", "15,219", "619", "3,662", "31 + 11", "108", "pass"
   "3", "17,828", "5,929", "1,493", "39 + 27", "260", "pass"
   "4", "10,437", "365", "3,324", "17 + 5", "34", "pass"
   "5", "13,046", "457", "1,155", "25 + 11", "76", "pass"
   "6", "15,655", "549", "2,986", "37 + 16", "161", "pass"
   "7", "18,264", "641", "817", "39 + 24", "265", "pass"
   "8", "10,873", "8,987", "2,648", "22 + 5", "49", "pass"

In all, 334 of the 640 arms waited, for 1,001 ring clocks, and every arm took
effect once. The eight runs at 888 ps printed the same lines as before the
change and reached no wait.

To find where the wait starts, the same bench was run with ``+back_to_back`` at
other core clocks (seeds 1 to 3, core phase 777 ps times the seed, ring phase
as in the slow runs). Arms waited, of 80:

.. csv-table::
   :header: "Core clock (ps)", "Seed 1", "Seed 2", "Seed 3"
   :widths: 25, 25, 25, 25

   "888, 2,001, 4,001, 6,001, 7,001", "0", "0", "0"
   "7,501", "13", "13", "8"
   "8,001", "18", "16", "13"
   "10,001", "33", "31", "34"
   "14,001", "37", "38", "35"
   "20,001", "70", "68", "70"
   "30,001", "78", "78", "77"

The runs with no wait failed on the count and on nothing else.

Failing on a bad input
----------------------

``tests/cases/ring_no_wait.patch`` drops ``!acknowledge_sync`` from the
condition that raises the request, so that the node raises a new request one
clock after the arm's last byte whatever its acknowledge. You run the slow-core
runs against it with::

    RUNS=0 PATCH=tests/cases/ring_no_wait.patch tb/unit/ring/run.sh

The script copies ``rtl/`` to ``build/ring/bad/rtl``, applies the patch, and
failed all eight runs with exit status 1::

    ring unit: seed 1, core clock 12610 ps at phase 7919 ps, ring phase 1831 ps: FAIL, see /work/main/build/ring/bad/slow_1.log
    ring unit:   [219832] %Error: ring_tb.sv:178: Assertion failed in ring_tb.fail: ring_tb: arm request raised while the acknowledge was still high
    ring unit: seed 2, core clock 15219 ps at phase 619 ps, ring phase 3662 ps: FAIL, see /work/main/build/ring/bad/slow_2.log
    ring unit:   [277663] %Error: ring_tb.sv:178: Assertion failed in ring_tb.fail: ring_tb: arm request raised before the synchronized acknowledge fell
    ...
    ring unit: FAIL, 8 of 8 runs failed

The eight runs at 888 ps passed on the same patched RTL
(``RUNS=8 SLOW_RUNS=0``), which is the gap that these runs close.

In seed 1 the request of arm 0 fell at 187.8 ns. Arm 1 was complete at
211.8 ns, and the patched node raised its request at 215.8 ns, while the core's
acknowledge was still high (it fell at 216.0 ns). One ring clock later the node
saw its own request and its stale synchronized acknowledge both high, so it
dropped the request and took ring bytes again, with no copy made. The core
caught the 4 ns request pulse at 228.6 ns and copied a shadow that the next
draw's writes were already changing. With the stop on the first error lifted
(``+verilator+error+limit+100000``) the run went on to report bytes taken behind
the open arm, a copied shadow that differed from its arm, and finally no
progress after 100 us, since the quads of the lost arm's token never issue.

The bad patch stops every run at the handshake check, so the new outcome checks
were each seen to fail on a scratch copy of the bench with a fault in its own
bookkeeping, run at the clocks of slow seed 1 and not kept. A copy counted twice
gave "arm 0 took effect 2 times", an uncounted copy "arm 3 took effect 0 times",
a token changed after sending "arm 7 has token aba962bf where 54569d40 was
sent", an extra arm "41 arms completed where 40 were sent", and an order record
off by one "arm 1 copied after arm 1". The count check failed on the good RTL
in the sweep above, with "no arm waited for the acknowledge to fall".

What was not checked
--------------------

- Resets with a slow core clock. The reset cases rely on a ring clock of more
  than three core clocks, so the slow-core runs have no reset after power-up.
- The block testbench and the netlists at a slow core clock. Only the RTL of
  the two units ran, in Verilator, as the script builds it.
- Metastability. The synchronizers resolve at once in this simulation, so the
  runs spread the clock phases but never model a late resolution.
- The script's slow runs cover core clocks of 10.4 to 18.3 ns. Slower and
  faster core clocks ran only in the sweep.
- The own checks' script does not run the patched case.
