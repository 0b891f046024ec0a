First whole sign-off
====================

The first whole run of ``signoff run signoff/rop.toml --record`` judged the
routed layout of commit ``53b40f3`` (flow inputs unchanged since ``73bb7a9``)
in both modes (``func``, ``shift``) at SS, TT and FF. It took 22 minutes.
27 checks passed, and gate-level simulation failed on one case that was added
to the ``fills`` run while the sign-off ran. Those lines from the run's
output::

    PASS  slack        36 of 36 items passed, 264 s
    PASS  electrical   13 of 13 items passed, 255 s
    PASS  clocks       16 of 16 items passed, 1322 s
    PASS  crossings    5 of 5 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  rtl          6 of 6 items passed, 265 s
    PASS  routing      6 of 6 items passed, 592 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  ir           2 of 2 items passed, 738 s
    FAIL  gatesim      22 of 24 items passed, 599 s
            fail synth/test=fills: ... fill_stream_blends_per_clock is 0.8885, below the full rate of 2.0
            fail final/test=fills: ... fill_stream_blends_per_clock is 0.8885, below the full rate of 2.0
    SIGNOFF FAIL rop (not signed off): 27 passed; failed: gatesim

.. csv-table::
   :header: "Figure", "Value", "Limit"
   :widths: 40, 30, 30

   "setup slack, func, SS", "+18.8 ps", ">= 0"
   "hold slack, func, FF", "+6.2 ps", ">= 0"
   "setup slack, shift, SS", "+202 ps", ">= 0"
   "clock skew / latency, clk, SS", "40 ps / 302 ps", ""
   "port skew", "19.6 ps", "5% of the period or 30 ps"
   "clock slew at registers, TT", "26.8 ps", "60 ps"
   "static IR drop", "2.44% (17 mV)", "3%"
   "power, full-load window, TT", "70.7 mW (SRAMs 25.5 mW, estimate)", ""
   "die", "164.3 x 244.4 um", ""
   "core", "160.0 x 240.0 um", ""
   "placed cells", "89,359 (74,381 after synthesis)", ""
   "utilization after routing", "58.4% (54.0% at the start)", ""
   "router violations, DRC markers", "0, 0", "0 (43,387 in stock rules not judged)"
   "coverage, lines / branches", "99.4% / 98.4%", "90%"
   "mutants, all / control", "100% / 100%", "85% / 70%"

The DRC deck ran on 85 of the die's 425 windows, as the command does for a die
of this size. LVS traced the GDS's metal and vias to the cells' pins, because
the kit has no LVS deck, and the SRAMs are black boxes. SRAM power and every
path through an SRAM rest on typical-only views, so they are estimates.

Fill-stream miss
----------------

The new case of the ``fills`` run sends one fill per quad: 384 quads at full
rate, each to a line that the L2 refills 20 quads ahead, with successive lines
alternating bank bit 0. The specification claims 2.0 blends a clock for this
stream. The RTL reaches 0.8885, on the RTL and on both netlists. At the port,
``fill_ready`` is high for one clock in every four to six, and each quad is
taken a clock after its fill, so the fill path sets the pace. With fills alone
on an idle block, 62 of 63 gaps between fills are exactly four clocks.

The scheduler works on the oldest fill alone. Its line check is registered and
trusted only after the fill has stayed at the head for a clock, and its words
are chosen in even clocks for the odd clock that follows. Under a full-rate
stream with alternating bank bit 0, one fill finds the free bank of the word-0
pair and the free bank of the word-1 pair in different odd clocks, so a lone
fill takes four clocks even when every slot is used. The bank pairs have the
capacity for one fill every two clocks, one word per pair in each odd clock,
but only if two fills are written at once. The miss stands in
``signoff/pending`` until the scheduler works on the two oldest fills.
