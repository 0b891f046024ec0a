Releases
========

Releases 1.0 to 1.3 of ``rop`` share one outline, one set of pins and a
read-to-write latency of 13 clocks. Release 1.0 is the layout of the frozen
RTL. Release 1.1 clamps the source and constant colors of UNORM targets to
[0, 1] ahead of the blend, as an ECO on that layout. Release 1.2 lays the
release 1.1 function out anew with a quarter of the hold buffers and 43%
less leakage, behind the same pins. Release 1.3 closes the release 1.1
function at 833 ps as a drop-in for the 1.2 layout. Release 1.4 puts the
release 1.1 function at 888 ps into a wide slot with new edges and spare
cells. Release 1.5 changes the NaN rule of minimum and maximum by a
metal-only ECO from those spares, and is not signed off. Release 1.5.1 makes the
same change with a new metal map on the same base layers. Release 1.6 is a
derivative of the 1.5 function in the tall slot with a queue of 256 quads.
Releases 1.5.2 and 1.6.1 lay out the functions of releases 1.5.1 and 1.6
anew, with a mend of the core reset and with ``scan_en`` timed. Every
release run rebuilt its layout from a clean clone and judged it again, and
its record in ``runs/`` gives the reports' lines. The README gives the
figures of releases 1.5.2 and 1.6.1 side by side, and the sections below
those of releases 1.0 to 1.6.

Releases 1.5.2 and 1.6.1
------------------------

Releases 1.5.2 and 1.6.1 mend two faults of releases 1.5.1 and 1.6, each in
one new layout. After a core reset alone, an arm whose last byte reached the
core after the reset's release window waited for a quad of its token, which
the reset had dropped, and held ``ring_in_ready`` low, so the ring stopped.
The core now also releases a waiting arm while no state is active and the
head quad carries another token (``doc/spec.rst``, resets). ``scan_en`` was
held by case analysis in both modes, so its enable tree was never timed. The
new shift constraints time it with that mode's budgets, and the timing
models carry its arcs (``doc/spec.rst``, core reset mend).

Release 1.5.2 is the release 1.5 function with the mend, from the patches of
``eco/``, ``eco_minmax/`` and ``core_reset/``, laid out by release 1.4's
flow in the wide slot with a hold margin of 15 ps. Its select of minimum and
maximum is synthesized with the rest of the lane, where releases 1.5 and
1.5.1 built it from spare gates. Release 1.6.1 is release 1.6's function
with the mend, laid out by release 1.6's flow. Their configurations,
``signoff/rop_1_5_2.toml`` and ``signoff/rop_1_6_1.toml``, take the goals
of releases 1.4 and 1.6 and add the fault ``core_reset_no_stale_release``.
The bench's ``resets`` run now begins with the input that stopped the ring.
It stops after that input's first 20 quads on releases 1.5.1 and 1.6 (``make
r152-late-arm-r151``, ``make r161-late-arm-r16``) and passes on both new
releases (``runs/core_reset_mend.rst``).

=============================== ========== ========== ========== ========== ===================
Figure                          1.5.1      1.5.2      1.6        1.6.1      Goal (1.5.2, 1.6.1)
=============================== ========== ========== ========== ========== ===================
Setup at SS                     +19.8 ps   +23.5 ps   +18.7 ps   +32.5 ps   at least 10 ps
Hold at FF                      +6.8 ps    +9.3 ps    +5.9 ps    +5.0 ps    at least 5 ps
Cell area, um2                  13,546     13,525     13,634     13,906     13,902, 13,924
Power, TT, workload             69.48 mW   69.73 mW   67.98 mW   67.67 mW   71.98, 68.96 mW
Wire length                     558,606 um 542,182 um 589,928 um 577,251 um at most 609,000
Static IR drop                  1.83%      1.83%      1.48%      1.51%      at most 2.55%
Read issue to write             13         13         13         13         at most 13
Hold buffers                    2,024      1,372      2,389      2,032      at most 3,000
SLVT share of cells             2.4%       2.3%       2.6%       2.9%       at most 32%
=============================== ========== ========== ========== ========== ===================

The figures of the new releases are those of the whole runs of their
configurations with ``--record`` and of ``make r152-checks``, ``make
r161-checks``, ``make r152-power`` and ``make r161-power``
(``runs/core_reset_mend.rst``). Release 1.6.1 has 597 more cells than
release 1.6 after synthesis, for 40 um2, and 272 um2 more cell area after
layout. Where the flow's repairs added the rest was not broken down.

Both whole sign-offs of the working tree passed: ``SIGNOFF PASS rop_1_5_2:
30 passed`` and ``SIGNOFF PASS rop_1_6_1: 30 passed``, each with ``frozen``,
``antenna`` and ``levels`` not applicable and ``record`` writing its rows.

Releases 1.5.2 (tag ``v1.5.2``) and 1.6.1 (tag ``v1.6.1``) are signed off.
``make release-1-6-1`` ran from a clean clone of ``47fcd94`` beside the
locked files in 6,399 s, rebuilt releases 1.0 to 1.4 and 1.6 to their DEF
hashes, made both new DEFs to their own, and gave ``SIGNOFF PASS rop_1_5_2:
31 passed`` and ``SIGNOFF PASS rop_1_6_1: 31 passed``, each with
``frozen``, ``antenna`` and ``levels`` not applicable and the lock, rebuilt
and record checks passing, and every own check passed
(``runs/release_1_6_1.rst``). The commits after ``47fcd94`` add check
tests, documents and records.

