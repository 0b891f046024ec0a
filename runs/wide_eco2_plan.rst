Release 1.5.1 plan: a new metal map for minimum and maximum
===========================================================

Release 1.5 wires the minimum and maximum rule from spare cells of the routed
release 1.4 layout and misses setup by 1.3 ps at SS in lane 1 channel 3 by the
sign-off (``runs/release_1_5.rst``). Release 1.5.1 is a new metal set on the
same release 1.4 base layers, with the same function: the RTL, model and bench
patches, the five faults and the patched copy are those of release 1.5. This
record was written from queries of the routed 1.4 database (DEF SHA-256
c4643b41..., line ``wide`` of ``runs/def_hashes.sha256``) and from placement
estimates, before any ECO run of the new map, and its estimates set the goals
of ``signoff/rop_wide_eco2.toml``.

The slack scorer and the sign-off
---------------------------------

Release 1.5 ranked its maps with ``make wide-eco-slacks``, which read the
changed registers about 13 ps worse than the sign-off's ``slack`` check. The
scorer's settings were set beside those of the sign-off's timing run (its
script, log and inputs in ``build/signoff/rop_wide_eco/timing/func/SS`` and
``parasitics``) and changed one at a time on the release 1.5 database, at the
end that the ``slack`` check reports (lane 1 channel 3,
``u_stage2.g_gate[0].slice_q[51]``):

======================================= ====================== ================ ==========
Libraries                               Parasitics             Timer            Slack (ps)
======================================= ====================== ================ ==========
kit's SS Liberty                        flow's final stage     router's         -14.58
sign-off's copies                       flow's final stage     router's         -14.58
kit's SS Liberty                        sign-off's extraction  router's         -1.80
sign-off's copies                       sign-off's extraction  router's         -1.80
sign-off's copies                       sign-off's extraction  sign-off's       -1.30
``slack`` check (whole sign-off)                                                -1.3
======================================= ====================== ================ ==========

Both read the same SDC (5% derates, 10% on the macros), analyse on-chip
variation with clock reconvergence pessimism removal (26.3 ps credit on this
path in both) and pick the same path once the parasitics agree. The
sign-off's Liberty copies differ from the kit's only in the ``when``
conditions of the clock gates' arcs, which change nothing here.

The cause is the parasitics. The flow's final stage extracts with the
router's own extractor, whose net capacitance is a median 13.7% above the
sign-off's extraction over the 71,337 nets that both give with more than
1 ohm (resistance 1.9% below). On this path that is 12.8 ps. The rest, 0.5 ps,
is the timer: the sign-off's OpenROAD build, given its own database copy and
parasitics, gives -1.30 ps, and the router's timer -1.80 ps on the same
parasitics.

The timer difference is larger elsewhere. Release 1.5's run 1 map was routed
again with the present scripts for this comparison (scratch variant; its
sign-off ``slack`` check gives -4.76 ps). At lane 0 channel 1
(``slice_q[47]``) the router's timer finds its worst path through one input
of OA332x1 ``_093192_`` with 74.3 ps on that arc, the sign-off's timer its
worst through another input with 42.0 ps, and the two read -10.0 and
-4.75 ps on the same files.

The scorer is therefore changed in two ways. ``make wide-eco-slacks`` first
runs ``signoff run CONFIG --only slack`` into a folder of its own (about 6
minutes), and then times the changed registers in that folder's database
copy with its ``SS.spef``, under the OpenROAD build that the sign-off runs.
The SPEF of an ``--only`` run equals the whole sign-off's byte for byte but
for its date line (release 1.5 database). The check's verdict is the figure,
and the scorer adds the worst slack of each channel with its path and the
design's worst end.

================================ =================================== ========= ============= ==================
Database                         End                                 Sign-off  Scorer before Scorer corrected
================================ =================================== ========= ============= ==================
release 1.4 (``wide``)           design worst, lane 1                +22.7     +15.6         +22.7
                                 ``u_saturate2 slice_q[16]``
release 1.4                      lane 1 channel 3                    n/a       +44.5         +54.5
release 1.5 final                design worst, lane 1 channel 3      -1.3      -14.6         -1.3
                                 ``slice_q[51]``
