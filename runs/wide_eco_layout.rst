Release 1.5 ECO runs
====================

``make wide-eco`` runs the ECO on a clean rebuild of the release 1.4 layout,
whose DEF matches its recorded hash. The stage makes the gate map again from
the 1.4 netlist and stops unless it equals ``eco_minmax/gate_map.txt``,
applies it (``flow/eco_minmax.tcl``), routes the touched nets with every
other net held as special wiring (``flow/eco_minmax_route.tcl``), splices
their wiring into the edited DEF (``scripts/splice_def.py``), and runs the
stock final stage on the result. All runs used 8 threads on cores 0 to 7,
trials 4 threads on cores 8 to 11. Slack below is at SS in the functional
mode with the routed parasitics, the worst of each channel's 17 changed
registers (``make wide-eco-slacks``). Release 1.4's own figures by that
script are 69.5, 53.1, 65.9, 53.0 ps in lane 0 and 90.5, 51.8, 70.9, 44.5 ps
in lane 1.

Failed calls
------------

The first call stopped in the route script, which sourced the platform's
global-route settings, and those read ``MIN_ROUTING_LAYER``, which the
scratch session does not set. The script now sets the layer adjustment and
the routing layers itself.

The second call routed the touched nets on M2 to M5 and left 6 violations,
all end-of-line spacing on M2 in group g062, where two used AO21 cells stand
side by side:

::

   violation type: Lef58SpacingEndOfLine
           srcs: net:_045223_ net:eco_minmax_l0c0_u
           bbox = (68.2970, 54.6480) - (68.3230, 54.6660) on Layer M2

Three further detailed-route calls left the same 6. M1 was already among the
layers that may change, since the touched nets' present wiring uses it, so
the route's bottom layer became M1 (``WIDE_ECO_LAYERS``). Every later call
ended its first detailed route with no violation.

Three mappings against setup
----------------------------

Each channel's change puts one spare gate or more on the select's path, and
the closest free group stands 3.6 to 10.5 um from the select's XOR gate.

1. **Redrive the select** (the plan's first mapping, placement estimate
   only): a spare gate drives the select's loads. Lane 1 channel 3 was
   estimated at -72.5 ps, because an AO32x1 then drove the alpha channel's 17
   loads with a 200 ps slew. Rejected before routing
   (``runs/wide_eco_plan.rst``).
