Second whole sign-off
=====================

The second whole run of ``signoff run signoff/rop.toml --record`` judged the
routed layout of commit ``6090229``, which has the fill queue and the outline
derived again from its area. It checked both modes at SS, TT and FF and took
23 minutes. Every check passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  macros       15 of 15 items passed, 109 s
    PASS  crossings    5 of 5 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  parasitics   3 of 3 items passed, 265 s
    PASS  electrical   13 of 13 items passed, 265 s
    PASS  mutants      2 of 2 items passed, 266 s
    PASS  slack        36 of 36 items passed, 270 s
    PASS  corners      11 of 11 items passed, 272 s
    PASS  rtl          6 of 6 items passed, 274 s
    PASS  lvs          7 of 7 items passed, 335 s
    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  power        4 of 4 items passed, 618 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  drc          3 of 3 items passed, 666 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  constrained  19 of 19 items passed, 1381 s
    PASS  clocks       16 of 16 items passed, 1381 s
    PASS  sdc          21 of 21 items passed, 1382 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Frozen, rebuilt, levels and faults have nothing to judge in this
configuration, the kit has no antenna rules, and the record check wrote the
figures to ``runs/signoff.csv`` instead of comparing them.

.. csv-table::
   :header: "Figure", "First run", "Second run", "Limit"
   :widths: 34, 22, 22, 22

   "setup slack, func, SS", "+18.8 ps", "+17.4 ps", ">= 0"
   "hold slack, func, FF", "+6.2 ps", "+8.6 ps", ">= 0"
   "setup slack, shift, SS", "+202 ps", "+141 ps", ">= 0"
   "clock skew / latency, clk, SS", "40 / 302 ps", "46 / 319 ps", ""
   "port skew", "19.6 ps", "24.7 ps", "5% of the period or 30 ps"
   "clock slew at registers, TT", "26.8 ps", "34.9 ps", "60 ps"
   "static IR drop", "2.44%", "2.55% (17.9 mV)", "3%"
   "power, full-load window, TT", "70.7 mW", "71.0 mW", "SRAMs 25.5 mW, estimate"
   "cells after synthesis / placed", "74,381 / 89,359", "76,845 / 93,324", "100,000 planned ceiling"
   "die", "164.3 x 244.4 um", "166.5 x 247.6 um", ""
   "utilization after routing", "58.4%", "58.5%", ""
   "router violations, DRC markers", "0, 0", "0, 0", "0"
   "blends a clock: full, one bank, fill stream", "2.0, 2.0, 0.89", "2.0, 2.0, 2.0", "2.0"
   "coverage, lines / branches", "99.4 / 98.4%", "99.4 / 98.4%", "90%"
   "mutants caught, all / control", "100 / 100%", "96.7 / 100%", "85 / 70%"

The one mutant that this run let survive (a bit of the in-flight check of a
fill entering the queue) is caught by the cases added to the ``fills`` run in
commit ``a53c712``, which reached 30 of 30 when the mutants check was run on
them.

The DRC deck ran on a fifth of the die's windows (45,320 markers in the 14
rules that stock blocks also break are not judged). LVS traced metal and vias
to the cells' pins, as the kit has no LVS deck, and the SRAMs are black
boxes. SRAM power and every path through an SRAM rest on typical-only views,
so they are estimates.

The project's own checks on the same routed layout also passed: 98.9% of
flops behind clock gates (17,308 of 17,497), SLVT at 5.9% of 93,324 cells, the
floorplan check (starting utilization 0.540, aspect 1.500, keep-out, pin
edges, macro orientations, 8 chains, scan enable tree, layers), the scan flush
through all eight chains of the routed netlist, and the four-state simulation
after each reset.

The block is one flat level, so the sign-off's timing of it is already the
flat timing of the whole, and no separate flat-timing script is needed.
The port registers' skew and clock latency are measured by the sign-off's
clocks check (port skew 24.7 ps against 30 ps), so the project has no script
of its own for them.

Clean rebuild
-------------

``make signoff`` was then run in a fresh clone of commit ``03e04f4``, with an
empty build folder. It rebuilt the layout from the RTL in about three minutes,
and the whole sign-off passed 28 checks. The record check failed on one
figure only: ``bench_partial_blends_per_clock``, which the partial run first
printed after the second run, was missing from ``runs/signoff.csv``. Every
other figure of the rebuild lay within 2% of the second run's. The figure was
then written with ``signoff run signoff/rop.toml --only bench --record``. In the
same rebuild the floorplan check, clock gating (98.9%), the Vt mix (SLVT 5.9%),
the four-state simulation and the scan flush of all eight chains passed. Its
last stage, the six power runs of ``make power``, had not finished when the
session ended, so the rebuild's power ratios are not recorded here
(``power_second.rst`` has them for the same layout).