The metal ECOs of releases 1.5 and 1.5.1 (``flow/eco_minmax.tcl``,
``flow/eco_minmax_route.tcl``, ``flow/eco_minmax_db.tcl`` and the gate maps
in ``eco_minmax/``) stay in the tree for those releases, outside ``make
signoff`` and CI. They run at commit ``11544d2``, whose ``make
layouts-1-6`` rebuilt them to their DEF hashes in release 1.6's release
run, and at tag ``v1.6``.

Release 1.6
-----------

Release 1.6 is a derivative for a chip that shares each export crossbar
port between more shader arrays. It has release 1.5's function with a queue
of 256 quads, so that a burst of 256 quads is taken while nothing issues, in
the tall slot at 888 ps. Its RTL is the release 1.5 copy with the patches of
``deep/``: each source buffer is one fakeram7_256x256 and the header buffer
one single-port fakeram_256x64, whose read-ahead moves to the even cycles
into a next register in front of the head register, so the issue still
comes 6 or 7 clocks after the handshake (``doc/spec.rst``, deep-queue
derivative). Its limits are ``signoff/rop_deep.limits.toml``, and its
configuration ``signoff/rop_deep.toml`` adds a goal of exactly 258 held
quads, four faults of the queue and goals from the plan's estimates, set
before the first placement. You build it with ``make deep-final``.

The bench's ``draws`` run counts the quads taken while the head waits for
its token, 258 (66 on release 1.5's copy), and ``resets`` asserts each reset
alone with a full queue (``runs/deep_bench.rst``). The first layout missed
its wire goal, because half of each fill and drain bus ran along the east
strip to the far bank pair, and the second placed each half of the lines
beside its bank pair (``runs/deep_floorplan.rst``). The final stage extracts
again with OpenRCX, whose SPEF equals the sign-off's, where the router's
extractor read net capacitance 10.4% high (``runs/deep_extraction.rst``).

=============================== ========== ========== =============== ===========================================
Figure                          1.2        1.6        Goal            Basis of the goal
=============================== ========== ========== =============== ===========================================
Setup at SS                     +21.7 ps   +18.7 ps   at least 10 ps  margin for the chip's flat timing
Hold at FF                      +4.1 ps    +5.9 ps    at least 5 ps   margin for the chip's flat timing
Cell area                       13,375.5   13,634     at most 13,924  release 1.2 plus 3% and the spare cells
Power, TT, workload             69.88 mW   67.98 mW   at most 68.96   the plan's 66.95 mW plus 3%
Wire length                     559,516 um 589,928 um at most 609,000 the plan's 580,000 um plus 5%
Static IR drop                  2.31%      1.48%      at most 2.55%   the block's share of the 3%
Quads held from empty           66         258        exactly 258     the interface document's count
Read issue to write             13         13         at most 13      the unchanged issue-to-write table
Hold buffers                    1,755      2,389      at most 3,000   the project's own bound
SLVT share of cells             2.5%       2.6%       at most 32%     the specification's limit
=============================== ========== ========== =============== ===========================================

The figures are those of the whole run of ``signoff/rop_deep.toml`` with
``--record`` and of ``make deep-checks`` and ``make deep-power``
(``runs/deep_layout.rst``).

Release 1.6 (tag ``v1.6``) is signed off. ``make release-1-6`` ran from a
clean clone of ``11544d2`` beside the locked files in 3,364 s, rebuilt
releases 1.0 to 1.5.1 to their DEF hashes, made the derivative's DEF to its
own, and gave ``SIGNOFF PASS rop_deep: 31 passed; not applicable: frozen,
antenna, levels`` with the lock, rebuilt and record checks passing, and every
own check passed (``runs/release_1_6.rst``). The commits after ``11544d2`` add
documents and records, and let ``make deep-picture`` read the derivative's
macro views.

Release 1.5.1
-------------

Release 1.5.1 is release 1.5's function, the patched copy under
``build/wide_eco/src``, with a new metal map on the routed release 1.4
database. Its configuration is ``signoff/rop_wide_eco2.toml``, which takes
release 1.5's design, synthesis, modes, port budgets, crossings, power table
and five faults, a ``[frozen]`` table against the 1.4 DEF and goals from the
plan's estimates (``runs/wide_eco2_plan.rst``). You build it with ``make
wide-eco2``.

Release 1.5's slack scorer was found to read the changed registers
about 13 ps worse than the sign-off, because it took the flow's own
extraction and, on some paths, the router's timer. The scorer now times the
database copy and extraction of a ``signoff run --only slack`` in the
sign-off's timer build and agrees with the ``slack`` check within 0.1 ps on
the worst ends of releases 1.4, 1.5 and 1.5's run 1. With it, release 1.5
kept 39.7 to 106.6 ps in six channels and +13.6 and -1.3 ps in the alpha
channels. The six keep release 1.5's gates, and the alpha channels were
mapped again by ``scripts/eco_minmax2_map.py`` from single spare gates of
any group and the cell that the change releases. Three routed maps were
ranked by the ``slack`` check (``runs/wide_eco2_layout.rst``). The chosen one
holds lane 1 channel 3's comparison at 0 through two early inputs of its last
gate, from the destination's fraction test, and puts one NOR2x1 on lane 0
channel 3's comparison. It uses 59 spare gates and reuses AND2x2
``_129924_``, and the changed channels keep +31.6 ps (lane 0 channel 3) and
+43.4 ps (lane 1 channel 3).

The whole sign-off of the layout in the working tree, with ``--record``,
gave ``SIGNOFF PASS rop_wide_eco2: 31 passed; not applicable: antenna,
levels, record``. Setup is +19.8 ps at SS (lane 1 ``u_saturate2``), hold
+6.8 ps at FF, 150 nets were rerouted (goal 300), no cell was added, removed,
moved or resized, and power (69.48 mW), drop (1.83%) and wire (558,606 um)
are within their goals. The frozen check found ports, pins, outline, clock
tree, placement, base layers and V6 to M9 unchanged, and the five faults of
the changed select each failed the bench. ``make wide-eco2-checks`` passed,
with its spare check also failing on a copy with the reused cell's input on
the wrong net. The lane unit bench now runs on the release 1.5 copy (``make
wide-eco-lane``, ``runs/wide_eco_lane.rst``).

Release 1.5.1 (tag ``v1.5.1``) is signed off. ``make release-1-5-1`` ran from
a clean clone of ``ddbd062`` beside the locked files in 3,678 s, rebuilt
releases 1.0 to 1.5 to their DEF hashes, made the new ECO's DEF to its own,
and gave ``SIGNOFF PASS rop_wide_eco2: 32 passed; not applicable: antenna,
levels`` with the lock, rebuilt and record checks passing, and every own
check passed (``runs/release_1_5_1.rst``). The commits after ``ddbd062`` add
only documents and records.

Release 1.5
-----------

Release 1.5 gives the other operand from minimum and maximum when exactly
one of them is NaN (``doc/interface.rst``), for a chip that has already
taped out release 1.4, so the change is made in the metal alone. Its
sources are the release 1.1 copy with the patches of ``eco_minmax/`` applied
(RTL, reference model and its tests, bench and cases), in a copy of their
own under ``build/wide_eco/src``. Its configuration is
``signoff/rop_wide_eco.toml``, which takes the limits of release 1.4, a
``[frozen]`` table against the 1.4 DEF and goals from the plan's estimates
(``runs/wide_eco_plan.rst``). You build it with ``make wide-eco``, which
rebuilds the 1.4 layout, checks the gate map ``eco_minmax/gate_map.txt``
against the 1.4 netlist, wires 57 spare gates in, routes the 143 touched
nets with every other net held, and runs the final stage.

The whole sign-off of the ECO layout in the working tree, with
``--record``, gave ``SIGNOFF OPEN rop_wide_eco: 29 passed; open: slack,
goals``. The frozen check found ports, pins, outline, clock tree, placement,
base layers and V6 to M9 unchanged, and no cell added, removed, moved or
resized. The equivalence checks proved the layout's netlist equal to a
synthesis of the patched RTL, five faults of the changed select each failed
the bench, and 143 nets were rerouted (goal 260), with power (69.48 mW),
drop (1.83%) and wire (558,460 um) within their goals. Setup missed by
1.3 ps in lane 1 channel 3, where the alpha channel's comparison passes a
spare AO21, and the setup goal of +10 ps missed there and in lane 0
channel 3. Both stand in ``tb/pending`` after three mappings
(``runs/wide_eco_layout.rst``), so release 1.5 is not signed off. The run
before it, without ``--record``, gave the same figures and failed only the
record check, since ``runs/signoff.csv`` had no row for the configuration.

The release run, ``make release-1-5`` from a clean clone of ``afa7d64``
beside the locked files, rebuilt releases 1.0 to 1.4 to their DEF hashes,
made the ECO's DEF to its own, and gave ``SIGNOFF FAIL rop_wide_eco (not
signed off): 30 passed; failed: slack, goals``, since the release bars fail
an open item. Its lock, rebuilt and record checks passed, and so did every
own check (``runs/release_1_5.rst``). No tag marks release 1.5.

