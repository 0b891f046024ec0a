Final-stage extraction against the sign-off's
=============================================

Release 1.5.1 found that the stock final stage's SPEF read net capacitance a
median 13.7% above the sign-off's extraction over 71,337 nets, so the
flow's routed timing read setup pessimistic (run record
``wide_eco2_plan``). The cause was traced on the routed release 1.4
database (``build/flow/orfs/results/asap7/rop/wide``), against
``signoff run signoff/rop_wide.toml --only slack`` on the same tree (slack
PASS in 457 s).

Cause
-----

Both sides use the kit's ``rcx_patterns.rules`` with model 0, the same
corner setup and the same via resistances. The sign-off runs OpenRCX with
its defaults on a database read from ``6_final.def``. The flow's final
stage calls ``extract_parasitics`` inside the router, which has an extractor
of its own. Against the sign-off's ``SS.spef`` over all 93,085 nets:

=================================================== ============= ==============
Router's extraction                                 Sum over nets Median per net
=================================================== ============= ==============
as the final stage runs it                          +10.44%       +15.6%
its older extraction version, which ignores cell    +6.53%        +9.9%
metal
as the final stage runs it, vias removed from the   +8.15%        +10.9%
DEF
older version, vias removed                         +4.27%        +5.8%
=================================================== ============= ==============

Small test layouts through both extractors split the difference into three
causes. The router counts the cells' own M1 metal under a wire (about 3.9
points of the sum; a 10 um wire over a row of flops reads +77% on M2, +29%
on M3, +32% on M4 and +7% on M5, and over empty area the two agree within
0.3%). It counts the metal of every via pad (about 2.3 points), and the
half-width extension at each wire end (about 1 point over some 730,000
straight pieces). About 3 points, mostly on M2, were not isolated.
Resistance reads 1.9% low, which was not traced either. None of the
router's extraction options or older versions removes all three, and the
supply grid is not a cause. The median differs from release 1.5.1's 13.7%
because all nets are counted here.

Fix
---

``flow/final_rcx.tcl``, the derivative's final-stage hook
(``POST_FINAL_REPORT_TCL`` in ``flow/config_deep.mk``), writes a short
OpenROAD script that reads the flow's LEFs and ``6_final.def``, carries over
the session's via resistances, extracts with ``RCX_RULES`` and model 0 and
writes ``6_final.spef``, runs it in OpenROAD (``FINAL_RCX_EXE``) and reads
the new SPEF into the session. No earlier variant sets the hook, so their
results do not change. The stock stage's own report, which comes before the
hook, still reads the router's extraction. Every later timing of the
project (``make timing`` on ``6_final``, the views, the hold-buffer count)
reads the new SPEF.

On a copy of release 1.4's ``6_1_fill.odb`` the stock final stage with the
hook wrote a ``6_final.spef`` equal to the sign-off's ``SS.spef`` but for the
date line, in 35 s more. Timed by the same OpenROAD build with
``constraints/rop_func.sdc`` and the sign-off's Liberty lists (ps):

================================================= ======== ======== ========
End                                               Sign-off Flow,    Flow as
                                                  check    hook     it was
================================================= ======== ======== ========
SS ``g_lane[1].u_saturate2`` ``slice_q[16]``      22.74    22.74    16.01
SS ``g_lane[0].u_saturate2`` ``slice_q[16]``      29.61    29.61    22.98
SS ``g_lane[1].u_packed10`` ``slice_q[10]``       31.96    31.96    28.59
SS ``g_lane[1].u_packed10`` ``slice_q[31]``       32.59    32.59    28.96
SS ``g_lane[1].u_packed10`` ``slice_q[16]``       34.25    34.25    29.30
SS lane 0 channel 1 stage 5 ``slice_q[50]``       35.27    35.27    29.10
SS lane 1 channel 1 stage 6 ``slice_q[12]``       35.31    35.31    30.94
SS lane 0 channel 0 stage 5 ``slice_q[46]``       35.47    35.47    28.47
SS ``g_lane[1].u_packed10`` ``slice_q[9]``        36.18    36.18    31.10
SS lane 0 channel 0 stage 8 ``slice_q[15]``       36.61    36.61    29.83
FF hold ``u_fill_input.u_held_data`` ``[14]``     6.78     6.78     7.30
================================================= ======== ======== ========

The router's extraction read these setup ends 3.4 to 7.0 ps low and the
hold end 0.5 ps high. The 13 ps of release 1.5.1 also held the router's
timer, which reads up to 5.2 ps apart from the sign-off's on the same
parasitics. The older extraction version stays 1.4 to 5.6 ps off on setup,
so it was not taken. The derivative's own layout is compared in run record
``deep_layout``.

Before detailed route
---------------------

The repair steps before detailed route estimate parasitics from the
platform's ``set_wire_rc`` and ``set_layer_rc`` values alone (the router
reports EST-0322 at global route), not from the rules file, so the final
stage's extractor does not reach them. On the routed release 1.4 database
the global-route estimate reads capacitance +16.8% in sum and resistance +6%
against the sign-off, the ten setup ends 3.1 to 14.9 ps low and the worst
hold end 13.4 ps high, which mixes the layer values with the difference
between global and detailed route lengths. The derivative keeps the
platform's values, because its setup floors and hold margin were measured
against them. A refit would need a routed run to judge it and was not made.

Not checked: TT, the shift mode, and recovery and removal ends, and the
router's own timer on the new SPEF.