2. **Fix the comparison input** (the plan's map, run 1): A' = (A & N) | R on
   the XOR gate's comparison input, one AO21 on the comparison's path. Worst
   -21.25 ps, TNS -301 ps.
3. **Hold the comparison and steer the other input** (final map): where the
   last gate of the comparison has inputs that settle early, those inputs
   are gated with "neither operand NaN", so that the comparison gives a
   constant when an operand is NaN, and the XOR gate's other input B becomes
   B' = (B & N) | d (or (B & N) | (s & ~d), by polarity). The comparison's
   path then passes no spare gate. The old NaN test's driver, which gives
   "neither operand NaN" from a strong gate, is kept on a net of its own for
   N where it settles at least 100 ps before the comparison. The script
   scores each way and mapping by the nets' arrival at SS in the routed 1.4
   layout, the spare gates' delays and the added wire, and takes the gates
   on the XOR gate's inputs into the near group first. Trials 4 to 9 tuned
   that score against the routed result, and the final map is trial 9.

.. csv-table::
   :header: "Channel", "1.4", "Run 1 (2.)", "Trial 4", "Trial 6", "Trial 7", "Final (3.)", "Way (final)"
   :widths: 10, 8, 10, 8, 8, 8, 10, 22

   "lane 0, 0", "69.5", "-7.3", "41.9", "43.5", "50.5", "50.5", "steer, held at _140026_ C"
   "lane 0, 1", "53.1", "-19.0", "27.1", "22.4", "22.2", "22.2", "steer, held at _093237_ C1, C2"
   "lane 0, 2", "65.9", "4.7", "63.6", "63.6", "63.6", "63.6", "steer, held at _129864_ B"
   "lane 0, 3", "53.0", "2.0", "2.0", "2.0", "1.9", "1.9", "comparison input"
   "lane 1, 0", "90.5", "29.2", "88.6", "88.6", "89.1", "89.1", "steer, held at _133192_ A1, B1"
   "lane 1, 1", "51.8", "-1.1", "31.1", "47.1", "51.3", "51.3", "steer, held at _136400_ C1, C2"
   "lane 1, 2", "70.9", "16.0", "-78.1", "-9.6", "70.1", "70.1", "steer, held at remap7689 A1, A2"
   "lane 1, 3", "44.5", "-21.2", "-28.2", "-13.8", "-23.4", "-14.6", "comparison input"

Trial 4 put lane 1 channel 2's inputs behind four spare gates, 73 ps each
with their wires, and trial 7 read the old NaN test in lane 1 channel 3,
which settles with the comparison there. Both misjudgements went into the
score (gate delays by master and fanout, 1.5 ps a um behind an x1 driver,
and the early-driver rule above).

The alpha channels
------------------

Neither way helps the alpha channels. Their destination NaN test comes
through the unpack path and settles at 747 to 786 ps, with the comparison at
804 to 813 ps, so gating the comparison's early inputs with N would make it
later, and the fix goes on the comparison input. Lane 1 channel 3's worst
path in the final layout runs through the destination's NaN test, the N gate
and the gate on the comparison input:

::

   _129854_/Y (AND2x2_ASAP7_75t_R)              4.3 fF  46.0  753.5 v
   _129855_/Y (INVx1_ASAP7_75t_R)               4.0 fF  42.4  795.8 ^
   spare_g067_ao21_2/Y (AO21x1_ASAP7_75t_R)     0.8 fF  43.0  838.8 ^
   spare_g067_ao21_1/Y (AO21x1_ASAP7_75t_R)     2.4 fF  42.6  881.4 ^
   _129783_/Y (XOR2x2_ASAP7_75t_L)             11.5 fF  60.8  942.2 ^
   _129784_/Y (INVx3_ASAP7_75t_L)               9.8 fF  35.1  977.3 v
   ...
   slack (VIOLATED)                                           -14.6

The comparison's own path through the same AO21 is within a few ps of it.
Merging N into the last gate (an AO32 taking A and both NaN tests, trial 4)
shortens the NaN path and lengthens the comparison's, and came out at
-28.2 ps. One spare gate with its wire to the group 9.6 um away and back
costs about 50 ps where release 1.4 left 44.5 ps, so no mapping from the
spare mix reaches 0 ps here without resizing or adding a cell. Lane 0
channel 3 (53.0 ps in 1.4) reaches +1.9 ps, below the 10 ps goal.

Sign-off runs
-------------

The sign-off's own timing reads the changed paths about 13 ps better than
``make wide-eco-slacks``, so each map was also judged by its ``slack``
check:

.. csv-table::
   :header: "Run", "Checks", "Result"
   :widths: 22, 30, 40

   "run 1 (second mapping)", "structure, frozen, equiv, slack, routing", "FAIL slack: -4.8 ps, 8 of 36,365 ends, TNS -25.5 ps, all in lane 1 channel 3; hold +7.0 ps at FF; the other four PASS"
   "final map", "placement, structure, frozen, equiv, slack, routing", "FAIL slack: -1.3 ps, 1 end; the others PASS"
   "final map, the AO21's A1 and A2 swapped (trial)", "slack", "FAIL slack: -1.6 ps; map not kept"
   "final map, the XOR gate's inputs swapped (trial)", "slack", "FAIL slack: -3.1 ps, 2 ends; map not kept"
   "final map, whole sign-off", "all", "FAIL on record alone (no row in ``runs/signoff.csv`` yet); slack and goals open; figures as below"
   "final map, whole sign-off with ``--record``", "all", "OPEN: 29 passed; slack and goals open; 25 figures written to ``runs/signoff.csv``"

The power runs and views made from run 1's layout were superseded by the
final map and rebuilt. A first run of ``make wide-eco-checks`` started
beside the recorded sign-off was stopped at its power runs: a changed input
list had made its source stages run again, and its three power runs beside
the sign-off's own would have taken most of the machine's memory. It ran
again alone afterwards and passed.

Final run
---------

::

   arrivals: 94 nets written to .../map_arrivals.txt
   eco: 143 nets touched, 55 of them new
   eco route: 92997 nets held as special wiring, 1669836 shapes
   eco route: detailed route call 1 leaves 0 violations
   wide_eco: done in 101 s

A second ``make wide-eco`` wrote the same DEF byte for byte (SHA-256
179f7e85..., in ``runs/def_hashes.sha256``).