release 1.5 run 1, routed again  design worst, lane 1 channel 3      -4.8      n/a           -4.8
                                 ``slice_q[51]``, and lane 0
                                 channel 1 ``slice_q[47]``
================================ =================================== ========= ============= ==================

All figures are in ps. The corrected scorer names the same design-worst end
as the ``slack`` check in each of the three databases and agrees with it
within 0.1 ps. With the sign-off's parasitics but the router's timer it read
+22.3, -1.8 and -10.0 ps (lane 0 channel 1 of run 1), so both changes are
needed. The "before" figures are release 1.5's scorer (flow parasitics, the
router's timer).

Placement estimates and their error
-----------------------------------

The edit script's plan mode (``flow/eco_minmax.tcl`` with ``ECO_PLAN=1``)
times the channels with placement parasitics before and after the edit in one
session. The plan takes the corrected scorer's routed 1.4 slack plus that
change, and is a placement estimate. Its error against the corrected scorer
on two routed maps of release 1.5, in ps:

======= ========== ============= ============ ===== ============= ============ =====
Channel Routed 1.4 Run 1 planned Run 1 routed Error Final planned Final routed Error
======= ========== ============= ============ ===== ============= ============ =====
L0 C0   84.8       16.0          12.6         +3.4  83.1          62.6         +20.5
L0 C1   64.4       -9.3          -4.8         -4.5  54.3          39.7         +14.6
L0 C2   81.0       29.4          22.4         +7.0  80.5          79.0         +1.5
L0 C3   69.2       21.7          13.7         +8.0  21.7          13.6         +8.1
L1 C0   107.9      51.1          48.9         +2.2  107.7         106.6        +1.1
L1 C1   82.9       28.5          32.1         -3.6  82.6          82.8         -0.2
L1 C2   90.9       40.1          37.1         +3.0  91.9          90.1         +1.8
L1 C3   54.5       -8.2          -4.8         -3.4  -1.3          -1.3         0.0
======= ========== ============= ============ ===== ============= ============ =====

Where the gates sit next to the cells they join, the estimate lands within
8 ps. It is optimistic by 15 to 21 ps in the final map's lane 0 channels 0
and 1, whose gated comparison inputs reach a group 10 to 26 um away. So the
maps are ranked on routed results (``make wide-eco2`` takes about two
minutes), read with the corrected scorer, and the chosen map is confirmed by
the ``slack`` check.

What the new map changes
------------------------

The six channels that keep 39.7 to 106.6 ps by the corrected scorer (lane 0
channels 0 to 2, lane 1 channels 0 to 2) keep release 1.5's gates, wires and
nets. Lane 1 channel 3 (-1.3 ps) and lane 0 channel 3 (+13.6 ps, 3.6 ps over
the goal) are mapped again, and the mapper now offers:

- single spare gates from any of the 137 groups, not two whole groups a
  channel, shared with the kept channels' leftover gates (640 free);
- the cell that the change itself releases, the old NaN test driver, rewired
  in place (a placed cell rewired keeps its master and place, so only metal
  and vias change);
- the destination's NaN test in both polarities, from its x2 driver, and its
  exponent and fraction tests, which settle 40 to 60 ps earlier;
