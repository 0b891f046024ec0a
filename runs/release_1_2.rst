Release 1.2
===========

Release 1.2 was judged on commit ``f8db310``. A clean clone of that commit,
with an empty build folder, lay beside a reference copy of the locked files,
where the sign-off's lock check looks for them, so that it had something to
compare. It ran ``make release-1-2`` to its end on the machine's default
settings (eight threads on cores 0 to 7). The target rebuilt release 1.0 and
the ECO of release 1.1 and checked both DEFs against ``runs/def_hashes.sha256``,
then built the 1.2 layout, its power runs and views, ran the whole sign-off
of ``signoff/rop_1_2.toml`` with the release bars and the own checks of the
1.2 layout. It took 1 hour 19 minutes 6 s (4,746 s) of wall time in all. CI ran beside it on
cores 8 to 14 from a clone of commit ``9e0b066`` (below).

======================================= ==============
Stage                                   Wall time
======================================= ==============
1.0 synthesis to GDS                    3 min 43 s
1.1 ECO sources, cells and ECO          1 min 31 s
1.2 synthesis of the patched sources    20 s
1.2 floorplan to GDS                    3 min 36 s
1.2 power runs, six, three at a time    24 min 49 s
1.2 hand-off views                      39 s
1.2 whole sign-off                      43 min 32 s
1.2 own checks                          51 s
======================================= ==============

Rebuilds
--------

Both earlier layouts came out byte-identical to the hashes recorded before
any flow change (``runs/rebuild_hashes.rst``), although ``flow/post_cts.tcl``
now sources its first part from ``flow/sram_clocks.tcl`` and the Makefile
calls the stock flow through a function:

.. code-block:: text

    build/flow/orfs/results/asap7/rop/base/6_final.def: OK
    build/flow/orfs/results/asap7/rop/eco/6_final.def: OK

The 1.2 DEF of the clone
(``32f8adce1a14f2cc8240abc7a32ac12a1eaaeb2cbd6b23d7215bb585a48f24f2``) is
identical to the one that the working tree's sign-off judged.

Sign-off
--------

The sign-off of ``signoff/rop_1_2.toml`` with the release bars passed with
nothing open, its lock check comparing the clone with the reference copy
and its record check comparing every figure with ``runs/signoff.csv``:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  lock         2 of 2 items passed, 4 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  mutants      2 of 2 items passed, 379 s
    PASS  slack        36 of 36 items passed, 471 s
    PASS  lvs          7 of 7 items passed, 595 s
    PASS  gatesim      24 of 24 items passed, 796 s
    PASS  power        4 of 4 items passed, 958 s
    PASS  drc          3 of 3 items passed, 1080 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  clocks       16 of 16 items passed, 2610 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS rop_1_2: 30 passed; not applicable: frozen, antenna, levels, faults

Frozen does not apply, since release 1.2 is a new layout and not an ECO, and
no fault is listed, since the bench is that of release 1.1, whose faults
``signoff/rop_eco.toml`` keeps.

Own checks
----------

The own checks of ``make r12-checks`` passed on the clone's layout:

.. code-block:: text

    compare_views: 1145 pins, each with the same direction, layers and shapes
    check_clock_gating: PASS 98.9% of flops behind a clock gate (17308 of 17497, limit 90%)
    check_vt_mix: PASS SLVT 2.5% of 84928 standard cells (limit 32%)
    FOUR-STATE PASS: 542 core and 114 ring checks, no unknown control output, 3 drains
    [latency] worst 13 clocks over 3232 blended words, 1024 fill words
    ok: all 17497 scan flops on 8 chains
    SCAN PASS
    hold buffers: 1755 in 1699 strings
    check_recovery: PASS, 7 of 7 goals met
    power_ratios: PASS at SS idle/full 6.5% (limit 15%), partial/full 30.0% (limit 40%)
    power_ratios: PASS at TT idle/full 5.1% (limit 15%), partial/full 29.2% (limit 40%)

The scan flush walked a one through each of the eight chains and back.

Before and after
----------------

=============================== ============== ==============
Figure                          Release 1.1    Release 1.2
=============================== ============== ==============
hold buffers                    7,270          1,755
  SRAM inputs                   3,177          414
  from input ports              3,549          1,328
  between flops                 519            10
  scan links                    25             3
cell area (um2)                 13,821.3       13,375.5
power at TT, workload (mW)      71.29          69.88
standard cells, full load, TT   45.79 mW       44.38 mW
standard cells, full load, SS   37.45 mW       35.69 mW
leakage at idle, SS             948.9 uW       545.3 uW
SLVT share of cells             8.6%           2.5%
setup slack at SS               +24.7 ps       +21.7 ps
hold slack at FF                +11.6 ps       +4.1 ps
port skew                       25.1 ps        16.7 ps
mean clock latency at SS        319 ps         322 ps
wire length                     575,366 um     559,520 um
=============================== ============== ==============

The 1.1 figures come from its ECO sign-off and power runs
(``runs/eco_clamp.rst``) and from ``runs/recovery_causes.rst``, the 1.2 figures
from this run. The 1.2 configuration's design and bench are exactly those of
``signoff/rop_eco.toml`` (``eco/design.json``), so CI runs its lock and design
checks and not its bench again. No goal was open: ``tb/pending`` holds no
row, and the release bars allow none.

CI
--

``.ci/run`` in a fresh clone of commit ``9e0b066``, with an empty home
folder and ``CPUS=8-14 THREADS=7`` beside the release run, passed all 10
stages in 14 minutes 53 s. A first run, of ``f8db310``, stopped at its fourth
stage, because CI's clone has no reference copy of the locked files and a
sign-off run of the lock check alone then judges nothing and fails;
``9e0b066`` runs the 1.2 configuration's design check with it.

After the release record, ``.ci/run`` in a fresh clone of commit ``9334f53``
with an empty home folder and the default eight cores passed all 10 stages in
15 minutes 22 s.
