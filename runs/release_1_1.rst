Release 1.1
===========

Release 1.1 was judged on commit ``fcd2117``. A clean clone of that commit,
with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release`` to its
end on the machine's default settings (eight threads on cores 0 to 7). The
make rebuilt release 1.0 (synthesis, layout, power runs, views), ran its whole
sign-off with the release bars and its own checks, and then did the same for
the ECO of release 1.1: the patched copy, the synthesis of the patched RTL,
the ECO on the rebuilt 1.0 database, its power runs and views, the whole
sign-off of ``signoff/rop_eco.toml`` with the release bars, and the own
checks of the ECO layout. It took 2 hours 54 minutes 11 s of wall time in all, at a peak of 11.3 GB
for one process.

======================================= ==============
Stage                                   Wall time
======================================= ==============
1.0 synthesis to GDS                    3 min 41 s
1.0 power runs, six, three at a time    29 min 22 s
1.0 hand-off views                      44 s
1.0 whole sign-off and own checks       58 min 13 s
ECO sources, ECO and synthesis          1 min 48 s
ECO power runs, six, three at a time    29 min 13 s
ECO hand-off views                      47 s
ECO whole sign-off and own checks       50 min 18 s
======================================= ==============

The routed DEF of release 1.0 from the clean clone is identical, byte for
byte, to the one rebuilt in the working tree for the ECO, and the ECO's
routed DEF is identical to the one that the ECO's sign-off of commit
``70b3388`` judged.

The clone lay in a folder with no reference copy of the locked limits
beside it, so both sign-offs reported the lock check as not applicable,
with nothing to compare. The lock check passed in the working tree's ECO
sign-off (1 of 1).

Release 1.0
-----------

The sign-off of ``signoff/rop.toml`` on the rebuilt 1.0 layout passed with
nothing open:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 5 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  mutants      2 of 2 items passed, 383 s
    PASS  equiv        6 of 6 items passed, 425 s
    PASS  slack        36 of 36 items passed, 588 s
    PASS  gatesim      24 of 24 items passed, 736 s
    PASS  lvs          7 of 7 items passed, 785 s
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 1580 s
    PASS  clocks       16 of 16 items passed, 3441 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS rop: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its own checks passed: clock gating 98.9%, SLVT 8.2% of 90,303 cells, the
four-state run, the floorplan check on the placed and the routed database,
the scan flush of all eight chains, and the power ratios at SS (idle 6.9%,
partial 30.3%) and TT (4.8%, 29.0%).

Release 1.1
-----------

The sign-off of ``signoff/rop_eco.toml`` on the ECO layout passed with its
release bars:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 5 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 373 s
    PASS  mutants      2 of 2 items passed, 422 s
    PASS  slack        36 of 36 items passed, 513 s
    PASS  equiv        6 of 6 items passed, 517 s
    PASS  frozen       6 of 6 items passed, 573 s
    PASS  rtl          6 of 6 items passed, 623 s
    PASS  gatesim      24 of 24 items passed, 742 s
    PASS  lvs          7 of 7 items passed, 778 s
    PASS  drc          3 of 3 items passed, 1219 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  clocks       16 of 16 items passed, 2784 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 190 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS rop_eco: 31 passed; not applicable: lock, antenna, levels

Its frozen check against the rebuilt 1.0 layout gave the same figures as the
ECO's first sign-off:

================= ========== =========
Figure            Result     Goal
================= ========== =========
cells added       677        1,400
nets rerouted     1,110      2,200
cells moved       0          0
cells removed     0
cells resized     0
================= ========== =========

Setup slack was +24.7 ps at SS, hold +11.6 ps at FF, port skew 25.1 ps, IR
drop 2.56%, coverage 99.4% of lines and 98.5% of branches, and every mutant
was caught. The record check found all 27 main figures within 2% of the
rows that the ECO's first sign-off wrote. The three faults each failed the
bench in a copy of the project.

The own checks of the ECO layout passed: clock gating 98.9% (17,308 of
17,497 flops), SLVT 8.6% of 90,980 cells, the four-state run of the patched
RTL, the floorplan check on the ECO database, the scan flush of all eight
chains, and the power ratios at SS (idle 7.0%, partial 30.3%) and TT (4.8%,
29.0%).

The clock check took 46 minutes in this run and 57 minutes in the 1.0
sign-off before it, against 25 minutes in the release 1.0 run
(``runs/release_1_0.rst``). The power runs took 29 minutes for each release
against 16 there. The cause was not looked into.