- single-level forms: NOR2 on the comparison (one stage in place of the
  AO21's two), and AO32 gates that form "input and neither NaN" in one level.

``scripts/eco_minmax2_map.py`` takes the release 1.5 map, names the remapped
cones' nets by simulation as release 1.5 did, and tries every way with the
nearest free gates. Among the ways whose patched cone matches the 1.5 rule
(4,000 screening patterns, then 20,000 on the whole map), the edit's plan
mode ranked these for the two channels (planned slack, ps):

======= ============================================================= =========
Channel Way                                                           Planned
======= ============================================================= =========
L1 C3   release 1.5 (comparison input A' = (A & N) | R, AO21x1)       -1.3
L1 C3   A' = A nor "either", NOR2x1                                   +10.6
L1 C3   hold the comparison's last gate, steer through an OR2 test    +34.9
L1 C3   hold the comparison's last gate, steer in one AO21 level      +42.4
L0 C3   release 1.5 (A' = (A & N) | R)                                +21.7
L0 C3   hold the comparison's last gate at 0                          +21.6
L0 C3   A' = A nor "either", NOR2x1                                   +32.6
======= ============================================================= =========

In lane 1 channel 3 the comparison's last gate (AO32x1 ``_129782_``, next to
the XOR gate) has three early input nets: ``_041885_`` on A2 and A3 (584 ps),
``net3160`` and ``net9744`` on B1 and B2 (450 to 465 ps), while A1 settles at
778 ps. Holding ``_041885_`` and ``net3160`` low forces the comparison to 0,
so each gets ``g & ~s & (~d_e | ~d_m)`` from one AO32x1, whose late input is
the destination's fraction-zero test ``_056597_`` (AND5x1, 684 ps) rather
than its NaN test (747 ps). The comparison then reaches the XOR gate as in
release 1.4. The XOR gate's other input gets ``s | (b & ~d)`` as
``AO21(b, ~d_m, W)`` with ``W = s | (b & ~d_e)``, again one level from the
fraction test. The NaN test's root gets "not both" from an OR2x2, and the old
root driver, AND2x2 ``_129924_``, is reused in place as ``_041885_ & ~s``.

In lane 0 channel 3 the comparison's last gate (AO32x1 ``_109361_``) takes
``_045691_`` in both terms, but holding it means a gate with the late NaN
test on its path. The comparison instead passes a NOR2x1 with "either NaN"
(OR2x2), a single stage 4.2 um from the XOR gate (XNOR2x2 ``_109362_``), and
the XOR gate's other input gets ``d | ~(b | s)``.

Gates of the two remapped channels (distances from the XOR gate and from the
old NaN test driver, um):

======= ===================== ====== ========================================= ===== =====
Channel Cell                  Master Function                                  XOR   NaN
======= ===================== ====== ========================================= ===== =====
L0 C3   ``spare_g061_nor2_1`` NOR2x1 comparison nor "either"                   4.16  2.27
L0 C3   ``spare_g061_or2_1``  OR2x2  "either" = s or d                         3.83  2.59
L0 C3   ``spare_g061_ao21_2`` AO21x1 other input d or P                        4.91  2.27
L0 C3   ``spare_g061_ao21_1`` AO21x1 NaN test root "both" = s and d            5.24  2.59
L0 C3   ``spare_g062_nor2_1`` NOR2x1 P = not (b or s)                          16.25 17.28
L0 C3   ``spare_g060_ao21_2`` AO21x1 s = exponent and fraction tests           19.93 17.28
L1 C3   ``spare_g067_ao32_1`` AO32x1 ``_041885_`` held: g and ~s and ~d        8.80  11.99
L1 C3   ``spare_g080_ao32_1`` AO32x1 ``net3160`` held: g and ~s and ~d         13.12 14.69
L1 C3   ``_129924_`` (reused) AND2x2 ``_041885_`` and ~s                       9.99  0.00
L1 C3   ``spare_g067_ao21_1`` AO21x1 ``net3160`` and ~s                        8.15  12.64
L1 C3   ``spare_g080_ao21_1`` AO21x1 other input (b and ~d_m) or W             12.47 15.34
L1 C3   ``spare_g067_ao21_2`` AO21x1 W = s or (b and ~d_e)                     8.48  12.31
L1 C3   ``spare_g067_nor2_1`` NOR2x1 s = not ~s                                9.23  11.56
L1 C3   ``spare_g066_nor2_1`` NOR2x1 ~d_e                                      16.52 26.51
L1 C3   ``spare_g067_or2_1``  OR2x2  NaN test root "not both"                  9.56  11.23
======= ===================== ====== ========================================= ===== =====

With the kept channels' 45 gates the map uses 59 spare gates (29 AO21x1,
14 OR2x2, 12 NOR2x1, 4 AO32x1) and reuses one cell (AND2x2). Release 1.5's
lane 0 channel 3 old NaN driver, AO21x1 ``_136960_``, is offered but fits no
gate of the chosen way without a tie, so it stays open, as in release 1.5.

Arrival at each stage
---------------------

Lane 1 channel 3, worst path to ``slice_q[51]`` at SS, in ps. The routed
columns are the corrected scorer's, the last the new map's placement estimate
of its worst path (placement parasitics throughout, so its clock arrives
later too).

===================================== ============ ============== ===================
Stage                                 1.4 routed   1.5 routed     new map (estimate)
===================================== ============ ============== ===================
launch clock at ``u_alpha1``          273.5        273.6          286.5
destination NaN test ``_129854_``                                 812.0
comparison, last gate ``_129782_``    805.8        810.5
release 1.5 spare AO21 on the path                 858.0
inverted NaN test ``_129855_``                                    840.9
XOR gate ``_129783_``                 875.6        931.3
NaN test root (OR2x2, 13 loads)                                   908.0
register D                            1050.2       1106.2         1093.6
slack                                 +54.5        -1.3           +25.0 (planned +42.4)
===================================== ============ ============== ===================

Release 1.4's 54.5 ps (44.5 ps by release 1.5's scorer) went, in release
1.5, to 4.7 ps on the comparison's last gate, which then drove 8 um of wire
to the spare group, 47.5 ps for the AO21x1 and its wire back, and 3.5 ps at
the XOR gate. In the new map the comparison drives the XOR gate directly,
and the estimate's worst path becomes the NaN test root: the OR2x2 drives the
13 loads that AND2x2 ``_129924_`` drove, from 11 um away.

