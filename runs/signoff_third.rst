Third whole sign-off
====================

The third whole run of ``signoff run signoff/rop.toml --record -j 6`` judged
the routed layout of commit ``407de1c``. It has the RTL of the freeze and the
same outline, with the scan chains stitched again after the clock tree
(``scan_restitch.rst``), and the bench that measures the read-to-write latency
(``read_to_write.rst``). The locked limits now hold the frozen die area and
the latency goal. The run took 27 minutes 45 s with six jobs, at a peak of
11 GB. Every check passed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  crossings    5 of 5 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 394 s
    PASS  coverage     3 of 3 items passed, 405 s
    PASS  bench        16 of 16 items passed, 442 s
    PASS  electrical   13 of 13 items passed, 480 s
    PASS  parasitics   3 of 3 items passed, 484 s
    PASS  slack        36 of 36 items passed, 486 s
    PASS  corners      11 of 11 items passed, 486 s
    PASS  macros       15 of 15 items passed, 655 s
    PASS  routing      6 of 6 items passed, 751 s
    PASS  power        4 of 4 items passed, 952 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 1307 s
    PASS  mutants      2 of 2 items passed, 1392 s
    PASS  exceptions   3 of 3 items passed, 1654 s
    PASS  constrained  19 of 19 items passed, 1655 s
    PASS  clocks       16 of 16 items passed, 1655 s
    PASS  sdc          21 of 21 items passed, 1656 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. csv-table::
   :header: "Figure", "Second run (6090229)", "Third run (407de1c)", "Limit"
   :widths: 34, 22, 22, 22

   "setup slack, func, SS", "+17.4 ps", "+24.7 ps", ">= 0"
   "hold slack, func, SS / FF", "+25.6 / +8.6 ps", "+30.5 / +11.6 ps", ">= 0"
   "setup slack, shift, SS", "+141 ps", "+145 ps", ">= 0"
   "hold slack, shift, SS / FF", "+25.6 / +8.6 ps", "+30.5 / +11.6 ps", ">= 0"
   "clock skew / latency, clk, SS", "46 / 319 ps", "46 / 319 ps", ""
   "port skew", "24.7 ps", "25.1 ps", "5% of the period or 30 ps"
   "clock slew at registers, TT", "34.9 ps", "32.9 ps", "60 ps"
   "static IR drop", "2.55%", "2.55%", "3%"
   "power, full-load window, TT", "71.0 mW", "71.1 mW", "SRAMs 25.5 mW, estimate"
   "cells after synthesis / placed", "76,845 / 93,324", "76,845 / 90,303", ""
   "cell area", "13,961 um2", "13,756 um2", ""
   "die area", "41,232.6 um2", "41,232.6 um2", "41,230 to 41,235 um2"
   "wire length", "542 mm", "569 mm", ""
   "router violations, DRC markers", "0, 0", "0, 0", "0"
   "read-to-write latency, worst", "not measured", "13 clocks", "14 clocks"
   "bench cycles, workload run", "4,305", "4,625", ""
   "coverage, lines / branches", "99.4 / 98.4%", "99.4 / 98.4%", "90%"
   "mutants caught, all / control", "96.7 / 100%", "100 / 100%", "85 / 70%"

The workload run is 320 clocks longer, since it ends with the eight pairs of
quads that measure the latency. Its throughput window and its figures are
unchanged. The record check wrote the figures to ``runs/signoff.csv``, so it
compares nothing in this run, and a later run must show it passing. No
``[[rebuilt]]`` view was listed yet.

The DRC deck ran on a fifth of the die's windows, the kit has no LVS deck and
the SRAMs are black boxes, and SRAM power and SRAM paths rest on typical-only
views, as in the second run.