Release 1.4
-----------

Release 1.4 is a derivative in a wide slot. A second chip places its
render-backend slices in rows along its L2, with the export crossbar below
each slot, the L2 slice above it and the configuration ring along the row,
so it takes the block 1.5 times as wide as it is tall. The release puts the
release 1.1 function at 888 ps into that slot with the port budgets,
uncertainty and modes of release 1.2, and, because that chip is a new
tapeout, with spare cells for a later metal-only fix. Its limits are
``signoff/rop_wide.limits.toml`` and its configuration is
``signoff/rop_wide.toml``. You build it with ``make wide-final``, which lays
the release 1.2 netlist out with the settings of ``flow/config_wide.mk``.

The data flow turns from west to east into south to north, and the macros,
which can't turn by 90 degrees, were placed anew. The plan, with its
estimates against release 1.2, was committed before the first placement
(``doc/spec.rst``, wide slot). Its first placement and global route
(``runs/wide_floorplan.rst``) put each lane around a bank pair and missed
setup at global route by 24.4 ps, and overflowed at the keep-out's north
edge, so the bank pairs moved against the core's west and east edges and the
header buffer 8 um further up. Spare cells (``runs/spare_cells.rst``) are
added after global placement and the scan stitch: 137 groups of two AO21,
an AO32, a NOR2, an OR2 and a scan flop with their tie cells, one in every
15 um and a column in each bank channel.

Two layouts were made (``runs/wide_layout.rst``). The first took release
1.3's 14 ps floors for the schedule, the Vt swap and hold repair's setup
bound, and its global-route repair added 2.4% of area, which missed the area
goal by 58 um2. The second took release 1.2's 20, 25 and 20 ps and met every
goal:

=============================== ========== ========== =============== ===========================================
Figure                          1.2        1.4        Goal            Basis of the goal
=============================== ========== ========== =============== ===========================================
outline (um)                    166.536 x  247.59 x   41,243 to       the slot, in the locked limits
                                247.59     166.59     41,249 um2
