Setup paths at 833 ps
=====================

Release 1.3 closes the release 1.1 function at 833 ps at SS behind the pins
and outline of release 1.2. Release 1.2 met 888 ps with +21.7 ps of setup
slack, less than the 55 ps that the shorter period takes, so this record
groups the setup ends by path class before any fix, and sets the goals of
``signoff/rop_1200.toml`` from it.

``scripts/setup_classes.tcl`` (``make setup-classes``) times a saved stage at
SS alone, with the stage's parasitics and ``constraints/rop_func_1200.sdc``,
and groups every end under +10 ps by the class of its worst path. Skew is the
capture clock's latency less the launch clock's as the check times them, so
it holds the 5% derates on both branches (about 32 ps at 320 ps of insertion)
but no pessimism removal. Placement stages are timed with ideal clocks.

Release 1.2 at 833 ps
---------------------

The routed release 1.2 layout (``r12/6_final`` with its SPEF), timed against
the 833 ps constraints, shows what the period costs on the 1.2 netlist:

================================= ====== ====== ======== ========= ====== ====== ====== ===== ========
Class                             < 0    < 10   WNS      TNS       Cell   Wire   Skew   Depth SL/L/R
================================= ====== ====== ======== ========= ====== ====== ====== ===== ========
lane: ``u_saturate2``             2      2      -39.6    -72.6     710.8  3.0    -46.5  24    12/11/1
lane: ``u_packed10``              39     42     -35.1    -478.4    684.8  2.5    -36.6  22    4/17/1
lane: ``u_channel.u_stage8``      94     104    -33.0    -1,117.6  684.6  3.7    -42.9  20    4/13/3
lane: ``u_channel.u_stage3``      135    198    -31.5    -1,494.9  648.7  2.8    -47.9  24    13/11/0
lane: ``u_channel.u_stage7``      170    211    -31.4    -2,082.0  689.0  5.0    -41.7  19    6/12/1
lane: ``u_channel.u_stage6``      54     68     -31.1    -708.3    676.7  3.1    -49.4  21    6/15/0
lane: ``u_channel.u_stage5``      383    584    -29.0    -3,880.0  687.4  1.7    -42.9  17    1/13/3
scoreboard and issue control      3      4      -26.9    -31.5     669.6  7.6    -46.1  14    3/3/8
lane: ``u_color1``                18     30     -26.5    -213.8    640.8  4.2    -53.8  19    4/14/1
lane: ``u_channel.u_stage4``      25     32     -20.5    -212.5    668.6  2.2    -45.7  13    0/7/6
lane: ``u_channel.u_stage2``      60     118    -18.1    -398.1    605.3  3.2    -45.6  17    0/8/9
port paths                        2      7      -8.7     -15.0     106.3  4.7    port   3     3/0/0
drain buffer                      1      3      -4.6     -4.6      605.6  36.4   -46.9  11    5/2/4
lane: ``u_alpha1``                1      3      -3.5     -3.5      622.0  3.9    -54.7  12    0/0/12
lane: ``u_result9``               0      3      5.5      0.0       642.4  5.9    -33.5  13    0/4/9
blend state fan-out               0      1      6.3      0.0       635.7  6.7    -34.4  16    2/7/7
================================= ====== ====== ======== ========= ====== ====== ====== ===== ========

Times are in ps. Of 1,410 ends under +10 ps, 987 are under 0 ps (TNS
-10,713 ps), and 97% of those lie in the blend lanes' channel datapath, the
FP16 multiply, align, add, normalize and round stages of
``rop_blend_channel`` and the saturate and pack stages after it. Their worst
paths are 17 to 24 cells deep and almost all cell delay (605 to 711 ps
against 2 to 5 ps of wire), already half SLVT or LVT, so their miss is the
logic's own depth, not placement or fan-out. The SRAM classes (read data,
address, enable and write data), the clock-gate enables that drain
backpressure drives, scan and the ring have no end under +10 ps. The blend
state fan-out from ``u_target_state`` has one end at +6.3 ps, and the
scoreboard's three misses are the fill-slot clear from the fill queue's write
slot, a 14-deep compare. Port paths miss by 8.7 ps at the ``quad_valid``
clock-gate enable of the skid buffer.

The same netlist at placement, with ideal clocks, had 135 ends under +10 ps
and 38 under 0 (WNS -36.3 ps, all in the lane), so 55 ps off the period
leaves the 1.2 netlist about 40 ps short in the lanes before the tree adds
its derates.

