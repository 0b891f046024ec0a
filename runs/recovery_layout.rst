Release 1.2 layout
==================

Release 1.2 is a new layout of the release 1.1 function, made by
``make r12-final`` from the synthesis of the patched sources with the fixes
of ``runs/recovery_causes.rst``: the SRAM clock schedule, the Vt swap after
the tree, hold repair with the kit's HB cells alone and padding only ends that
miss the margin, and no Vt lowering at global route. Each run reached GDS in
about four minutes on eight cores, and was judged with
``signoff run signoff/rop_1_2.toml --only slack`` and ``make hold-buffers``
before the whole sign-off.

First layout
------------

Commit ``b6a2e59``, hold margin 4 ps. The schedule moved every SRAM clock
buffer one or two buffers up the tree. The source buffers stopped one buffer
up, short of their need, because the next step would have left their chip
enables under 20 ps of setup at SS:

============================== ======== ======== ======== ======== ======== ======
Clock pin                      Hold     Need     Setup    Earlier  Setup    Steps
                               (FF)     (FF)     (SS)     (FF)     after
============================== ======== ======== ======== ======== ======== ======
``u_cache_bank0.u_ram/clk``    -9.2     13.2     96.3     33.3     40.1     1
``u_cache_bank1.u_ram/clk``    -24.2    28.2     107.8    35.3     43.3     1
``u_cache_bank2.u_ram/clk``    -6.1     10.1     117.8    20.6     85.6     1
``u_cache_bank3.u_ram/clk``    -10.5    14.5     105.5    19.9     73.4     1
``u_header_buffer.u_ram/wclk`` -26.0    30.0     474.8    51.3     401.3    2
``u_header_buffer.u_ram/rclk`` -2.2     6.2      394.0    16.4     359.6    1
``u_source0_buffer.u_ram/clk`` -55.9    59.9     105.1    30.0     56.1     1
``u_source1_buffer.u_ram/clk`` -54.5    58.5     79.3     23.6     38.3     1
============================== ======== ======== ======== ======== ======== ======

Times are in ps, at the clock-tree stage before repair, with placement
parasitics. The Vt swap moved 921 SLVT cells to LVT, 542 SLVT to RVT and
9,339 LVT to RVT in 18.5 s, left setup WNS at 15.8 ps and took the estimated
standard-cell leakage at SS from 500.3 to 386.2 uW (-22.8%). Hold repair then
added 1,484 HB cells at the tree and 140 at global route, and the setup
repair's own hold step 116 and 143 buffers more. The global-route setup repair
found 19 failing ends and sized 4,797 cells up, with no Vt change. Detailed
routing ended with 0 violations and 554,887 um of wire.

The layout held 1,883 hold buffers (SRAM inputs 622, input ports 1,212,
between flops 46, scan links 3) and 13,409 um2 of standard cells, every
hold-buffer goal met. The slack check, stopped after the timing reports,
found two misses:

.. code-block:: text

    0.0071 slack (MET)  g_lane[1].u_lane.u_result9...slice_q[35] -> u_packed10...slice_q[10]/D
                        ... hold9924/Y (HB1xp67_ASAP7_75t_R) 33.5 ps
   -0.0024 slack (VIOLATED)  u_scoreboard.fill1_select_q[0] -> u_cache_bank2.u_ram/ce_in (FF)

The setup path's HB1 came from the global-route hold repair, which took the
path from about 40 ps to 7.1 ps. Only this end lay under 20 ps. The chip
enable of bank 2 ended 2.4 ps under its hold check at FF, where the flow's
global-route figure had been at least +4.3 ps, so the flow missed 6.7 ps
there once the schedule had hung that SRAM's clock buffer on a net further
up the tree. Port paths missed by up to 3.5 ps.

Second layout
-------------

Commit ``fe3f59d``: hold margin 8 ps, and hold repair keeping 20 ps of setup
slack, the setup goal. The schedule
and the Vt swap gave the same results. Hold repair added 1,556 HB cells at the
tree and 202 at global route, and the setup repair's hold step 116 and 104.
The global-route setup repair found 7 failing ends and sized 4,447 cells up.
Routing ended with 0 violations and 555,110 um of wire. The slack check
passed:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 625 s
    figures: period_ns=0.888 setup_slack_ns=0.024339 hold_slack_ns=0.003454

========================= ============= ============= =============
Figure                    Release 1.1   First layout  Second layout
========================= ============= ============= =============
hold buffers              7,270         1,883         1,978
  SRAM inputs             3,177         622           615
  from input ports        3,549         1,212         1,237
  between flops           519           46            119
  scan links              25            3             7
standard-cell area (um2)  13,821        13,409        13,407
SLVT share of cells       8.6%          n/a           2.5%
setup at SS (ps)          +24.7         +7.1          +24.3
hold at FF (ps)           +11.6         -2.4          +3.5
wire length (um)          575,366       554,887       555,110
========================= ============= ============= =============