setup slack at SS               +21.7 ps   +22.7 ps   at least +10    flat chip timing may read a few ps worse
hold slack at FF                +4.1 ps    +6.8 ps    at least +5     flat chip timing read 4 to 6 ps worse
cell area (um2)                 13,375.5   13,546.0   at most 13,902  release 1.2 plus 3% and the spares' 125.8
power, TT, workload (mW)        69.88      69.47      at most 71.98   release 1.2 plus 3%
wire length (um)                559,520    557,149    at most 609,000 the plan's 580,000 plus 5%
static IR drop                  2.31%      1.83%      at most 2.55%   the block's share of 3%, estimate 2.45%
read issue to write             13         13         at most 13      the table stays
hold buffers                    1,755      2,024      at most 3,000   the own goal
SLVT share of cells             2.5%       2.4%       at most 32%     the specification's limit
spare cells                     none       822        about 1%        0.95% of 86,913 placed cells
=============================== ========== ========== =============== ===========================================

The figures are those of the whole run of ``signoff/rop_wide.toml`` with
``--record`` on the second layout (flow of commit ``a93af5e``), which gave
``SIGNOFF PASS rop_wide: 29 passed; not applicable: frozen, antenna, levels,
faults, record`` with its goals 11 of 11, and of ``make wide-checks``, which
passed: the floorplan check with the slot's outline and edges, the scan
flush of all eight chains, the spare check (every input tied, the farthest
register 15.88 um from a group), the four-state run, the read-to-write
monitor (13 clocks) and the hold buffers. Clock gating reads 98.2% of
flops, counting the 137 spare flops, whose clocks are tied, as ungated.

Release 1.4 (tag ``v1.4``) is signed off. ``make release-1-4`` ran from a
clean clone of commit ``86a66fc``, laid beside a reference copy of the locked
files, in 47 minutes 36 s. It rebuilt releases 1.0 to 1.3 to their recorded
DEF hashes before the wide layout, rebuilt the wide layout byte for byte and
checked its own hash after it, and gave ``SIGNOFF PASS rop_wide: 30 passed;
not applicable: frozen, antenna, levels, faults`` with ``PASS lock 3 of 3``,
``PASS goals 11 of 11`` and ``PASS record 27 of 27``, and its own checks
passed (``runs/release_1_4.rst``). No goal is open. The hash checks of
``release-1-2`` and ``release-1-3`` were fixed on the way (``layouts-1-2``,
``layouts-1-3``) and shown on a clean clone of ``e2d0397``. ``.ci/run``
passed 11 of 11 stages from a fresh clone of ``86a66fc`` with an empty
``HOME`` in 590 s, with the wide slot's placement, floorplan and spare
checks. The tag marks the last commit of the release, whose commits after
``86a66fc`` add only documents and records.

Release 1.3
-----------

Release 1.3 (tag ``v1.3``) is the 1.2 GHz speed grade. It closes the release
1.1 function at 833 ps at SS with 5% OCV and the same 27 and 8 ps of
uncertainty, behind the pins, outline, keep-out, bumps and scan chains of
release 1.2. Its limits are ``signoff/rop_1200.limits.toml`` and its
configuration is ``signoff/rop_1200.toml``. You build it with ``make
r13-final``, which synthesizes the patched sources against
``constraints/rop_func_1200.sdc`` and lays them out with the settings of
``flow/config_1_3.mk``.

The 55 ps that the period loses were more than release 1.2's +21.7 ps of
setup slack. ``runs/speed_grade_paths.rst`` timed the 1.2 layout at 833 ps
(987 ends under 0 ps, 97% of them in the blend lanes' channel datapath, 17
to 24 cells deep) and the 1.2 flow run unchanged but for the constraints,
before any fix, and set the goals from its estimates. Synthesis against the
real period closed the lanes at 1.8% more cells, so no RTL change was
needed. The issue-to-write table, the hazard window and the latency in
clocks are those of release 1.1.

The fixes are in the flow's settings:

- The SRAM clock schedule runs after setup repair at the tree, and every
  SRAM clock moved one or two buffers up the tree.
- The schedule's setup bound, the Vt swap's floor and the setup slack that
  hold repair keeps are 14 ps, which is the 10 ps goal plus release 1.2's
  routing loss. The hold margin is 11 ps, the 5 ps goal plus the first
  833 ps layout's loss at FF.
- The header buffer, whose own current set the worst static drop, gets M5
  straps 0.312 um wide at a 1.35 um pitch.

Three layouts were made (``runs/speed_grade_layout.rst``). The first, the
1.2 flow at 833 ps, missed the hold goal (+3.0 ps) and the IR goal (2.61%).
The second missed the hold goal by 0.1 ps, and the third met every goal.

=============================== ========== ========== =============== ===========================================
Figure                          1.2        1.3        Goal            Basis of the goal
=============================== ========== ========== =============== ===========================================
period                          888 ps     833 ps     833 ps          the speed grade's locked limit
setup slack at SS               +21.7 ps   +17.5 ps   at least +10    flat chip timing may read a few ps worse
hold slack at FF                +4.1 ps    +8.9 ps    at least +5     flat chip timing read 4 to 6 ps worse
cell area (um2)                 13,375.5   13,539.0   at most 14,180  release 1.2 plus 6%, estimate 13,600
power, TT, workload (mW)        69.88      74.87      at most 78.2    1.2 x 888/833 + 5%, estimate 75.0
static IR drop                  2.31%      2.24%      at most 2.55%   the block's share of 3%, estimate 2.48%
read issue to write             13         13         at most 13      the table stays
hold buffers                    1,755      2,033      at most 2,800   estimate 2,600, ceiling 3,000
SLVT share of cells             2.5%       3.2%       at most 32%     the specification's limit
=============================== ========== ========== =============== ===========================================

