Hold buffers and leakage of release 1.1
=======================================

Release 1.1 closed at +24.7 ps of setup slack at SS and +11.6 ps of hold at
FF, with 7,270 hold buffers (8.0% of 90,987 cells) and 57.7% of the
standard-cell leakage in SLVT cells. This record reads where both come from,
on the 1.1 routed layout (``build/flow/orfs/results/asap7/rop/eco``) and its
power runs (``build/eco/power``), and estimates what each fix of release 1.2
saves. It was written before the first 1.2 run, and the goals of
``signoff/rop_1_2.toml`` and of ``make r12-checks`` come from it.

The figures come from these runs, each at commit ``91228f7`` or its scripts
at ``32f91b8``:

============================ ========================================================================
Run                          Command
============================ ========================================================================
hold buffers                 ``make hold-buffers STAGE=6_final RESULTS=.../rop/eco`` (FF, routed SPEF)
hold causes                  ``make hold-causes STAGE=6_final RESULTS=.../rop/eco`` (hold buffers
                             taken out, placement parasitics, FF and SS sessions)
power by class and Vt        ``make power-classes POWER_RUNS=build/eco/power``
hold spread                  hold at FF of release 1.0's ``5_1_grt.odb`` on a fresh global route,
                             against its routed SPEF, every end under 40 ps (a scratch session)
Vt swap trial                ``flow/vt_swap.tcl`` on release 1.0's ``4_1_cts.odb`` (a scratch session)
leakage by stage             standard-cell leakage at SS with the timer's default activity, on
                             release 1.0's ``4_1_cts``, ``5_1_grt`` and ``6_final`` and on 1.1
============================ ========================================================================

Hold buffers by class
---------------------

========================= ========= ========= ========== ========== ===============================
Class                     Buffers   Strings   BUFx2_R    BUFx4_R    Strings of 1 / 2 / 3 / 4 / 5+
========================= ========= ========= ========== ========== ===============================
from input ports          3,549     1,961     1,980      1,569      800 / 808 / 286 / 60 / 7
SRAM inputs               3,177     979       1,920      1,257      185 / 157 / 208 / 219 / 210
between flops             519       422       409        109        336 / 76 / 9 / 1 / 0
scan links                25        23        22         3          21 / 2 / 0 / 0 / 0
========================= ========= ========= ========== ========== ===============================

One more cell, an HB1xp67_R between flops, came from the 1.1 ECO's own repair.
The stock dont-use pattern ``*xp*_ASAP7*`` does bar HB1xp67 to HB4xp67 from
the flow's hold repair, so every string is built of BUFx2 and BUFx4, the
kit's fast buffers. At FF, with 10 ps of input slew and 1.44 fF of load, a
BUFx2_R gives 20.9 ps in 0.0729 um2 and an HB4xp67_R 45.8 ps in 0.1021 um2, at
a sixth of the leakage.

The buffers in place add up to 170,138 ps of delay at those conditions. With
them taken out, 2,180 ends have less than 10 ps of hold slack at FF and need
46,867 ps of padding in sum, and 1,709 ends under 0 ps need 27,609 ps:

==================== =========== ========= ======== ============ =============
Class                Ends <10 ps Worst     Ends <0  Pad to 0 ps  Pad to 10 ps
==================== =========== ========= ======== ============ =============
from input ports     1,464       -34.5     1,144    14,386       27,263
SRAM inputs          674         -43.9     558      13,211       19,386
between flops        31          -5.4      6        9            167
scan links           11          -3.2      1        3            51
==================== =========== ========= ======== ============ =============

The repair margin (``HOLD_SLACK_MARGIN`` = 10 ps, on top of the SDC's 8 ps
hold uncertainty) thus adds 471 ends and 19,258 ps of padding, 41% of the
total. The repair also keeps slack in hand beyond the margin: at global route
in release 1.0 it added 2,511 buffers, about a thousand of them after the
worst end already met the margin, and 467 of the 519 buffers between flops
came from that step although only 114 ends between flops are under 10 ps with
global-route parasitics.

The margin has to cover what the flow's estimate at global route misses.
Release 1.0's routed hold slack at FF, against the same ends timed on a fresh
global route of ``5_1_grt.odb``, came out at most 4.0 ps worse at the 741 ends
under 20 ps (1% of them 2.6 ps or more worse), and the worst end moved from
+11.5 to +11.6 ps.

SRAM inputs
-----------

