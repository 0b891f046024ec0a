Speed grade layouts
===================

Release 1.3 is laid out by ``make r13-final``: the release 1.2 flow on a
synthesis at 833 ps, with the settings of ``flow/config_1_3.mk``. Each run
reached GDS in about four minutes on eight cores and was judged with
``signoff run signoff/rop_1200.toml --only slack,power,ir`` (about 17
minutes) and ``make hold-buffers``. The first run and its classes of setup
ends are in ``runs/speed_grade_paths.rst``, which set the goals before the
second run.

Run 1: the 1.2 flow at 833 ps
-----------------------------

Commit ``7b3402d``. Setup +23.1 ps at SS, hold +3.0 ps at FF on five
``quad_color`` inputs into the quad skid buffer, 2,304 hold buffers (SRAM
inputs 1,047), 13,622.5 um2 of standard cells, 3.7% SLVT. The power check
first refused the bench's default period (below), and the corrected run gave:

.. code-block:: text

    PASS  power        4 of 4 items passed, 655 s
    PASS  ir           2 of 2 items passed, 968 s
    figures: power_mw=75.153 ... ir_drop_pct=2.614

Power at TT is 75.15 mW, under its goal, but the static drop of 2.61% is over
the 2.55% goal, against the 2.48% estimated. The worst node is the header
buffer itself, ``u_header_buffer.u_ram`` at (70.18, 123.74) um, 18.3 mV on
``VDD`` and 14.6 mV on ``VSS``; no other node of the die reads more than
11.6 mV. Its two clocks draw 6.62 mW at 1.2 GHz (6.22 mW in release 1.2,
16.2 mV), twice a bank's current through a macro 8.36 um wide. A scratch
analysis of the grid alone, not kept in the project, loaded the run's
floorplan database before the grid, built each variant of ``flow/pdn.tcl``
on it and ran the router's ``analyze_power_grid`` with the header buffer's
6.62 mW as the only load, the bumps as sources and the sign-off's layer
resistances. The grid as built gave 17.9 mV, so the drop is that macro's own
current through its own M5 straps and their vias, not the rest of the die:

========================================= ==========================
Header buffer straps (M5)                 Drop of its own current
========================================= ==========================
0.12 um at 2.7 um, as every SRAM          17.9 mV
0.12 um at 1.35 um                        13.6 mV
0.312 um at 2.7 um                        13.8 mV
0.12 um at 0.9 um                         12.1 mV
0.312 um at 1.35 um                       11.1 mV
========================================= ==========================

Run 2: schedule after repair, 14 ps floors, 11 ps hold margin
--------------------------------------------------------------

Commit ``610efdb``, the fixes committed with the goals. A first start of
this run was stopped during its floorplan stage, since it would have
overwritten run 1's DEF while run 1's power and IR check still read it; the
run was started again once that check had ended. With the schedule
after setup repair, every SRAM clock moved: banks 2 and 3 and
``u_source1_buffer`` two buffers up the tree, the others one or two, and the
SRAM input hold buffers fell from 1,047 to 346. The Vt swap at a 14 ps floor
left 2,991 SLVT cells of 5,300. Hold repair added 1,381 HB cells at the tree.
The global-route repair found 11 setup misses and sized 6,898 cells up, which
put the standard-cell area up by 263 um2 to 13,885.6 um2.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 516 s
    figures: setup_slack_ns=0.02001 hold_slack_ns=0.004924 power_mw=75.581 ir_drop_pct=2.618

Hold at FF is +4.9 ps, 0.1 ps under the goal, again on ``quad_color``
inputs into the skid buffer (``quad_color[468]``). The drop is 2.62%, still
at the header buffer (18.3 mV), since the grid was unchanged.

Run 3: header buffer straps
---------------------------

Commit ``8ba4f83``: run 2 with M5 straps of 0.312 um at a 1.35 um pitch over
the header buffer (``HEADER_STRAP_PITCH``, ``HEADER_STRAP_WIDTH``), a grid
of its own that ``flow/pdn.tcl`` builds only where the variant sets them.
The schedule moved every SRAM clock one or two buffers:

============================== ======== ======== ======== ======== ======== ======
Clock pin                      Hold     Need     Setup    Earlier  Setup    Steps
                               (FF)     (FF)     (SS)     (FF)     after