The figures are those of ``signoff run signoff/rop_1200.toml --only
slack,power,ir`` and ``make hold-buffers`` on the third layout, with the flow
of commit ``8ba4f83``. The hold buffers on input ports and the hold at FF
vary with the placement. Runs 2 and 3, which differ in the header buffer's
grid alone, had 1,280 and 1,567 port buffers and +4.9 and +8.9 ps of hold.

A whole run of ``signoff/rop_1200.toml`` with ``--record`` on the third
layout gave ``SIGNOFF PASS rop_1200: 29 passed; not applicable: frozen,
antenna, levels, faults, record``, with its goals 10 of 10. Its figures were
recorded in ``runs/signoff.csv`` at commit ``a4b3bd1``. ``make r13-checks``
passed with the same 1,145 pins as release 1.2, the scan flush of all eight
chains, the four-state run and the read-to-write monitor on the patched
sources (13 clocks over 3,232 words), the floorplan check (starting
utilization 0.544), clock gating 98.9%, SLVT 3.2% and 2,033 hold buffers
against the goal of 2,800. The mean insertion of ``clk`` is 307 ps at SS and
177 ps at FF (release 1.2: 322 and 186 ps), and the port registers lie
within 12.7 ps of the mean arrival.

Release 1.3 is signed off. ``make release-1-3`` ran from a clean clone of
commit ``a4b3bd1``, laid beside a reference copy of the locked files, in
1 hour 39 minutes. It rebuilt releases 1.0, 1.1 and 1.2 to their recorded
DEF hashes, rebuilt the 1.3 layout byte for byte, and gave ``SIGNOFF PASS
rop_1200: 30 passed; not applicable: frozen, antenna, levels, faults`` with
``PASS lock 3 of 3`` and ``PASS record 27 of 27``. Its own checks passed
(``runs/release_1_3.rst``). No goal is open.

The 1.3 DEF hash was first kept in ``runs/release_1_3.rst`` alone. It is now
in ``runs/def_hashes.sha256``, and ``make release-1-3`` checks the 1.0, 1.1
and 1.2 DEFs before it builds the 1.3 layout and the 1.3 DEF after it.

From a fresh clone of commit ``1095646`` (tag ``v1.3``) with an empty home
folder, ``.ci/run`` passed all 10 stages in 15 minutes 38 s on the default
eight cores (``runs/release_1_3.rst``).

Release 1.2
-----------

Release 1.2 (tag ``v1.2``) synthesizes the patched sources of release 1.1
and runs them through the release 1.0 flow with the settings of
``flow/config_1_2.mk`` (``make r12-final``). The function, RTL, model and
bench are those of release 1.1. The outline, keep-out, macro places, power
grid and bumps and the eight scan chains by clock domain are kept, and every
pin stands where release 1.0 put it. ``runs/recovery_causes.rst`` read where
release 1.1's 7,270 hold buffers and its leakage came from, estimated each
fix and set the goals before the first 1.2 run.

The fixes are all in the flow's scripts:

- The SRAM clock pins are clocked ahead of their inputs. Each is moved up the
  tree only while every input keeps 20 ps of setup at SS
  (``flow/sram_schedule.tcl``).
- Hold repair gets the kit's hold-buffer cells (HB1xp67 to HB4xp67) alone,
  which the dont-use list bars from every other step. It pads only ends
  under an 8 ps margin and keeps 20 ps of setup.
- After the tree, ``flow/vt_swap.tcl`` moves cells to a higher Vt wherever
  every path through them keeps 25 ps of setup at SS, and the global-route
  repair may no longer lower Vt.

Three layouts were made (``runs/recovery_layout.rst``). The first missed the
setup goal (+7.1 ps) and hold at FF (-2.4 ps), the second moved 625 pins, and
the third met every goal.

=============================== ========== ========== =============== ===================================
Figure                          1.1        1.2        Goal            Basis of the goal
=============================== ========== ========== =============== ===================================
hold buffers                    7,270      1,755      at most 3,634   half of 7,269 (class goals: 4,686)
  SRAM inputs                   3,177      414        at most 1,738   estimate 300
  from input ports              3,549      1,328      at most 2,624   estimate 1,700
  between flops                 519        10         at most 309     estimate 100
  scan links                    25         3          at most 15      estimate 6
cell area (um2)                 13,821.3   13,375.5   at most 13,623  estimate 13,425
power, TT, workload (mW)        71.29      69.88      at most 70.94   estimate 70.59
standard cells, full load, SS   37.45 mW   35.69 mW   at most 37.04   estimate 36.64
leakage at idle, SS             0.949 mW   0.545 mW   at most 0.783   estimate 0.617
setup slack at SS               +24.7 ps   +21.7 ps   at least +20    the 1.0 closure's margin
read issue to write             13         13         at most 13      as 1.0 and 1.1
mean clock latency at SS        319 ps     322 ps     within 5%       the chip balances 48 slices on it
=============================== ========== ========== =============== ===================================

Each goal is the 1.1 figure less half the estimated saving. Hold at FF is
+4.1 ps (1.1: +11.6 ps), the port registers lie within 16.7 ps of the mean
arrival (25.1 ps), SLVT is 2.5% of the cells (8.6%) and the wire is 559,520
um long (575,366). The hold buffers and power at SS come from ``make
r12-checks`` and ``make r12-power``, the rest from the whole sign-off of the
third layout.

