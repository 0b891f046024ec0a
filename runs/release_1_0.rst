Release 1.0
===========

Release 1.0 was judged on commit ``c6cd64d``. A clean clone of that commit,
with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release`` to its
end on the machine's default settings (eight threads on cores 0 to 7). The
make rebuilt synthesis, the layout, the six power runs and the hand-off views,
then ran the whole sign-off with its release bars and the project's own
checks. It took 44 minutes 45 s of wall time in all, at a peak of 9.4 GB for
one process. The stages took:

======================================= ==============
Stage                                   Wall time
======================================= ==============
synthesis to GDS                        2 min 19 s
power runs, six, three at a time        16 min 13 s
hand-off views                          22 s
whole sign-off and own checks           25 min 48 s
======================================= ==============

The routed DEF of the clean clone is identical, byte for byte, to that of the
third layout (commit ``407de1c``). The sign-off passed with nothing open::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  macros       15 of 15 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  crossings    5 of 5 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  rtl          6 of 6 items passed, 265 s
    PASS  mutants      2 of 2 items passed, 270 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 283 s
    PASS  slack        36 of 36 items passed, 291 s
    PASS  corners      11 of 11 items passed, 298 s
    PASS  lvs          7 of 7 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 491 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  power        4 of 4 items passed, 669 s
    PASS  drc          3 of 3 items passed, 694 s
    PASS  ir           2 of 2 items passed, 778 s
    PASS  exceptions   3 of 3 items passed, 1522 s
    PASS  constrained  19 of 19 items passed, 1522 s
    PASS  clocks       16 of 16 items passed, 1522 s
    PASS  sdc          21 of 21 items passed, 1523 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS rop: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS chain 0: 2374 flops, walking one back after 2374 shifts
    PASS chain 1: 2374 flops, walking one back after 2374 shifts
    PASS chain 2: 2374 flops, walking one back after 2374 shifts
    PASS chain 3: 2374 flops, walking one back after 2374 shifts
    PASS chain 4: 2374 flops, walking one back after 2374 shifts
    PASS chain 5: 2374 flops, walking one back after 2374 shifts
    PASS chain 6: 2375 flops, walking one back after 2375 shifts
    PASS chain 7: 878 flops, walking one back after 878 shifts

The rebuilt check found the committed abstract and both timing models equal
to those that ``make views`` wrote from this layout. The record check found
all 27 main figures within 2% of ``runs/signoff.csv``. Of the report's
figures, only the bench's simulation time differs from the third run (2.56 s
against 2.21 s), so the README's figures stand as they are.

The own checks that followed, as printed:

.. code-block:: text

    check_clock_gating: PASS 98.9% of flops behind a clock gate (17308 of 17497, limit 90%)
    check_vt_mix: PASS SLVT 8.2% of 90303 standard cells (limit 32%)
    FOUR-STATE PASS: 542 core and 114 ring checks, no unknown control output, 3 drains
    Floorplan check: passed          (placed database, and again on the routed one)
    SCAN PASS                        (8 chains, each walking one back after its length)
    power_ratios: PASS at SS idle/full 6.9% (limit 15%), partial/full 30.3% (limit 40%)
    power_ratios: PASS at TT idle/full 4.8% (limit 15%), partial/full 29.0% (limit 40%)
    check_view_corners: PASS every one of 289 outputs has a faster clock-to-output in the fast model
    check_lef: PASS keep-out open on M1 to M5, every pin on its edge
    signoff: sign-off and own checks took 1548 s, passed

The views stage read each stand-alone constraint file back on the routed
netlist without error or warning. The worst port slacks with the plain
delays were within 12 ps of those with the mode's own constraints, on the
pessimistic side for outputs, since plain delays lose the common clock path
of the reference register.

CI (``.ci/run``) passed from a fresh clone of the same commit with an empty
HOME, all nine stages, in 8 minutes 31 s.

The commits after ``c6cd64d`` change only ``doc/spec.rst``,
``tools/README.rst``, this record and the README. Tag ``v1.0`` marks the
commit that adds this record.

Not run or not judged: the kit has no antenna rules and no LVS deck, the DRC
deck ran on a fifth of the die's windows, the SRAMs are black boxes with
typical-only views, and the power figures leave out glitch power and the FF
corner.