Run 1: the 1.2 flow at 833 ps
-----------------------------

Commit ``7b3402d``: ``make r13-final``, the release 1.2 flow unchanged but
for the constraints, which synthesis now reads too (``SYNTH_SDC``). Synthesis
of the patched sources against 833 ps gave 78,676 cells and 20,188.9 um2
(release 1.2's netlist: 77,308 cells and 20,091.1 um2), +1.8% cells and
+98 um2 of logic, and met its own estimate with 4 ps to spare. The run took
about four minutes on eight cores.

================================= ====== ====== ======== ======== ====== ====== ====== ===== ========
Stage, class                      < 0    < 10   WNS      TNS      Cell   Wire   Skew   Depth SL/L/R
================================= ====== ====== ======== ======== ====== ====== ====== ===== ========
placement (ideal clocks)
lane: ``u_channel.u_stage5``      3      6      -14.1    -35.8    621.2  3.2    ideal  15    0/10/5
lane: ``u_channel.u_stage8``      1      2      -8.1     -8.1     622.9  17.3   ideal  19    11/7/1
lane: ``u_saturate2``             0      2      3.8      0.0      711.4  6.4    ideal  23    13/2/8
after the tree
lane: ``u_color1``                1      7      -6.6     -6.6     543.6  8.1    -71.5  11    0/1/10
drain buffer                      1      5      -3.2     -3.2     552.2  41.9   -76.2  13    9/1/3
SRAM address, enable, write data  2      12     -1.7     -1.9     609.3  35.2   -24.5  9     0/6/3
scoreboard and issue control      0      3      4.3      0.0      636.2  17.5   -48.2  16    5/7/4
lane: ``u_channel.u_stage7``      0      5      4.8      0.0      654.6  40.7   -46.7  19    9/3/7
lane: ``u_packed10``              0      3      6.3      0.0      614.3  4.1    -54.7  20    13/6/1
lane: ``u_saturate2``             0      2      7.2      0.0      680.4  4.7    -55.9  23    13/8/2
lane: ``u_channel.u_stage8``      0      2      9.0      0.0      628.6  6.2    -56.4  19    9/8/2
global route
(none)                            0      0
================================= ====== ====== ======== ======== ====== ====== ====== ===== ========

The tree stage is timed after its own repair, schedule, Vt swap and hold
repair, with global-route parasitics. The classes that the tree leaves under
+10 ps are those that the hold repair and the Vt swap touched last: the
``u_color1`` end carries a hold string, and the SRAM write-data end sits on a
source buffer whose clock the schedule could not move. The global-route
repair took every end above +10 ps.

``signoff run signoff/rop_1200.toml --only slack`` on the routed run 1 (444 s):

.. code-block:: text

    PASS  slack        36 of 36 items passed, 444 s
    figures: period_ns=0.833 setup_slack_ns=0.023073 hold_slack_ns=0.002964

Setup is +23.1 ps at SS (TT +120.3, FF +167.5); hold is +22.7 ps at SS and
+3.0 ps at FF. The five worst hold ends at FF are ``quad_color`` inputs into
the quad skid buffer (+3.0 to +4.8 ps); the next are ring inputs at +8.8 ps.
``make hold-buffers`` counts 2,304 hold buffers (SRAM inputs 1,047 in 655
strings, input ports 1,205, between flops 46, scan links 6) and 13,622.5 um2
of standard cells; the Vt mix is 3.7% SLVT, 15.3% LVT and 81.0% RVT of 88,246
cells. The schedule moved only the two cache banks 0 and 1 and the header
buffer's clocks: bank 3 started at -12.2 ps of setup before repair, and the
source buffers and bank 2 were bound by the 20 ps floor, so their inputs got
hold strings (1,047 buffers against 414 in release 1.2).

Power and IR drop of run 1 were first run with the bench at its default
888 ps, which the power check refused ("the workload test=workload runs clk
at 0.888 ns, and the mode func signs it off at 0.833 ns"). The configuration
now passes ``+period_ns=0.833`` to the workload, and the estimates below
scale release 1.2's figures, since the corrected run had not finished when
the goals were set.

Estimates by class
------------------

Implementation, class by class, on the 1.2 netlist at 833 ps:

- Lane datapath (97% of the misses). SLVT on the worst paths: they are
  already 50 to 90% SLVT and LVT, and the rest would gain about 10% of its
  cell delay, 15 to 25 ps on a 700 ps path, short of the 30 to 40 ps missed.
  Sizing and useful skew: the lane registers are leaves of one tree with the
  stages on both sides, so a later capture clock takes from the next stage;
  about 10 ps. Placement against the banks: wire is 2 to 5 ps of these paths,
  so nothing. Synthesis against the real period: the netlist at placement
  goes from -36.3 to -14.1 ps and from 135 to 10 ends under +10 ps, and the
  flow's repair takes the rest. This closes the class, at +1.8% cells.
- Blend state fan-out. One end at +6.3 ps; the fan-out is already buffered
  and the flops are not duplicated. Closed by the same synthesis (no end
  under +10 ps in run 1).
- Scoreboard and issue control, the in-flight compare and credits. Three
  ends at -26.9 ps on the 1.2 netlist, none under +10 ps in run 1 after the
  global-route repair. No RTL change.
- Clock-gate enables under drain backpressure, SRAM read data, SRAM inputs,
  scan and ring: no end under 0 ps at 833 on either netlist. At the tree the
  SRAM inputs are bound by the schedule, not by logic.
- Port paths: the ``quad_valid`` clock-gate enable at -8.7 ps on the 1.2
  layout, met in run 1.

No class needs an RTL change: the issue-to-write table, the hazard window and
throughput stay as in release 1.1, and the read-to-write latency stays at 13
clocks. The fixes are in the flow alone (``flow/config_1_3.mk``):

- Setup floors from the goal plus release 1.2's loss. The Vt swap's floor of
  25 ps came out at +21.7 ps routed, a loss of 3.3 ps, so the floor of the
  Vt swap, the SRAM schedule's setup bound and the hold repair's setup margin
  become 10 + 3.3, rounded up to 14 ps. Estimate: standard-cell leakage at SS
  down by a further 10 to 15% as more cells take RVT, setup about +11 to
  +15 ps at sign-off.
- The SRAM schedule after setup repair, so that bank 3, whose inputs were at
  -12.2 ps before repair, is bounded by its repaired setup. One buffer up the
  tree costs an input 30 to 40 ps of setup at SS (bank 0: 65.9 to 27.6 ps),
  so with the 14 ps bound bank 3 and bank 2 may move one step where repair
  leaves their inputs above about 50 ps, and the source buffers, at 14.1 and
  40.7 ps, stay. Estimate: 0 to 200 fewer SRAM hold buffers; the source
  buffers' write-data strings stay, as in release 1.2.
- Hold margin 11 ps: the 5 ps goal plus the 5.0 ps that run 1 lost between
  the flow's 8 ps margin and the sign-off's +3.0 ps at FF on the quad skid
  inputs, plus 1 ps, since the loss was 3.9 ps in release 1.2. Estimate:
  about 300 more port hold buffers (HB1 and HB2), hold at FF about +6 ps.

Goals
-----

================================ ============= ================ ===============================
Figure                           Goal          Run 1            Estimate after the fixes
================================ ============= ================ ===============================
setup at SS                      >= +10 ps     +23.1 ps         +11 to +15 ps
hold at FF                       >= +5 ps      +3.0 ps          about +6 ps
cell area                        <= 14,180 um2 13,622.5 um2     about 13,600 um2
power at TT, workload            <= 78.2 mW    not yet run      about 75.0 mW
static IR drop                   <= 2.55%      not yet run      about 2.48%
read-to-write                    <= 13 clocks  13 (table kept)  13
SLVT share                       <= 32%        3.7%             3 to 4%
hold buffers                     <= 2,800      2,304            about 2,600
================================ ============= ================ ===============================

The power estimate is release 1.2's 68.93 mW of dynamic power times 888/833,
its 0.95 mW of leakage, and about 0.6 mW for 1.8% more logic cells and the
extra hold buffers. The IR drop scales with the current: 2.31% x 75.0 /
69.88. Both sit under their goals by less than 5%, so the power and IR goals
bind more than setup does.

The hold-buffer goal is the estimate, run 1's 2,304 less up to 200 at the
SRAMs plus about 300 at the ports, with 200 for the spread of the port
count between runs: 2,800, under the ceiling of 3,000. The starting utilization of the 1.3 netlist in the
frozen core is (11,224.7 + 0.0729 x 17,497 + 8,964.2) / 39,462.3 = 0.544,
under the goal of 0.56.
