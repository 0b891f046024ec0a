Release 1.6
===========

Release 1.6 was judged on commit ``11544d2``. A clean clone of that commit,
with an empty build folder, lay beside a reference copy of the locked files,
where the sign-off's lock check looks for them. It ran ``make release-1-6``
to its end on the machine's default settings (eight threads on cores 0 to
7). The target rebuilt release 1.0, the ECO of release 1.1, the layouts of
releases 1.2 to 1.4 and the ECOs of releases 1.5 and 1.5.1 and checked their
DEFs against ``runs/def_hashes.sha256``, then built the derivative's sources,
synthesis and layout and checked its own DEF, built its power runs and
views, and ran the whole sign-off of ``signoff/rop_deep.toml`` with the
release bars and the own checks of the layout. It took 56 minutes 4 s
(3,364 s) of wall time in all. For its first 23 minutes a CI run from
another clone shared the machine, on cores 8 to 14.

======================================= ==============
Stage                                   Time
======================================= ==============
1.0 synthesis to GDS                    1 min 57 s
1.1 ECO sources, cells and ECO          43 s
1.2 and 1.3 synthesis to GDS            4 min 3 s
1.4 floorplan to GDS                    1 min 49 s
1.5 and 1.5.1 ECOs, map to GDS          3 min 11 s
1.6 sources and synthesis to GDS        2 min 40 s
1.6 power runs, six, three at a time    14 min 17 s
1.6 hand-off views                      22 s
1.6 sign-off and own checks             26 min 53 s
======================================= ==============

Rebuilds and hashes
-------------------

``layouts-1-6`` checked the seven earlier DEFs before it built the
derivative's layout, and the derivative's DEF after it, against the hash
that the working tree's sign-off judged (``8266b269...``). The earlier DEFs
came out byte for byte although the synthesis script, the equivalence
script, the floorplan check and the Makefile's flow-variable lookup now take
the derivative's settings, each with the earlier releases' behavior as its
default.

.. code-block:: text

    build/flow/orfs/results/asap7/rop/base/6_final.def: OK
    build/flow/orfs/results/asap7/rop/eco/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r12/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r13/6_final.def: OK
    build/flow/orfs/results/asap7/rop/wide/6_final.def: OK
    build/flow/orfs/results/asap7/rop/wide_eco/6_final.def: OK
    build/flow/orfs/results/asap7/rop/wide_eco2/6_final.def: OK
    build/flow/orfs/results/asap7/rop/deep/6_final.def: OK

Sign-off
--------

Every check passed with the release bars, the lock check comparing the clone
with the reference copy (which now holds ``signoff/rop_deep.limits.toml``),
the rebuilt check the kept views with those built in the clone, and the
record check every figure with ``runs/signoff.csv``:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  drc          3 of 3 items passed, 630 s
    PASS  ir           2 of 2 items passed, 773 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       4 of 4 items passed, 96 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS rop_deep: 31 passed; not applicable: frozen, antenna, levels
    deep-signoff: sign-off and own checks took 1613 s, passed
    release-1-6: took 3364 s, passed

The own checks passed: the views against release 1.2 on the new outline
(the same 1,145 pins, directions and uses), clock gating 98.1%, SLVT 2.6%,
the four-state run (542 core and 114 ring checks), the read-to-write monitor
(13 clocks over 3,232 words), the floorplan check with the derivative's
outline and SRAMs (starting utilization 0.540), the scan flush of all eight
chains, the spare check (852 spare cells, every register within 17.71 um of
a group), the power ratios (idle 6.1%, partial 29.7% at SS) and the
hold-buffer bound (2,389, at most 3,000).

Before and after
----------------

The release 1.6 figures are the release run's. Release 1.2's are its rows of
``runs/signoff.csv``, its records (``runs/recovery_layout.rst``,
``runs/release_1_2.rst``) and ``doc/integration.rst``.

=============================== ======================== ==========================
Figure                          Release 1.2              Release 1.6
=============================== ======================== ==========================
Outline                         166.536 x 247.59 um      177.552 x 264.06 um
                                (41,232.6 um2)           (46,884 um2)
