Release 1.6 layout and sign-off
===============================

The derivative's layout is trial 2 of run record ``deep_floorplan``, with
the final stage's extraction by OpenRCX (run record ``deep_extraction``),
built by ``make deep-final`` at commit ``1e928cc`` on 8 threads. Its DEF
hash, ``8266b269...``, is the same as before the extraction hook, which
changes only the SPEF.

Sign-off
--------

``signoff run signoff/rop_deep.toml --record`` on commit ``5ccd528``'s tree
with the views kept from ``make deep-views`` passed, and wrote the rows of
``rop_deep`` in ``runs/signoff.csv``:

::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  drc          3 of 3 items passed, 781 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  clocks       16 of 16 items passed, 1465 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       4 of 4 items passed, 101 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rop_deep: 30 passed; not applicable: frozen, antenna, levels, record

================================ ============ ============ =======================
Figure                           Release 1.2  Release 1.6  Goal
================================ ============ ============ =======================
die                              41,232.6 um2 46,884 um2   46,650 to 47,330 (lock)
setup at SS                      +21.7 ps     +18.7 ps     >= +10 ps
hold at FF                       +4.1 ps      +5.9 ps      >= +5 ps
cell area                        13,375.5 um2 13,634 um2   <= 13,924 um2
power, TT, workload              69.88 mW     67.98 mW     <= 68.96 mW
wire length                      559,516 um   589,928 um   <= 609,000 um
static IR drop                   2.31%        1.48%        <= 2.55%
read issue to write              13 clocks    13 clocks    <= 13
quads held from empty            66           258          258 exactly
placed cells                     84,928       87,314
================================ ============ ============ =======================

Release 1.2's figures are its rows of ``runs/signoff.csv`` and its record. The worst setup end is
``g_lane[1].u_saturate2`` ``slice_q[16]``, the same lane path as in release
1.4, and the worst hold end at FF is a bit of the quad input's skid buffer
(``u_quad_input.u_skid.u_held_data``), from the ``quad_color`` port. The
worst static drop is 10.3 mV (1.48%) on VDD at the SRAM clock buffer of the
header buffer, and 8.96 mV (1.28%) on VSS. Power is 0.98 mW above the
plan's estimate of 66.95 mW, within the 3% of the goal. The SRAMs draw
22.46 mW, 3.0 mW less than release 1.4's, by the header buffer's second
clock pin, and the standard cells 45.52 mW, 1.5 mW more, in more clock tree
(1,177 buffers) and more wire.

The clock arrives at the registers a mean 324 ps after the pin at SS,
240 ps at TT and 192 ps at FF (``ring_clk``: 195, 138 and 105 ps), with
72 ps of skew at SS. The port registers are within 33.9 ps of the mean.

Own checks
----------

``make deep-checks`` on the same tree passed:

::

   compare_views: 1145 pins, each with the same direction and use, on a new outline
   check_clock_gating: PASS 98.1% of flops behind a clock gate (17356 of 17694, limit 90%)
   check_vt_mix: PASS SLVT 2.6% of 87314 standard cells (limit 32%)
   FOUR-STATE PASS: 542 core and 114 ring checks, no unknown control output, 3 drains
   [latency] worst 13 clocks over 3232 blended words, 1024 fill words
   ok: starting utilization 0.540
   ok: every color pin within 1 um of the height of its write pin
   ok: SRAM masters 4 fakeram_256x128, 1 fakeram_256x64, 2 fakeram7_256x256
   PASS chain 0: 2382 flops, walking one back after 2382 shifts
   ok: 852 spare cells, 0.99% of 86038 placed cells
   ok: nearest group at most 17.71 um from a register (...), 7.30 um on average over 17552 registers
   check_recovery: total                      2389.000 goal at most     3000.000 pass
   power_ratios: PASS at SS idle/full 6.1% (limit 15%), partial/full 29.7% (limit 40%)

A partial sign-off (``--only slack,ir``) on the same layout before the
extraction hook gave the same setup (+18.7 ps), hold (+5.9 ps at FF) and
drop (1.48%), since the sign-off extracts for itself.

Its first run stopped at the hold-buffer check, whose power table did not
know the two new SRAM masters (``u_header_buffer.u_ram is a fakeram_256x64,
which is neither an ASAP7 cell nor an SRAM``). ``scripts/power_classes.py``
now lists them (``5a5e486``), and the second run passed. The clock-gating
figure counts the 142 tied spare flops as ungated. The timing models moved
against release 1.2's, since every path inside is new, and every port meets
its budget against the mean arrival, which the sign-off judges. The largest
moves at SS are in the clock-to-output of ``scan_out`` and ``drain_data``
and the setup of ``quad_color``, whose pins and registers now stand at the
source buffers' write pins.

Flow against sign-off
---------------------

``make deep-correlation`` times the ten worst setup ends at SS and the worst
hold end at FF of the flow's final database and SPEF with the router's
timer, and the same ends with the sign-off's timer on the slack check's own
database copy and extraction. It ended ``FAIL 11 ends, largest difference
8.72 ps (limit 2 ps)``. The flow column with the router's own extraction
("as it was") was timed once by hand from the SPEF that the final stage had
written before the hook:

================================================ ======== ======== ======== ========
End                                              Flow     Sign-off Diff     As it was
================================================ ======== ======== ======== ========
setup ``g_lane[1].u_saturate2`` ``[16]``         18.19    18.74    -0.55    12.21
setup lane 0 channel 1 stage 8 ``[21]``          22.82    23.31    -0.49    18.69
setup lane 0 channel 1 stage 8 ``[22]``          24.28    24.77    -0.49    20.20
setup ``g_lane[0].u_saturate2`` ``[16]``         24.89    26.04    -1.15    18.29
setup lane 0 channel 1 stage 8 ``[19]``          25.28    25.77    -0.49    21.24
setup lane 0 channel 1 stage 8 ``[20]``          25.68    26.17    -0.49    21.46
setup lane 1 channel 1 stage 5 ``[11]``          28.94    29.05    -0.11    23.61
setup lane 0 channel 3 stage 3 ``[31]``          29.02    29.23    -0.21    27.10
setup lane 0 channel 0 stage 8 ``[13]``          29.02    37.74    -8.72    24.92
setup lane 0 channel 0 stage 3 ``[33]``          29.85    30.60    -0.75    25.53
hold quad input skid buffer ``[51]``             6.71     5.88     +0.83    7.83
================================================ ======== ======== ======== ========

The first run of the target took the ten worst ends of each path group
rather than of the design, and compared 30 setup ends, among them
``scan_out[7]`` (18.42 ps apart) and three drain-buffer and scoreboard ends
(8.3 to 8.4 ps apart), all from the same timer difference. The end selection
in ``scripts/end_slacks.tcl`` was fixed to the design's ten worst before the
run above.

Nine of the ten setup ends and the hold end now read within 1.15 ps of the
sign-off, where the router's extraction read them 2.1 to 12.8 ps low and the
hold end 1.95 ps high. The tenth end's 8.72 ps is the router's timer: the
same DEF, SPEF, constraints and Liberty read 29.02 ps in the router and
37.74 ps in OpenROAD, as release 1.5.1 found 5.2 ps on one path (run record
``wide_eco2_plan``). The difference lies past the extraction, so it stays
as a recorded cause, and the check is not part of the release.
