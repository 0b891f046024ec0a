Release 1.5
===========

Release 1.5 was judged on commit ``afa7d64``. A clean clone of that commit,
with an empty build folder, lay beside a reference copy of the locked files,
where the sign-off's lock check looks for them. It ran ``make release-1-5``
to its end on the machine's default settings (eight threads on cores 0 to
7). The target rebuilt release 1.0, the ECO of release 1.1 and the layouts
of releases 1.2 to 1.4 and checked their DEFs against
``runs/def_hashes.sha256``, then ran the release 1.5 ECO and checked its own
DEF, built its power runs and views, and ran the whole sign-off of
``signoff/rop_wide_eco.toml`` with the release bars and the own checks of
the ECO layout. It took 71 minutes 19 s (4,279 s) of wall time in all. For
its first 14 minutes a CI run from another clone shared the machine, on
cores 8 to 14.

======================================= ==============
Stage                                   Time
======================================= ==============
1.0 synthesis to GDS                    1 min 51 s
1.1 ECO sources, cells and ECO          42 s
1.2 synthesis to GDS                    2 min 3 s
1.3 synthesis at 833 ps to GDS          2 min 6 s
1.4 floorplan to GDS                    2 min 2 s
1.5 ECO, map to GDS                     1 min 51 s
1.5 power runs, six, three at a time    18 min 30 s
1.5 hand-off views                      37 s
1.5 sign-off and own checks             41 min 7 s
======================================= ==============

Rebuilds and hashes
-------------------

``layouts-1-5`` checked the five earlier DEFs before it ran the ECO, and
the ECO's DEF after it, against the hash that the working tree's sign-off
judged (``179f7e85...``):

.. code-block:: text

    build/flow/orfs/results/asap7/rop/base/6_final.def: OK
    build/flow/orfs/results/asap7/rop/eco/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r12/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r13/6_final.def: OK
    build/flow/orfs/results/asap7/rop/wide/6_final.def: OK
    build/flow/orfs/results/asap7/rop/wide_eco/6_final.def: OK

The ECO's gate map, made again from the rebuilt 1.4 netlist and its arrival
times, equalled ``eco_minmax/gate_map.txt``.

Sign-off
--------

With the release bars an open item fails, so the verdict is FAIL on the two
rows of ``tb/pending``. Every other check passed, the lock check comparing
the clone with the reference copy, the rebuilt check the kept views with
those built in the clone, and the record check every figure with
``runs/signoff.csv``:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  lock         2 of 2 items passed, 4 s
    FAIL  slack        35 of 36 items passed, 357 s
            fail setup/func/SS: -0.001297 ns (at least 0), g_lane[1].u_lane.u_alpha1...slice_q[4]$_DFF_P_/QN
            to g_lane[1].u_lane.gen_channel[3].u_channel.u_stage2.g_gate[0].slice_q[51]$_DFF_P_/D
    PASS  equiv        6 of 6 items passed, 392 s
    PASS  frozen       13 of 13 items passed, 409 s
    FAIL  goals        14 of 15 items passed, 0 s
            fail setup_slack_ns: -0.001297 (at least 0.01)
    PASS  faults       5 of 5 items passed, 115 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL rop_wide_eco (not signed off): 30 passed; failed: slack, goals;
    not applicable: antenna, levels

The own checks passed: the views against release 1.4 (pins equal, the SS
minimum period +30.2 ps, no other table moved more than 5 ps), the changed
nets (143, all the ECO's) and masks (M1 to M6 and V1 to V5), each also
failing on its bad copy, the spare check against the gate map and on the
wrong-tie copy, clock gating 98.2%, SLVT 2.4%, the four-state run, the
read-to-write monitor (13 clocks), the floorplan check, the scan flush of
all eight chains, and the hold-buffer goal (2,024, at most 3,000).

Before and after
----------------

=============================== ============== ==========================
Figure                          Release 1.4    Release 1.5
=============================== ============== ==========================
Setup at SS, worst              +22.7 ps       -1.3 ps
Setup at SS, lane 1 channel 3   +44.5 ps       -1.3 ps (-14.6 ps by
                                (own script)   ``make wide-eco-slacks``)
Hold at FF                      +6.8 ps        +6.5 ps
Cells placed, cell area         86,913,        86,913, 13,546.0 um2
                                13,546.0 um2
Cells changed                   n/a            0 added, removed, moved
                                               or resized
Spares used and left            none used      57 gates used in 16
                                               groups; 628 gates and
                                               137 flops left
Nets rerouted                   n/a            143 (55 new)
Changed masks                   n/a            M1 to M6, V1 to V5
Power at TT, workload           69.47 mW       69.48 mW
Standard cells, full load, SS   35.36 mW       35.36 mW
Standard cells, idle, SS        1.95 mW        1.95 mW
Leakage at idle, SS, total      1.437 mW       1.437 mW
Wire length                     557,149 um     558,460 um
Static IR drop                  1.83%          1.83%
Read issue to write             13 clocks      13 clocks
=============================== ============== ==========================

CI
--

``.ci/run`` passed from a fresh clone of ``afa7d64`` with an empty home,
on cores 8 to 14 beside the release run: ``ci: 13 of 13 stages passed`` in
858 s. Its new stages ran the release 1.5 patches with the patched model's
tests (831 passed) and the lock, design and bench checks of
``rop_wide_eco`` (bench 16 of 16), and the wide layout and its ECO, both
DEFs OK against their hashes and the spare check passing against the gate
map.

After the records landed, ``.ci/run`` passed again from a fresh clone of
``056b0f3`` with an empty home on the default cores: ``ci: 13 of 13 stages
passed`` in 928 s, with both DEFs OK. The commits after ``afa7d64`` add
documents, records, the mask list view and its copy step in the Makefile.

A last ``.ci/run`` from a fresh clone of ``ca9bdcf``, with an empty home on
the default cores, passed 13 of 13 stages in 870 s with both DEFs OK.