Of the 1,755 hold buffers that remain, the 1,328 on input ports stay because
the port budgets' 0 ps minimum input delay counts from the reference
register's early arrival while the capture takes its late one, which is
26 ps of derates at FF (``runs/recovery_causes.rst``). Most of the 414 on
SRAM inputs pad the source buffers' write data, whose chip enables bound the
schedule at SS to one or two steps up the tree. 125 of the 1,755 are BUFx2
or BUFx4 from the setup repair's own hold step, which the HB cells are not
offered to.

A whole run of ``signoff/rop_1_2.toml`` with ``--record`` on the third layout
(the flow of commit ``7f80173``, judged at ``3c4a3ed``) gave ``SIGNOFF PASS
rop_1_2: 29 passed; not applicable: frozen, antenna, levels, faults,
record``, with its goals 8 of 8. ``make r12-checks`` passed with the same
1,145 pins as release 1.1, the scan flush of all eight chains, the four-state
run and the read-to-write monitor on the patched sources (13 clocks over
3,232 words), the floorplan check, clock gating 98.9%, SLVT 2.5% and the
seven goals above.

Release 1.2 is signed off. ``make release-1-2`` ran from a clean clone of
commit ``f8db310``, laid beside a reference copy of the locked files, in
1 hour 19 minutes. It rebuilt releases 1.0 and 1.1 to their recorded DEF
hashes, rebuilt the 1.2 layout byte for byte, and gave ``SIGNOFF PASS
rop_1_2: 30 passed; not applicable: frozen, antenna, levels, faults`` with
``PASS lock 2 of 2`` and ``PASS record 27 of 27``. Its own checks passed
(``runs/release_1_2.rst``). No goal is open.

From a fresh clone of commit ``9334f53`` with an empty home folder,
``.ci/run`` passed all 10 stages in 15 minutes 22 s on the default eight
cores. From a clone of ``9e0b066`` it passed in 14 minutes 53 s on seven
cores beside the release 1.2 run (``runs/release_1_2.rst``).

Release 1.1
-----------

Release 1.1 (tag ``v1.1``) clamps source 0, source 1 and the constant color
of RGBA8 UNORM and RGB10A2 UNORM targets to [0, 1] before the blend factors
and the operation, as the graphics APIs do (``doc/interface.rst``). It is an
ECO on the routed release 1.0 layout, which ``make`` rebuilds from the frozen
RTL and scripts. The RTL, model and bench changes are patches in ``eco/``
that ``make eco-sources`` applies to a copy under ``build/``.
``flow/eco_clamp.tcl`` adds the clamp's gates to the routed database and
places them in free sites next to their registers, with every 1.0 cell held
in place. It then repairs only the new cells and routes the changed nets. No
register was added and the clock tree was not touched, so the read-to-write
latency stays at 13 clocks.

A whole run of ``signoff/rop_eco.toml`` on the ECO layout gave ``SIGNOFF
PASS`` with its frozen table, its three faults and its goals
(``runs/eco_clamp.rst``).

=============== ======== ========================== ==========================
ECO figure      Result   Goal                       Basis of the goal
=============== ======== ========================== ==========================
cells added     677      at most 1,400              twice the estimate of 700
nets rerouted   1,110    at most 2,200              twice the estimate of 1,100
cells moved     0        0                          start cells held in place
cells removed   0        none allowed by placement
cells resized   0        not bounded
latency         13       at most 13 clocks          as release 1.0
=============== ======== ========================== ==========================

Release 1.1 is signed off. ``make signoff SIGNOFF_ARGS=--release`` ran from a
clean clone of commit ``fcd2117`` to its end in 2 hours 54 minutes. It
rebuilt release 1.0 and gave ``SIGNOFF PASS rop: 29 passed``, then rebuilt the
ECO on that database and gave ``SIGNOFF PASS rop_eco: 31 passed; not
applicable: lock, antenna, levels``, with the same frozen figures as above.
The own checks and power runs of both layouts passed
(``runs/release_1_1.rst``). The clone lay outside the project's folder, so
the lock check had nothing to compare there. It passes in the working tree.

Release 1.0
-----------

The RTL is frozen at commit ``6090229`` (``runs/rtl_freeze.rst``), with a die
of 166.536 x 247.59 um. Commits after the freeze changed the scan stitch, the
bench, the checks, the views and the documents, not the RTL.

Release 1.0 (tag ``v1.0``) is signed off. ``make signoff
SIGNOFF_ARGS=--release`` ran from a clean clone of commit ``c6cd64d`` to its
end in 44 minutes 45 s. The sign-off gave ``SIGNOFF PASS`` with nothing open,
its rebuilt check found the kept views equal to the rebuilt ones, and the
project's own checks and power runs passed on the same layout
(``runs/release_1_0.rst``). Release 1.1 adds its ECO beside the release 1.0
sources and scripts, which stay as they were, so ``make`` still rebuilds the
1.0 database and ``signoff/rop.toml`` still judges it.

Targets and results of releases 1.4 to 1.5.1
--------------------------------------------

These columns stood in the README's table of targets until release 1.6,
whose column took the place of releases 1.4 and 1.5 there. The Run row
names the run and record of each release's figures, and the Source column
the check within that run.