============================== ======== ======== ======== ======== ======== ======
``u_cache_bank0.u_ram/clk``    -2.6     13.6     64.0     25.4     23.1     1
``u_cache_bank1.u_ram/clk``    -6.3     17.3     70.9     24.1     29.4     1
``u_cache_bank2.u_ram/clk``    -17.3    28.3     94.7     42.5     29.7     2
``u_cache_bank3.u_ram/clk``    -12.6    23.6     86.5     31.0     23.8     2
``u_header_buffer.u_ram/wclk`` -18.2    29.2     283.7    45.2     211.0    2
``u_header_buffer.u_ram/rclk`` -24.7    35.7     337.4    44.4     265.5    2
``u_source0_buffer.u_ram/clk`` -52.1    63.1     84.6     24.7     42.0     1
``u_source1_buffer.u_ram/clk`` -38.9    49.9     93.1     47.9     15.7     2
============================== ======== ======== ======== ======== ======== ======

The Vt swap took the estimated standard-cell leakage at SS from 579.8 to
428.3 uW (-26.1%) and SLVT from 4,984 to 2,760 cells. Hold repair added
1,321 HB cells at the tree and 485 at global route; the global-route setup
repair found 8 misses and sized 6,074 cells up.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 461 s
    PASS  power        4 of 4 items passed, 736 s
    figures: power_mw=74.867 period_ns=0.833 setup_slack_ns=0.017543 hold_slack_ns=0.008871
    ir_drop_pct=2.2386 ir_drop_mv=15.67

The header buffer is still the worst node, at 15.7 mV on ``VDD`` and
12.1 mV on ``VSS`` (18.3 and 14.6 mV in run 2); the next nodes read 11.4
and 10.3 mV. Hold at FF is +8.9 ps, now on lane and scoreboard paths, since
the port paths got more hold buffers in this placement (1,567 against 1,280).
Every goal is met, so run 3 is the release 1.3 layout.

=========================== ============= ============= ============= ============= =============
Figure                      Goal          Run 1         Run 2         Run 3         Release 1.2
=========================== ============= ============= ============= ============= =============
setup at SS                 >= +10 ps     +23.1         +20.0         +17.5         +21.7 (888)
hold at FF                  >= +5 ps      +3.0          +4.9          +8.9          +4.1
power at TT (mW)            <= 78.2       75.15         75.58         74.87         69.88
static IR drop              <= 2.55%      2.61%         2.62%         2.24%         2.31%
cell area (um2)             <= 14,180     13,622.5      13,885.6      13,539.0      13,375.5
hold buffers                <= 2,800      2,304         1,753         2,033         1,755
  SRAM inputs                             1,047         346           318           414
  from input ports                        1,205         1,280         1,567         1,328
  between flops                           46            114           112           10
  scan links                              6             13            36            3
SLVT share of cells         <= 32%        3.7%          3.8%          3.2%          2.5%
=========================== ============= ============= ============= ============= =============

The cell area is that of ``make hold-buffers``: cells less fill and taps,
less the SRAMs' 8,964.2 um2. Runs 2 and 3 differ in the grid alone, and
their hold buffers at the ports differ by 287 and their area by 347 um2,
which is the spread that a new placement brings, not the grid's doing. The
power figures rest on the SRAMs' typical-only views and are estimates.

Whole sign-off
--------------

The whole sign-off of ``signoff/rop_1200.toml`` with ``--record`` on run 3,
in the working tree with the 1.3 views kept in ``views/r13``, passed in
3,235 s; its figures went into ``runs/signoff.csv`` (commit ``a4b3bd1``):

.. code-block:: text

    PASS  clocks       16 of 16 items passed, 3232 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rop_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The views stage first failed twice on the own power scripts, which read a
power run's name as the test alone and refused ``test=idle
+period_ns=0.833`` (``scripts/power_ratios.py``, then
``scripts/power_report.py``); both now take the test from the name's first
word (commits ``a66074a`` and ``2f64044``), and the 53 cases of
``tests/run_check_tests.sh`` still give their expected verdicts. ``make
r13-checks`` then passed: pins equal to release 1.2, clock gating 98.9%,
SLVT 3.2%, the four-state run, the read-to-write monitor at 13 clocks, the
floorplan check, the scan flush of all eight chains and 2,033 hold buffers
against the goal of 2,800. A partial sign-off of the other checks on run 3,
started before the views, was stopped once drc had passed, since the whole
run repeats every check.
