Release 1.5.1
=============

Release 1.5.1 was judged on commit ``ddbd062``. A clean clone of that commit,
with an empty build folder, lay beside a reference copy of the locked files,
where the sign-off's lock check looks for them. It ran ``make release-1-5-1``
to its end on the machine's default settings (eight threads on cores 0 to
7). The target rebuilt release 1.0, the ECO of release 1.1, the layouts of
releases 1.2 to 1.4 and the ECO of release 1.5 and checked their DEFs against
``runs/def_hashes.sha256``, then ran the release 1.5.1 ECO and checked its own
DEF, built its power runs and views, and ran the whole sign-off of
``signoff/rop_wide_eco2.toml`` with the release bars and the own checks of
the layout. It took 61 minutes 18 s (3,678 s) of wall time in all. For its
first 20 minutes a CI run from another clone shared the machine, on cores 8
to 14.

======================================= ==============
Stage                                   Time
======================================= ==============
1.0 synthesis to GDS                    2 min 14 s
1.1 ECO sources, cells and ECO          52 s
1.2 and 1.3 synthesis to GDS            4 min 43 s
1.4 floorplan to GDS                    2 min 11 s
1.5 ECO, map to GDS                     1 min 58 s
1.5.1 ECO, map to GDS                   1 min 41 s
1.5.1 power runs, six, three at a time  16 min 47 s
1.5.1 hand-off views                    22 s
1.5.1 sign-off and own checks           29 min 58 s
======================================= ==============

Rebuilds and hashes
-------------------

``layouts-1-5-1`` checked the six earlier DEFs before it ran the new ECO, and
the new ECO's DEF after it, against the hash that the working tree's sign-off
judged (``6fc5e1c9...``):

.. code-block:: text

    build/flow/orfs/results/asap7/rop/base/6_final.def: OK
    build/flow/orfs/results/asap7/rop/eco/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r12/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r13/6_final.def: OK
    build/flow/orfs/results/asap7/rop/wide/6_final.def: OK
    build/flow/orfs/results/asap7/rop/wide_eco/6_final.def: OK
    build/flow/orfs/results/asap7/rop/wide_eco2/6_final.def: OK

The gate map, made again from the rebuilt 1.4 netlist and its arrival times,
equalled ``eco_minmax/gate_map_1_5_1.txt``.

Sign-off
--------

Every check passed with the release bars, the lock check comparing the clone
with the reference copy, the rebuilt check the kept views with those built
in the clone, and the record check every figure with ``runs/signoff.csv``:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  frozen       13 of 13 items passed, 258 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       5 of 5 items passed, 87 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS rop_wide_eco2: 32 passed; not applicable: antenna, levels
    wide-eco2-signoff: sign-off and own checks took 1798 s, passed
    release-1-5-1: took 3678 s, passed

The own checks passed: the views against release 1.4 (pins equal, no table
moved more than 5 ps, largest +4.41 ps at SS and +1.78 ps at FF), the changed
nets (150, all the ECO's) and masks (M1 to M6 and V1 to V5), each also
failing on its bad copy, the spare check against the gate map and on the
wrong-tie and wrong-reuse copies, clock gating 98.2%, SLVT 2.4%, the
four-state run, the read-to-write monitor (13 clocks over 3,232 words), the
floorplan check, the scan flush of all eight chains, the power ratios and
the hold-buffer goal (2,024, at most 3,000).

Before and after
----------------

Channel figures are the slack scorer's, timed as the sign-off times; the
others are the sign-offs' and the power runs'.

=============================== ============== ============== ==========================
Figure                          Release 1.4    Release 1.5    Release 1.5.1
=============================== ============== ============== ==========================
Setup at SS, worst              +22.7 ps       -1.3 ps        +19.8 ps
Setup, lane 0 channels 0 to 2   +84.8, +64.4,  +62.6, +39.7,  +60.1, +39.7, +79.0 ps
                                +81.0 ps       +79.0 ps
Setup, lane 0 channel 3         +69.2 ps       +13.6 ps       +31.6 ps
Setup, lane 1 channels 0 to 2   +107.9, +82.9, +106.6, +82.8, +106.6, +82.8, +90.3 ps
                                +90.9 ps       +90.1 ps
Setup, lane 1 channel 3         +54.5 ps       -1.3 ps        +43.4 ps
Hold at FF, at SS               +6.8, +27.7 ps +6.5, +28.9 ps +6.8, +28.1 ps
Gates used                      none           57: 28 AO21,   59: 29 AO21, 14 OR2,
                                               13 OR2,        12 NOR2, 4 AO32, and
                                               12 NOR2,       1 AND2x2 rewired
                                               4 AO32
Nets rerouted                   n/a            143 (55 new)   150 (58 new)
Changed masks                   n/a            M1 to M6,      M1 to M6, V1 to V5
                                               V1 to V5
Power at TT, workload           69.47 mW       69.48 mW       69.48 mW
Power at SS, workload           60.84 mW       60.85 mW       60.85 mW
Leakage at full load, SS        1.334 mW       1.334 mW       1.334 mW
Wire length                     557,149 um     558,460 um     558,606 um
Static IR drop                  1.83%          1.83%          1.83%
Read issue to write             13 clocks      13 clocks      13 clocks
=============================== ============== ============== ==========================

CI
--

``.ci/run`` passed from a fresh clone of ``ddbd062`` with an empty home, on
cores 8 to 14 beside the release run: ``ci: 15 of 15 stages passed`` in
1,168 s. Its new stages ran the lane unit bench on the release 1.5 copy
(pass) and on the release 1.4 channel (fails in the NaN group alone), and the
release 1.5.1 ECO, its DEF OK against its hash and the spare check passing
against its gate map.

After the records landed, ``.ci/run`` passed again from a fresh clone of
``a1cf3b7`` with an empty home on the default cores: ``ci: 15 of 15 stages
passed`` in 844 s, with the DEFs of releases 1.4, 1.5 and 1.5.1 OK. The
commits after ``ddbd062`` add documents and records only.

A last ``.ci/run`` from a fresh clone of ``bf22ff4``, with an empty home on
the default cores, passed 15 of 15 stages in 841 s with the DEFs OK.