The SRAM views ask for 50 ps of hold on every input. Each SRAM clock pin hangs
on its own buffer at the depth of its registers' leaves, and still arrives
after the flops that launch into it. With the 8 ps uncertainty and 26 to 27 ps
of derates, of which clock reconvergence gives back 7.5 to 21 ps, a path needs
76 to 111 ps at FF. The tables give hold at FF of the worst pin of each clock
pin, and setup at SS of the worst clocked input (hold buffers out, placement
parasitics). The bounded ring crossing into the chip enables
(``set_max_delay -ignore_clock_latency``) does not move with the clock.

================================ ======== ========= ======== ============ ========== =======
Clock pin                        FF pin   FF flops  FF hold  Need at 4 ps SS setup   SS/FF
================================ ======== ========= ======== ============ ========== =======
``u_cache_bank0.u_ram/clk``      225.0    198.0     -3.9     7.9          145.4      1.72
``u_cache_bank1.u_ram/clk``      225.0    198.0     -8.0     12.0         117.8      1.72
``u_cache_bank2.u_ram/clk``      209.7    199.4     -13.1    17.1         134.7      1.71
``u_cache_bank3.u_ram/clk``      209.3    199.4     -11.3    15.3         142.0      1.71
``u_header_buffer.u_ram/wclk``   212.8    205.5     -15.3    19.3         503.8      1.74
``u_header_buffer.u_ram/rclk``   212.1    196.2     -4.7     8.7          442.7      1.74
``u_source0_buffer.u_ram/clk``   222.9    200.6     -43.9    47.9         151.6      1.71
``u_source1_buffer.u_ram/clk``   206.3    200.7     -26.5    30.5         116.1      1.73
================================ ======== ========= ======== ============ ========== =======

"FF pin" is the clock arrival at the SRAM pin and "FF flops" the mean arrival
at the flops that launch into it, in ps. The banks' setup at SS is bound by
the chip enable, where the issue logic presents the read enable in the issue
cycle (``u_quad_input.u_head`` 124.1 ps, ``u_target_state`` 117.8 ps and
``u_scoreboard`` 238.3 ps on bank 1). The read address of the issue cycle, on
the pins shared with the write address, meets hold at FF by 47.2 ps (bank 0)
and 51.7 ps (bank 1) and setup at SS by 339.1 and 349.9 ps. The read data of
every SRAM keeps 174 to 203 ps of hold at FF and gains setup from an earlier
clock. The source buffers' write data from ``u_quad_input.u_skid`` needs 17,515
of the 19,386 ps of SRAM padding.

Each pin's earliness at FF is bounded by its least SS setup slack less the
20 ps setup goal, over the ratio of the tree's delay at SS to FF. For
``u_source1_buffer`` that is (116.1 - 20) / 1.73 = 55.5 ps against a need of
30.5 ps, and for ``u_cache_bank1`` (117.8 - 20) / 1.72 = 56.9 ps against
12.0 ps. Every pin's need fits in its bound, even with the tree's steps of
about 25 ps at FF.

Input ports
-----------

The port registers sit within 16.1 ps (FF) and 17.0 ps (SS) of the mean
arrival that the port budgets refer to. The sign-off's clock check allows 5% of
the period (44.4 ps) on ``clk`` and 200 ps on ``ring_clk``, so every port
register is inside its window. A typical ``clk`` port path at FF
(``fill_data[157]`` into ``u_fill_input``) requires 7.1 ps of register hold,
8.0 ps of uncertainty, -2.4 ps of capture offset and 26.0 ps of derates, 38.6 ps
in all, against 33.0 ps of data delay, so it misses by 5.6 ps. The derates
cost most, because the budget counts from the reference register's early
arrival and the capture takes its late arrival, with no common path between
them. ``fill_data``, ``quad_color`` and ``quad_header`` carry 98% of the port
padding. The 0 ps minimum input delay is the specification's budget and stays,
so these strings stay too, with fewer and slower cells.

Leakage and power
-----------------

Standard-cell leakage at idle at SS is 948.9 uW (the SRAMs 902.3 uW apart):

=================== ======== ============= ========= =========== ========= ==========
Class               Cells    Leakage (uW)  RVT cells LVT cells   SLVT      SLVT (uW)
=================== ======== ============= ========= =========== ========= ==========
other logic         64,666   791.7         42,095    14,869      7,702     530.7
flops               17,497   79.2          17,166    239         92        16.4
clock network       1,547    58.9          345       1,202       0         0
hold buffers        7,270    19.1          7,270     0           0         0
=================== ======== ============= ========= =========== ========= ==========