The standard-cell area is that of ``make hold-buffers`` (cells less fill and
taps, less the SRAMs' 8,964.2 um2). The first layout's Vt mix was not
counted before it was replaced.

Third layout
------------

The second layout's views showed that 625 of its 1,145 pins had moved
against release 1.1 (``scripts/compare_views.py``, which failed on it). The
1.0 flow's pin script fixes only the 512 color pins and leaves the rest to
the pin placer within their edges, which follows the placement, and the
patched netlist places differently. ``flow/pin_places.tcl``, written by
``scripts/pin_places.py`` from the routed 1.0 DEF, now puts every signal pin
at its release 1.0 place before the pin placer runs, which then has nothing
left to place. The whole sign-off of the second layout was stopped in its
first minutes, before any check had failed.

Commit ``7f80173``. Every one of the 1,143 signal pins of the routed DEF
lies at its release 1.0 place, with the same layer and shape. The schedule
moved the header buffer's clocks and ``u_source0_buffer`` two buffers up,
``u_cache_bank0``, ``u_cache_bank1`` and ``u_source1_buffer`` one, and left
banks 2 and 3, whose inputs met the hold margin, where they were:

============================== ======== ======== ======== ======== ======== ======
Clock pin                      Hold     Need     Setup    Earlier  Setup    Steps
                               (FF)     (FF)     (SS)     (FF)     after
============================== ======== ======== ======== ======== ======== ======
``u_cache_bank0.u_ram/clk``    3.7      4.3      97.0     23.0     60.7     1
``u_cache_bank1.u_ram/clk``    -0.8     8.8      102.8    21.3     68.8     1
``u_cache_bank2.u_ram/clk``    13.9     0.0      86.5     0.0      86.5     0
``u_cache_bank3.u_ram/clk``    14.9     0.0      51.4     0.0      51.4     0
``u_header_buffer.u_ram/wclk`` -20.3    28.3     492.0    41.9     425.9    2
``u_header_buffer.u_ram/rclk`` -26.2    34.2     411.9    41.7     345.1    2
``u_source0_buffer.u_ram/clk`` -39.0    47.0     77.7     38.7     20.3     2
``u_source1_buffer.u_ram/clk`` -37.4    45.4     64.9     20.1     30.9     1
============================== ======== ======== ======== ======== ======== ======

The Vt swap moved 1,028 SLVT cells to LVT, 475 SLVT to RVT and 8,625 LVT to
RVT in 19.1 s, and took the estimated leakage at SS from 490.8 to 377.2 uW
(-23.2%). Hold repair added 1,544 HB cells at the tree and 84 at global
route, and the setup repair's hold step 81 and 46. The global-route setup
repair found one failing end. Routing ended with 0 violations and 559,515 um
of wire, and the layout holds 1,755 hold buffers (SRAM inputs 414, input
ports 1,328, between flops 10, scan links 3), 13,376 um2 of standard cells
and 2.5% SLVT. The slack check passed:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    figures: period_ns=0.888 setup_slack_ns=0.021738 hold_slack_ns=0.004131

This is the layout of release 1.2.

Sign-off of the third layout
----------------------------

``make r12-signoff SIGNOFF_ARGS=--record`` at commit ``3c4a3ed`` ran the whole
sign-off of ``signoff/rop_1_2.toml`` in 44 minutes and wrote its 25 figures
into ``runs/signoff.csv``:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 383 s
    PASS  lvs          7 of 7 items passed, 523 s
    PASS  gatesim      24 of 24 items passed, 866 s
    PASS  drc          3 of 3 items passed, 1050 s
    PASS  power        4 of 4 items passed, 1135 s
    PASS  ir           2 of 2 items passed, 1305 s
    PASS  clocks       16 of 16 items passed, 2616 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rop_1_2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its own checks then failed once: the read-to-write monitor found no case,
because the patched bench names its cases by their path from the project
root and ``tools/bench.sh`` ran it in a work folder of its own. After the fix
(commit ``de200d3``) ``make r12-checks`` passed: the same 1,145 pins as
release 1.1, clock gating 98.9%, SLVT 2.5%, the four-state run, the monitor
(13 clocks at worst over 3,232 blended words), the floorplan check (starting
utilization 0.541, all 17,497 scan flops on eight chains), the scan flush of
all eight chains and the seven goals:

.. code-block:: text

    check_recovery: SRAM inputs                 414.000 goal at most     1738.000 pass
    check_recovery: from input ports           1328.000 goal at most     2624.000 pass
    check_recovery: between flops                10.000 goal at most      309.000 pass
    check_recovery: scan links                    3.000 goal at most       15.000 pass
    check_recovery: total                      1755.000 goal at most     3634.000 pass
    check_recovery: full load SS mW              35.690 goal at most       37.040 pass
    check_recovery: idle leakage SS mW            0.545 goal at most        0.783 pass
    check_recovery: PASS, 7 of 7 goals met

============================== ============== ============== ==============
Figure                         Release 1.1    Estimate       Release 1.2
============================== ============== ============== ==============
hold buffers                   7,270          2,106          1,755
cell area (um2)                13,821.3       13,425         13,375.5
power, TT, workload (mW)       71.29          70.59          69.88
standard cells, full load SS   37.45 mW       36.64 mW       35.69 mW
leakage at idle, SS            948.9 uW       617 uW         545.3 uW
hold buffers, full load TT     957.8 uW       n/a            206.2 uW
hold buffers, full load SS     763.7 uW       n/a            164.8 uW
idle / full load, SS           7.0%           n/a            6.5%
partial / full load, SS        30.3%          n/a            30.0%
setup slack at SS              +24.7 ps       n/a            +21.7 ps
hold slack at FF               +11.6 ps       n/a            +4.1 ps
mean clock latency at SS       319 ps         n/a            322 ps
port skew                      25.1 ps        n/a            16.7 ps
static IR drop                 2.56%          n/a            2.31%
============================== ============== ============== ==============

The power figures come from ``make r12-power`` (six runs, three at a time,
about 20 minutes) and ``make power-classes``. The SRAM figures in them are
estimates, as in every release. The setup margin of 21.7 ps is 3 ps less
than release 1.1's and 1.7 ps above the goal: the Vt swap's 25 ps floor at
the clock tree is worth a little less once routed.