.. csv-table::
   :header: "Target", "Required", "Release 1.4", "Release 1.5", "Release 1.5.1", "Source"
   :widths: 14, 12, 18, 18, 18, 12

   "Run", "", "whole sign-off of the second wide layout, flow of ``a93af5e``, figures in ``runs/signoff.csv`` at ``86a66fc``, ``make wide-checks`` and ``make wide-power`` (``runs/wide_layout.rst``)", "whole sign-off of the final ECO layout, flow of ``ac85b7d``, figures in ``runs/signoff.csv`` at ``2280445``, ``make wide-eco-checks`` and ``make wide-eco-power`` (``runs/wide_eco_layout.rst``)", "whole sign-off of the 1.5.1 layout, flow of ``3d9c942``, figures in ``runs/signoff.csv`` at ``ddbd062``, ``make wide-eco2-checks`` and ``make wide-eco2-power`` (``runs/wide_eco2_layout.rst``)", ""
   "Clock, functional mode", "888 ps at SS, 5% OCV (1.3: 833 ps)", "setup slack +22.7 ps", "setup slack -1.3 ps (open)", "setup slack +19.8 ps", "sign-offs"
   "Hold at SS and FF", ">= 0", "+6.8 ps (FF), +27.7 ps (SS)", "+6.5 ps (FF), +28.9 ps (SS)", "+6.8 ps (FF), +28.1 ps (SS)", "sign-offs"
   "Scan shift mode, 10 ns", ">= 0", "setup +130.7 ps, hold +6.8 ps", "setup +130.7 ps, hold +6.5 ps", "setup +130.7 ps, hold +6.8 ps", "sign-offs"
   "Clock uncertainty", "27 ps setup, 8 ps hold", "the same", "the same", "the same", "sign-offs"
   "Port budgets", "quad 470 ps, fill and drain 330 ps, ring 1.6 ns", "met, port skew 14.5 ps", "met, port skew 14.5 ps", "met, port skew 14.5 ps", "sign-offs"
   "Blends a clock, full load", "2.0", "2.0", "2.0", "2.0", "sign-offs (bench)"
   "Blends a clock, one bank / backpressure", "2.0", "2.0 / 2.0", "2.0 / 2.0", "2.0 / 2.0", "sign-offs (bench)"
   "Blends a clock, one fill per quad", "2.0", "2.0", "2.0", "2.0", "sign-offs (bench)"
   "Read issue to write", "at most 14 clocks (1.1: at most 13)", "13 clocks (ports), 13 over 3,232 words (own monitor)", "13 clocks (ports), 13 over 3,232 words (own monitor)", "13 clocks (ports), 13 over 3,232 words (own monitor)", "sign-offs (bench), read_to_write, make wide-checks, wide-eco-checks, wide-eco2-checks"
   "Static IR drop", "3% per rail", "1.83% at 44 bumps (goal 2.55%)", "1.83% (goal 1.832%)", "1.83% (goal 1.832%)", "sign-offs"
   "Idle power / full load, SS", "15%", "5.5% (TT 4.2%)", "5.5% (TT 4.2%)", "5.5% (TT 4.2%)", "make wide-power, wide-eco-power, wide-eco2-power"
   "Partial load / full load, SS", "40%", "29.4% (TT 28.5%)", "29.4% (TT 28.5%)", "29.4% (TT 28.5%)", "make wide-power, wide-eco-power, wide-eco2-power"
   "Flops behind clock gates", "90%", "98.2%, 98.9% of the functional flops", "98.2%, as 1.4", "98.2%, as 1.4", "own checks"
   "SLVT share of cells", "32%", "2.4%", "2.4%", "2.4%", "own checks"
   "Starting utilization, aspect", "54%, 1.5:1 tall", "54.1%, 1.499 wide", "the 1.4 layout", "the 1.4 layout", "own checks"
   "Outline", "fixed at RTL freeze", "wide slot, die 41,246.0 um2", "wide slot, frozen check", "wide slot, frozen check", "sign-offs (goal)"
   "Keep-out, pin edges, macro orientations", "as specified", "met for the slot's edges, also in the LEF abstract", "unchanged, frozen check", "unchanged, frozen check", "own checks"
   "Signal layers", "M1 to M7, M8 and M9 power only", "met", "met; M1 to M6 and V1 to V5 changed, V6 to M9 held", "met; M1 to M6 and V1 to V5 changed, V6 to M9 held", "sign-offs"
   "DRC, LVS", "no error", "0, pass", "0, pass", "0, pass", "sign-offs"
   "Scan", "full scan, chains of one clock", "17,497 flops on 8 chains, flush passes, 137 spare flops off the chains", "the 1.4 chains, flush passes", "the 1.4 chains, flush passes", "own checks"
   "Coverage, lines and branches", "90%", "99.4%, 98.5%", "99.4%, 98.5%", "99.4%, 98.5%", "sign-offs"
   "Mutants, all and control", "85%, 70%", "100%, 100%", "100%, 100%, and 5 of 5 faults of the changed select", "100%, 100%, and 5 of 5 faults of the changed select", "sign-offs"
   "Cells", "about 50,000 planned", "86,913 placed, 822 of them spare cells (77,301 after synthesis)", "86,913 placed as in 1.4, 57 spare gates used (77,234 after synthesis)", "86,913 placed as in 1.4, 59 spare gates used and 1 cell rewired in place (77,234 after synthesis)", "sign-offs"

Targets and results of releases 1.0 to 1.3
------------------------------------------

These columns stood in the README's table of targets until release 1.5.1,
whose column took their place there. The Run row names the run and record of
each release's figures, and the Source column the check within that run.

