Release 1.3
===========

Release 1.3 was judged on commit ``a4b3bd1``. A clean clone of that commit,
with an empty build folder, lay beside a reference copy of the locked files,
where the sign-off's lock check looks for them. It ran ``make release-1-3``
to its end on the machine's default settings (eight threads on cores 0 to
7). The target rebuilt release 1.0, the ECO of release 1.1 and the layout of
release 1.2 and checked their DEFs against ``runs/def_hashes.sha256``, then
built the 1.3 layout, its power runs and views, ran the whole sign-off of
``signoff/rop_1200.toml`` with the release bars and the own checks of the
1.3 layout. It took 1 hour 38 minutes 51 s (5,931 s) of wall time in all. Nothing else ran on the
machine beside it.

======================================= ==============
Stage                                   Time
======================================= ==============
1.0 synthesis to GDS                    4 min 32 s
1.1 ECO sources, cells and ECO          1 min 22 s
1.2 synthesis to GDS                    3 min 49 s
1.3 synthesis at 833 ps to GDS          3 min 45 s
1.3 power runs, six, three at a time    25 min 59 s
1.3 hand-off views                      46 s
1.3 whole sign-off                      57 min 32 s
1.3 own checks                          about 1 min
======================================= ==============

The first four rows add the stages' own times from the log, and the wall
time also holds the make calls between them. The sign-off's row is the time
of its last check, ``sdc`` at 3,452 s; ``r13-signoff`` with the own checks
took 3,513 s.

Rebuilds
--------

All three earlier layouts came out byte-identical to the hashes recorded
before any change for the speed grade (``runs/rebuild_hashes.rst``), although
``tools/synth.tcl``, ``flow/sram_schedule.tcl`` and ``flow/pdn.tcl`` now read
settings that only the speed grade sets:

.. code-block:: text

    build/flow/orfs/results/asap7/rop/base/6_final.def: OK
    build/flow/orfs/results/asap7/rop/eco/6_final.def: OK
    build/flow/orfs/results/asap7/rop/r12/6_final.def: OK

The 1.3 DEF of the clone
(``8c164d286309bddee7bd5c89541ba6fd1d3c73a3b3ee06166780d94da9e4b26d``) is
identical to the one that the working tree's sign-off judged. It is not in
``runs/def_hashes.sha256``, which ``make release-1-3`` checks before it
builds the 1.3 layout; the next flow change adds it there first.

Sign-off
--------

The sign-off of ``signoff/rop_1200.toml`` with the release bars passed with
nothing open, its lock check comparing the clone with the reference copy,
its rebuilt check comparing the kept 1.3 views with those built in the clone,
and its record check comparing every figure with ``runs/signoff.csv``:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 6 s
    PASS  lock         3 of 3 items passed, 6 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  mutants      2 of 2 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 406 s
    PASS  slack        36 of 36 items passed, 549 s
    PASS  lvs          7 of 7 items passed, 720 s
    PASS  gatesim      24 of 24 items passed, 1065 s
    PASS  power        4 of 4 items passed, 1135 s
    PASS  drc          3 of 3 items passed, 1421 s
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  clocks       16 of 16 items passed, 3450 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    figures: ... cell_area_um2=13539 wire_length_um=5.6362e+05 power_mw=74.867
             period_ns=0.833 setup_slack_ns=0.017543 hold_slack_ns=0.008871
    SIGNOFF PASS rop_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Frozen does not apply, since release 1.3 is a new layout and not an ECO, and
no fault is listed, since the bench is that of release 1.1, whose faults
``signoff/rop_eco.toml`` keeps.

Own checks
----------

The own checks of ``make r13-checks`` passed on the clone's layout:

.. code-block:: text

    compare_views: PASS the pins are equal; the tables above moved
    check_clock_gating: PASS 98.9% of flops behind a clock gate (17308 of 17497, limit 90%)
    check_vt_mix: PASS SLVT 3.2% of 86509 standard cells (limit 32%)
    FOUR-STATE PASS: 542 core and 114 ring checks, no unknown control output, 3 drains
    [latency] worst 13 clocks over 3232 blended words, 1024 fill words
    Floorplan check: passed
    SCAN PASS
    check_recovery: total                      2033.000 goal at most     2800.000 pass
    power_ratios: PASS at SS idle/full 6.0% (limit 15%), partial/full 29.6% (limit 40%)
    power_ratios: PASS at TT idle/full 4.5% (limit 15%), partial/full 28.7% (limit 40%)
    r13-signoff: sign-off and own checks took 3513 s, passed
    release-1-3: took 5931 s, passed

Before and after
----------------

=================================== ================ ================
Figure                              Release 1.2      Release 1.3
=================================== ================ ================
period at SS                        888 ps           833 ps
setup slack at SS                   +21.7 ps         +17.5 ps
hold slack at FF                    +4.1 ps          +8.9 ps
hold slack at SS                    +22.4 ps         +31.0 ps
placed cells                        84,928           86,509
cells after synthesis               77,301           78,669
cell area                           13,375.5 um2     13,539.0 um2
power at TT, workload               69.88 mW         74.87 mW
standard cells, full load, SS       35.69 mW         38.55 mW
standard cells, full load, TT       44.38 mW         47.76 mW
standard-cell leakage, idle, SS     0.545 mW         0.651 mW
idle and partial / full load, SS    6.5%, 30.0%      6.0%, 29.6%
SLVT share of cells                 2.5%             3.2%
hold buffers                        1,755            2,033
mean clock insertion, SS and FF     322 and 186 ps   307 and 177 ps
port registers from the mean        16.7 ps          12.7 ps
read issue to write                 13 clocks        13 clocks
wire length                         559,516 um       563,621 um
static IR drop                      2.31%            2.24%
=================================== ================ ================

The release 1.2 column is that of ``runs/release_1_2.rst`` and
``runs/recovery_layout.rst``; the release 1.3 column is the clone's, which
equals the working tree's whole sign-off of the same DEF. The leakage and the
standard-cell power at SS come from ``make r13-power`` through
``scripts/check_recovery.py``.

CI
--

``.ci/run`` passed all 10 stages from a fresh clone of ``e9e8b54``, with an
empty home folder, in 994 s (16 min 34 s) on cores 8 to 14 beside the whole
sign-off of the working tree. The commits after ``e9e8b54`` and up to the
judged ``a4b3bd1`` add the sign-off's recorded figures and documents only.
After the release, ``.ci/run`` passed all 10 stages again from a fresh clone
of ``1095646`` (tag ``v1.3``) with an empty home folder, in 938 s (15 min
38 s) on the default eight cores with nothing else running.

Not run
-------

Flat timing of the block inside a chip of 48 slices was not run, so the
goals on setup and hold carry the margins that the chip's flat timing took
elsewhere, not a measurement here. The SRAM timing and power figures rest on
typical-only views and are estimates.