Lane 0 channel 3, worst paths to ``g_gate[0].slice_q[49]`` (routed) and to
the term 1 sign ``g_gate[1].slice_q[55]`` (estimate):

===================================== ============ ============== ===================
Stage                                 1.4 routed   1.5 routed     new map (estimate)
===================================== ============ ============== ===================
launch clock at ``u_alpha1``          273.9        274.2          285.7
comparison, last gate ``_109361_``    792.6                       830.7
release 1.5 spare AO32 (R) and AO21                803.6, 847.0
NOR2x1 on the comparison                                          856.6
XNOR gate ``_109362_``                855.9        911.5          927.5
register D                            1016.1       1071.9         1099.4
slack                                 +69.2        +13.6          +7.0 (planned +32.6)
===================================== ============ ============== ===================

In release 1.5 lane 0 channel 3's worst path ran through R, the AO32x1 that
forms ``(s & b) | (d & ~b)`` from the destination NaN test, and the AO21x1 on
the comparison input. In the new map no gate on the XOR gate's inputs reads
the destination NaN test ahead of the comparison.

Nets, layers and held layers
----------------------------

The plan-mode edit of the new map touches 150 nets (58 new): the nets of
release 1.5's six kept channels, and in the two remapped channels the NaN
test roots, the comparison nets, the held inputs of ``_129782_``, the XOR
gates' other inputs, the operands' tests that gain loads, the released
driver's old input nets and the tie nets of the groups used. Their present
wiring lies on M1 to M6 and V1 to V5, as in release 1.5, and the new wiring is
routed on M1 to M5 with every other net held. V6, M7, V7, M8, V8 and M9 are
held: no touched net uses M7 or V6 now, the new wiring stops at M5, and M8,
M9 and their vias carry the supply grid.

New wire: the touched nets' routed wire is 358.7 um now, and their
half-perimeter after the edit is 1,721.4 um. With 15% for detours the ECO
adds about 1,620 um (release 1.5 estimated 1,550 um and added 1,311 um).

Power at TT under the workload: release 1.5 estimated 0.03 mW for its 57
gates and measured +0.009 mW (69.479 against 69.470). The new map has 60
gates on the same kinds of net (no NaN in the workload, so the tests hardly
toggle), so the estimate stays 0.03 mW, and the static drop about +0.001%.

Goals
-----

================================= =============== ===================================================
Goal                              Bound           Basis
================================= =============== ===================================================
cells added, removed, moved,      0               metal-only ECO; the reused cell keeps master and
resized                                           place
nets_rerouted                     300             twice the 150 touched nets
setup_slack_ns                    >= 0.010        as release 1.4 (planned +32.6 ps in lane 0
                                                  channel 3, placement estimate)
hold_slack_ns                     >= 0.005 (FF)   as release 1.4
power_mw                          <= 69.53        69.47 plus twice 0.03
ir_drop_pct                       <= 1.832        1.83 plus twice 0.001
wire_length_um                    <= 560,389      557,149 plus twice 1,620
bench_read_to_write_worst_clocks  <= 13           the pipeline is unchanged
================================= =============== ===================================================