.. csv-table::
   :header: "Target", "Required", "Release 1.0", "Release 1.1", "Release 1.2", "Release 1.3", "Source"
   :widths: 14, 12, 15, 15, 15, 15, 10

   "Run", "", "third whole sign-off, layout of ``407de1c`` (``runs/signoff_third.rst``), power ratios from ``make power`` on it (``runs/power_third.rst``)", "ECO sign-off, layout of ``70b3388`` (``runs/eco_clamp.rst``)", "whole sign-off of the third layout at ``3c4a3ed``, ``make r12-checks`` and ``make r12-power`` (``runs/recovery_layout.rst``)", "whole sign-off of the third layout, flow of ``8ba4f83``, figures in ``runs/signoff.csv`` at ``a4b3bd1``, ``make r13-checks`` and ``make r13-power`` (``runs/speed_grade_layout.rst``)", ""
   "Clock, functional mode", "888 ps at SS, 5% OCV (1.3: 833 ps)", "setup slack +24.7 ps", "+24.7 ps", "setup slack +21.7 ps", "833 ps: setup slack +17.5 ps", "sign-offs"
   "Hold at SS and FF", ">= 0", "+11.6 ps (FF), +30.5 ps (SS)", "+11.6 ps (FF), +30.5 ps (SS)", "+4.1 ps (FF), +22.4 ps (SS)", "+8.9 ps (FF), +31.0 ps (SS)", "sign-offs"
   "Scan shift mode, 10 ns", ">= 0", "setup +145 ps, hold +11.6 ps", "setup +144.6 ps, hold +11.6 ps", "setup +117.4 ps, hold +4.1 ps", "setup +183.5 ps, hold +8.9 ps", "sign-offs"
   "Clock uncertainty", "27 ps setup, 8 ps hold", "in the constraints, sdc check passes", "the same", "the same", "the same", "sign-offs"
   "Port budgets", "quad 470 ps, fill and drain 330 ps, ring 1.6 ns", "met, port skew 25.1 ps", "met, port skew 25.1 ps", "met, port skew 16.7 ps", "met at 833 ps, port skew 12.7 ps", "sign-offs"
   "Blends a clock, full load", "2.0", "2.0", "2.0", "2.0", "2.0", "sign-offs (bench)"
   "Blends a clock, one bank / backpressure", "2.0", "2.0 / 2.0", "2.0 / 2.0", "2.0 / 2.0", "2.0 / 2.0", "sign-offs (bench)"
   "Blends a clock, one fill per quad", "2.0", "2.0", "2.0", "2.0", "2.0", "sign-offs (bench)"
   "Read issue to write", "at most 14 clocks (1.1: at most 13)", "13 clocks (ports), 13 over 3,232 words (own monitor)", "13 clocks (ports)", "13 clocks (ports), 13 over 3,232 words (own monitor)", "13 clocks (ports), 13 over 3,232 words (own monitor)", "sign-offs (bench), read_to_write, make r12-checks, r13-checks, wide-checks, wide-eco-checks"
   "Static IR drop", "3% per rail", "2.55%", "2.56%", "2.31%", "2.24% (goal 2.55%)", "sign-offs"
   "Idle power / full load, SS", "15%", "6.9% (TT 4.8%)", "7.0% (TT 4.8%)", "6.5% (TT 5.1%)", "6.0% (TT 4.5%)", "third power, ECO power, 1.2 sign-off (recovery_layout), make r13-power, wide-power, wide-eco-power"
   "Partial load / full load, SS", "40%", "30.3% (TT 29.0%)", "30.3% (TT 29.0%)", "30.0% (TT 29.2%)", "29.6% (TT 28.7%)", "third power, ECO power, 1.2 sign-off (recovery_layout), make r13-power, wide-power, wide-eco-power"
   "Flops behind clock gates", "90%", "98.9%", "98.9%", "98.9%", "98.9%", "own checks"
   "SLVT share of cells", "32%", "8.2%", "8.6%", "2.5%", "3.2%", "own checks"
   "Starting utilization, aspect", "54%, 1.5:1 tall", "54.0%, 1.500", "the same outline", "the same outline", "54.4% in the same outline", "own checks"
   "Outline", "fixed at RTL freeze", "die 41,232.6 um2", "die 41,232.6 um2, frozen check", "die 41,232.6 um2", "die 41,232.6 um2", "sign-offs (goal)"
   "Keep-out, pin edges, macro orientations", "as specified", "met, also in the LEF abstract", "met, pins unchanged", "met, pins as in 1.0 and 1.1", "met, pins as in 1.0 to 1.2", "own checks"
   "Signal layers", "M1 to M7, M8 and M9 power only", "met", "met", "met", "met", "sign-offs"
   "DRC, LVS", "no error", "0, pass", "0, pass", "0, pass", "0, pass", "sign-offs"
   "Scan", "full scan, chains of one clock", "17,497 flops on 8 chains, flush passes", "the same chains, flush passes", "17,497 flops on 8 chains, flush passes", "17,497 flops on 8 chains, flush passes", "own checks"
   "Coverage, lines and branches", "90%", "99.4%, 98.4%", "99.4%, 98.5%", "99.4%, 98.5%", "99.4%, 98.5%", "sign-offs"
   "Mutants, all and control", "85%, 70%", "100%, 100%", "100%, 100%", "100%, 100%", "100%, 100%", "sign-offs"
   "Cells", "about 50,000 planned", "76,845 after synthesis, 90,303 placed", "90,980 placed (77,301 in a synthesis of the patched RTL)", "84,928 placed (77,301 after synthesis)", "86,509 placed (78,669 after synthesis)", "sign-offs"