By Vt the standard cells leak 150.3 uW in RVT, 251.4 uW in LVT and 547.2 uW
in SLVT. The hold buffers take 957.8 uW at full load at TT (715.6 internal,
241.2 switching, 1.0 leakage), 2.1% of the standard cells, and 763.7 uW at SS
(561.5, 188.5, 13.7), 2.0%.

With the timer's default activity at SS, the standard cells of release 1.0 leak
512.2 uW after the clock tree, 669.3 uW after global route and 669.3 uW routed,
and 687.6 uW in release 1.1. The global-route repair moved 12,706 cells to
another Vt, and SLVT cells went from 4,007 after the tree to 7,794 at the end.
``flow/vt_swap.tcl`` on 1.0's clock-tree database (25 ps floor at SS) moved 951
SLVT cells to LVT, 548 SLVT to RVT and 7,906 LVT to RVT in 28 s, left setup WNS
at 15.5 ps and took the leakage from 512.2 to 401.8 uW (-21.5%).

Estimates
---------

The fixes of release 1.2 are the SRAM clock schedule, the kit's hold-buffer
cells offered to hold repair only, with the faster buffers barred while it
runs, a margin of 4 ps, padding only at ends that miss it, the Vt swap after
the tree with a 25 ps floor, and no Vt lowering at global route. The estimate
for each class:

==================== ====== ========= ======== ==================================================
Class                1.1    Estimate  Saving   Basis
==================== ====== ========= ======== ==================================================
SRAM inputs          3,177  300       2,877    every pin's need fits its bound; a tenth of 1.1's
                                               count is kept for the estimate's error and the
                                               tree's steps
from input ports     3,549  1,700     1,849    about 1,270 ends under 4 ps, each short of
                                               38.5 ps at most, so one HB cell an end; 1.1's
                                               1.34 strings an end at 10 ps is kept
between flops        519    100       419      114 ends under 10 ps at global route, fewer under
                                               4 ps, and no padding beyond the margin
scan links           25     6         19       11 ends under 10 ps, a few under 4 ps
total                7,270  2,106     5,164
==================== ====== ========= ======== ==================================================

No port or SRAM buffer is kept by cause other than the estimate's error: the
port strings stay because of the specification's 0 ps minimum input delay and
the derates, and the SRAM strings go with the schedule.

============================= ========= ========= ======== ==========================================
Figure                        1.1       Estimate  Saving   Basis
============================= ========= ========= ======== ==========================================
cell area (um2)               13,821.3  13,425    396      hold buffers 615.7 to about 190 um2
                                                           (2,106 cells near 0.09 um2), less 30 um2
                                                           of sizing at global route without Vt moves
power_mw (TT, workload)       71.29     70.59     0.70     hold buffers 957.8 uW less 71%, leakage at
                                                           TT about 20 uW
standard cells, full load SS  37.45 mW  36.64     0.81     hold buffers 763.7 uW less 71%, leakage
                                                           762.9 uW less 35%
idle leakage at SS            948.9 uW  617       332      default-activity estimate 401.8 + 18.3
                                                           (clamp) + 30 (global route) = 450 uW
                                                           against 687.6, 35% less
============================= ========= ========= ======== ==========================================

Goals
-----

Each goal is the 1.1 figure less half the estimated saving.

================================= ============== ==================================
Goal                              Bound          Checked by
================================= ============== ==================================
cell_area_um2                     13,623         ``signoff/rop_1_2.toml``
power_mw                          70.94          ``signoff/rop_1_2.toml``
setup_slack_ns                    0.020 or more  ``signoff/rop_1_2.toml``
bench_read_to_write_worst_clocks  13             ``signoff/rop_1_2.toml``
SRAM inputs                       1,738          ``make r12-checks``
from input ports                  2,624          ``make r12-checks``
between flops                     309            ``make r12-checks``
scan links                        15             ``make r12-checks``
hold buffers in all               3,634          ``make r12-checks``
standard cells, full load SS      37.04 mW       ``make r12-checks``
idle leakage at SS                0.783 mW       ``make r12-checks``
================================= ============== ==================================

The class goals add up to 4,686, so the total takes the cap of 3,634, half of
release 1.0's 7,269. The idle and partial ratios and every locked limit hold as
before, and the mean clock latency at SS is to stay within 5% of 319 ps.

Not measured
------------

The estimates rest on placement parasitics with the hold buffers taken out,
and on one trial of the Vt swap on a database that was already hold-repaired.
Whether the repair takes the slower cells well, and how many ends the
placement estimate misses, is known only from the first 1.2 run.
