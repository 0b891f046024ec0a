Releases 1.5.2 and 1.6.1
========================

Releases 1.5.2 and 1.6.1 were judged together on commit ``47fcd94``. A
clean clone of that commit, with an empty build folder, lay beside a
reference copy of the locked files, where the sign-off's lock check looks
for them. It ran ``make release-1-6-1`` to its end on the machine's default
settings (eight threads on cores 0 to 7). The target rebuilt release 1.0,
the ECO of release 1.1 and the layouts of releases 1.2, 1.3, 1.4 and 1.6
and checked their DEFs against ``runs/def_hashes.sha256``, then built both
new releases' sources, synthesis and layouts and checked their DEFs, and
then, one after the other, built each release's power runs and views and
ran its whole sign-off with the release bars and its own checks. It took
1 hour 46 minutes 39 s (6,399 s) of wall time. For its first 26 minutes a CI run from another clone
shared the machine, on cores 8 to 14.

======================================= ==============
Stage                                   Time
======================================= ==============
1.0 synthesis to GDS                    2 min 5 s
1.1 ECO sources, cells and ECO          50 s
1.2 and 1.3 synthesis to GDS            4 min 29 s
1.4 floorplan to GDS                    1 min 56 s
1.6 sources and synthesis to GDS        2 min 36 s
1.5.2 sources and synthesis to GDS      1 min 56 s
1.6.1 sources and synthesis to GDS      3 min 0 s
1.5.2 power runs, six, three at a time  14 min 36 s
1.5.2 sign-off and own checks           26 min 33 s
1.6.1 power runs, six, three at a time  16 min 42 s
1.6.1 sign-off and own checks           30 min 43 s
======================================= ==============

Rebuilds and hashes
-------------------

``layouts-1-6-1`` checked the six earlier DEFs before it built the new
layouts, and the two new DEFs after them, against the hashes that the
working tree's sign-offs judged:

.. code-block:: text

    build/flow/orfs/results/asap7/rop/base/6_final.def: OK
    build/flow/orfs/results/asap7/rop/eco/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r12/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r13/6_final.def: OK
    build/flow/orfs/results/asap7/rop/wide/6_final.def: OK
    build/flow/orfs/results/asap7/rop/deep/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r152/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r161/6_final.def: OK

The ECOs of releases 1.5 and 1.5.1 did not run, since this release target
leaves them out (``README.rst``, open items).

Sign-off of release 1.5.2
-------------------------

Every check passed with the release bars, the lock check comparing the
clone with the reference copy, the rebuilt check the kept views with those
built in the clone, and the record check every figure with
``runs/signoff.csv``:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  lock         2 of 2 items passed, 3 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  slack        36 of 36 items passed, 284 s
    PASS  ir           2 of 2 items passed, 800 s
    PASS  clocks       16 of 16 items passed, 1445 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       6 of 6 items passed, 109 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS rop_1_5_2: 31 passed; not applicable: frozen, antenna, levels
    r152-signoff: sign-off and own checks took 1593 s, passed

The own checks passed: the views against release 1.5.1 (the same pins, and
``scan_en``'s new arcs to both clocks), clock gating 98.2%, SLVT 2.3%, the
four-state run, the read-to-write monitor, the floorplan check with the
wide outline (starting utilization 0.541), the scan flush of all eight
chains, the spare check, the power ratios (idle 5.6%, partial 29.5% at SS)
and the hold-buffer bound (1,372, at most 3,000).

Sign-off of release 1.6.1
-------------------------

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  lock         2 of 2 items passed, 3 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  slack        36 of 36 items passed, 278 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  clocks       16 of 16 items passed, 1688 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       5 of 5 items passed, 107 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS rop_1_6_1: 31 passed; not applicable: frozen, antenna, levels
    r161-signoff: sign-off and own checks took 1843 s, passed
    release-1-6-1: took 6399 s, passed

The own checks passed: the views against release 1.6 (the same pins, and
``scan_en``'s new arcs), clock gating 98.1%, SLVT 2.9%, the four-state run,
the read-to-write monitor, the floorplan check with the derivative's
outline (starting utilization 0.541), the scan flush, the spare check, the
power ratios (idle 5.9%, partial 29.6% at SS) and the hold-buffer bound
(2,032, at most 3,000). Since the record check compared every figure with
the working tree's rows, the figures of ``runs/core_reset_mend.rst`` are
the release's.

Cell mix of release 1.6.1
-------------------------

The clone's release 1.6 DEF and the working tree's release 1.6.1 DEF were
compared by master. They hold 87,314 and 89,992 standard cells, fillers,
decaps and taps aside, and differ across the whole mix (for example 5,857
fewer INVx1 and 5,820 more INVxp33, 1,151 fewer AO32x1 and 929 more AO22x1),
so synthesis mapped much of the design differently. Which of the changes
gives the 272 um2 of extra cell area was not worked out.

CI
--

``.ci/run`` passed from a fresh clone of ``47fcd94`` with an empty home, on
cores 8 to 14 beside the first 26 minutes of the release run: ``ci: 22 of
22 stages passed`` in 1,543 s, over the 20-minute aim. The stages of each
new release took about 8 minutes of it: the patched model's tests and the
function checks with coverage and mutants, the ``resets`` run stopping on
the old RTL, the placement with its checks, that placement's equivalence
with the RTL and the early sign-off. The check tests of ``6a96b24``, with
the views of both releases, were not in that run.


After the records landed, ``.ci/run`` passed alone from a fresh clone of
``bb5e601`` with an empty home on the machine's default settings: ``ci: 22
of 22 stages passed`` in 1,540 s, with the check tests at 85 of 85. The
function checks of release 1.0 ended 4 minutes in, the stages of release
1.5.2 took about 8 minutes and those of release 1.6.1 about 5, so CI runs
5.7 minutes over its 20-minute aim.

Two later runs passed alone from fresh clones with an empty home: ``ci: 22
of 22 stages passed`` in 1,421 s from ``4e51f0b`` and in 1,376 s from
``24b3881``, with the check tests at 85 of 85 in both. ``24b3881`` changed
only two sentences of the interface document and the integration notes, so
that run repeats the stages of ``4e51f0b`` on the same design.