Macros                          2 fakeram7_64x256,       2 fakeram7_256x256,
                                1 fakeregfile_64x64,     1 fakeram_256x64,
                                4 fakeram_256x128        4 fakeram_256x128
                                (8,964 um2)              (11,906 um2)
Queue, quads held from empty    64, 66                   256, 258
Setup at SS                     +21.7 ps                 +18.7 ps
Hold at FF                      +4.1 ps                  +5.9 ps
Placed cells                    84,928                   87,314
Spare cells                     none                     852 in 142 groups
Cell area                       13,375.5 um2             13,634 um2
Power at TT, workload           69.88 mW                 67.98 mW
Standard cells, full load, SS   35.69 mW                 36.66 mW
SRAM power, full load, TT       not recorded apart       22.46 mW (estimate)
Leakage at idle, SS, cells      0.545 mW                 0.576 mW
SLVT share of cells             2.5%                     2.6%
Hold buffers                    1,755                    2,389
Clock latency at SS, ``clk``    322 ps                   324 ps
Wire length                     559,516 um               589,928 um
Static IR drop                  2.31%                    1.48%
Read issue to write             13 clocks                13 clocks
Worst setup end, flow / sign-   not compared             +18.19 / +18.74 ps
off timer
Worst hold end at FF, flow /    not compared             +6.71 / +5.88 ps
sign-off timer
=============================== ======================== ==========================

The flow and sign-off slacks at the worst ends come from ``make
deep-correlation`` on the working tree's layout, whose DEF the release run
rebuilt byte for byte (``runs/deep_layout.rst``). Release 1.4 had the same
SRAMs as release 1.2 and drew 25.49 mW in them at TT.

CI
--

``.ci/run`` passed from a fresh clone of ``11544d2`` with an empty home, on
cores 8 to 14 beside the release run: ``ci: 20 of 20 stages passed`` in
1,372 s. Its five new stages ran the derivative's patched model tests and
its lock, design, bench, coverage and mutants checks, the held-queue count
on the release 1.5 copy (66) and its one-off check, the derivative's flow
through placement with the floorplan and spare checks and their bad copies,
that placement's equivalence with its RTL, and the early sign-off on it.

After the records landed, ``.ci/run`` passed from a fresh clone of
``1cc9b74`` with an empty home on the default cores, alone on the machine:
``ci: 20 of 20 stages passed`` in 1,230 s. The stages' start times, taken
from the log as it grew, give the derivative's five stages 362 s:

======================================= ==============
Stage                                   Time
======================================= ==============
``deep-function`` (model tests, lock,   159 s
design, bench, coverage, mutants)
``deep-held-queue``                     7 s
``deep-place``                          41 s
``deep-equiv``                          27 s
``deep-early``                          128 s
the fifteen earlier stages              about 868 s
======================================= ==============

CI thus takes about 20.5 minutes alone, 30 s over its aim of 20, and about
23 minutes beside a release run. Every stage stays in CI. The derivative's
layout, power runs, views, whole sign-off and own checks run only in ``make
signoff`` and ``make release-1-6``, as those of the earlier releases do.

A CI run of ``02a7620`` was started twice by mistake, and the first was
stopped within a minute, when the second's fresh clone replaced its folder.
It decided nothing and is not counted.

Commit ``02a7620`` added the derivative's kept views and the end-slack
comparison to the check tests. ``.ci/run`` from a fresh clone of it, with an
empty home on the default cores, passed ``ci: 20 of 20 stages passed`` in
1,179 s, with ``check-tests: PASS 78 of 78 cases gave the expected
verdict``.

A last ``.ci/run`` from a fresh clone of ``73c6b23``, with an empty home on
the default cores and nothing else running, passed ``ci: 20 of 20 stages
passed`` in 1,352 s, 173 s longer than the run of ``02a7620`` on the same
stages. The stages' own times were not taken in this run, so the spread is
not traced to a stage. CI therefore runs from 19.7 to 22.5 minutes alone.

``make deep-picture`` first left the flow's variable lookup at release
1.0's macros in the picture's own make call, whose DEF reader then stopped on
the derivative's SRAMs (``ODB-0421``). The README's picture had been drawn by
hand with the lookup set; the target now passes it, and drew the same
picture byte for byte.
