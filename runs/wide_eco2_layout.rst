Release 1.5.1 layout: three routed maps
=======================================

The plan (``runs/wide_eco2_plan.rst``, commit ``3d9c942``) ranked the ways of
mapping the two alpha channels by placement estimate. Three maps were routed
on the routed release 1.4 database and each was judged by the sign-off's
``slack`` check and the slack scorer timed as the sign-off times (``make
wide-eco-slacks``). The six other channels keep release 1.5's gates in all
three.

================= ================================== ================================ ============
Map               Lane 0 channel 3                   Lane 1 channel 3                 Routed by
================= ================================== ================================ ============
chosen            comparison through NOR2x1          comparison's last gate held by   ``make wide-eco2``
                                                     two AO32x1, steered in one level
hold, OR2 test    comparison through NOR2x1          held as above, steered through   scratch variant
                                                     an OR2x2 test and an AO21x1
NOR2 in both      comparison through NOR2x1          comparison through NOR2x1        scratch variant
================= ================================== ================================ ============

Results at SS, in ps. The channel figures are the scorer's, the last two
columns the ``slack`` check's (``signoff run --only slack``, one run each).

================= ======= ======= ========= ========= ============= ==========
Map               L0 C3   L1 C3   L0 C3     L1 C3     Setup, worst  Hold (FF)
                  planned planned routed    routed    of the design
================= ======= ======= ========= ========= ============= ==========
chosen            +32.6   +42.4   +31.6     +43.4     +19.8         +6.8
hold, OR2 test    +32.6   +34.9   +31.6     +39.1     +19.7         +6.8
NOR2 in both      +32.6   +10.6   +32.0     +7.1      +7.1          +6.5
release 1.5       +21.7   -1.3    +13.6     -1.3      -1.3          +6.5
================= ======= ======= ========= ========= ============= ==========

The placement estimate of the remapped channels came within 1 ps of the
routed figure on the chosen map, and within 4.2 ps on the others. The NOR2x1
on lane 1 channel 3's comparison costs 47 ps with the wire to its group, 8 um
away, and back, against 54.5 ps that release 1.4 left, so that map passes the
``slack`` check but misses the 10 ps goal. In the chosen map the comparison
drives the XOR gate as in release 1.4, and the channel keeps 43.4 ps.

The worst end of the design is then no longer in a changed channel: lane 1's
``u_saturate2.g_gate[0].slice_q[16]``, at +19.8 ps against +22.7 ps in release
1.4. Its data path arrives within 0.4 ps of release 1.4's, and its setup time
grows from 22.3 to 24.9 ps with the slew at its D pin. The path's last gate,
OAI21x1 ``_139129_``, also reads ``_056686_`` (lane 1 channel 3's "source not
NaN"), which the edit loads with five spare inputs in groups g067 and g080, and
the timer carries the worst slew into the pin from every arc, so the register
sees the slower edge.

Ways estimated and not routed
-----------------------------

Before the three routes, the edit's plan mode estimated these maps of the
two alpha channels (``ECO_PLAN=1``, nothing written; planned slack in ps, the
corrected scorer's routed 1.4 slack plus the estimated change). The plan's
table lists the deciding ones; the rest are here because they were tried and
dropped.

============================================================ ======= =======
Way (lane 0 channel 3; lane 1 channel 3)                      L0 C3   L1 C3
============================================================ ======= =======
as release 1.5; A' = A or "either", steer d or (b and ~s)    +21.7   -0.8
as release 1.5; A' = A and N, steer s or (b and ~d)          +21.7   -1.0
A' = A or "either", steer s or (b and ~d); A' = A nor        +26.3   +10.6
"either"
hold at 0 through ``_045691_``; hold, steer through an OR2   +21.6   +34.9
test
hold at 0, steer from the fraction tests; hold at 1 (AO21    -25.3   +14.1
forms), steer from the fraction tests
NOR2; hold by two AO32, steer through ~d (INVx1)             +32.6   -19.5
NOR2; hold by two AND2 with "neither", steer through ~d      +32.6   +1.0
NOR2; hold by two AO32, steer in one AO21 level, no reuse    +32.6   +37.1
NOR2; as above with the released AND2x2 reused (chosen)      +32.6   +42.4
============================================================ ======= =======

The steer through ``~d`` loses because the inverted NaN test comes from an
INVx1 at 762 ps. The steer through an OR2 test puts a second gate (72.6 ps)
behind the fraction test's AND5x1, whose new long wires give it a 133 ps
slew, and the one-level AO21 form drops that gate. Reusing ``_129924_`` for ``_041885_ & ~s`` moved that gate off
the spare group and gave 5.3 ps by the estimate.

A ``signoff run --only parasitics`` was also tried as the scorer's source of
parasitics. Its SPEF was ready in 50 s, but the check's own timing kept it
running 7 min 27 s, longer than ``--only slack`` (about 6 minutes), which
gives the same SPEF with the verdict, so the scorer uses the latter.

The chosen map
--------------

``make wide-eco2`` on commit ``3d9c942`` (8 threads) regenerated the gate map
from the rebuilt 1.4 layout, equal to ``eco_minmax/gate_map_1_5_1.txt``, and
ran the edit, the held-net route and the final stage in 109 s:

::

   eco: _129924_ reused in place
   eco: 150 nets touched, 58 of them new
   eco: layers of the touched nets' present wiring: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   eco route: 92993 nets held as special wiring, 1669465 shapes
   eco route: detailed route call 1 leaves 0 violations

A second run from an empty stage wrote the same DEF (SHA-256
6fc5e1c9..., now the line ``wide_eco2`` of ``runs/def_hashes.sha256``). With
the edit script changed for single gates and reused cells, ``make wide-eco``
still writes release 1.5's DEF (179f7e85...).

The spare check against the new map passes: 59 used spares and the reused
AND2x2 ``_129924_`` wired as the map names, 119 groups left whole, every
register within 35.3 um of a whole group (29.9 um after release 1.5, 15.9 um
in release 1.4). On a copy with ``_129924_/A`` moved to another net it fails
with "1 reused cell pins differ from the gate map".

Not run on the two scratch maps: power, views, the whole sign-off and the own
checks. Their databases are not kept.

Sign-off of the chosen map
--------------------------

The whole sign-off of ``signoff/rop_wide_eco2.toml`` on this layout in the
working tree, with ``--record``, wrote the configuration's rows of
``runs/signoff.csv`` (commit ``ddbd062``):

.. code-block:: text

    PASS  slack        36 of 36 items passed, 364 s
    PASS  frozen       13 of 13 items passed, 438 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       5 of 5 items passed, 122 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rop_wide_eco2: 31 passed; not applicable: antenna, levels, record

``make wide-eco2-checks`` then passed on the same layout, and the release run
judged it again from a clean clone (``runs/release_1_5_1.rst``).
