ECO: source clamp of UNORM targets
==================================

Release 1.1 clamps source 0, source 1 and the constant color of a UNORM
target to [0, 1] ahead of the blend (interface document, source clamp of
UNORM targets). It is made as an ECO on the routed release 1.0 database,
which make rebuilds from the frozen RTL and scripts.

Placement of the clamp
----------------------

The format is known only from issue on, so the clamp sits on the lane side.
The release 1.0 slack of each candidate stage was read on the rebuilt 1.0
layout (DEF identical to the third layout), with its extracted parasitics
at SS in the functional mode:

==================================================== ==========================
Path                                                 Worst setup slack at SS
==================================================== ==========================
source 0 operand registers to lane stage 1, lane 0    +360.6 ps
source 0 operand registers to lane stage 1, lane 1    +362.7 ps
source 1 operand registers to lane stage 1, lane 0    +396.9 ps
source 1 operand registers to lane stage 1, lane 1    +344.5 ps
lane state register to lane stage 1, lane 0           +105.3 ps
lane state register to lane stage 1, lane 1           +157.2 ps
into the lane state register (data), either lane      +530.3 ps
into the lane state register (clock gate enable)      +340.3 ps
==================================================== ==========================

Sources 0 and 1 are therefore clamped behind the operand registers, where
stage 1 has more than 340 ps to spare, and the constant ahead of the lane
state register, where the data inputs have 530 ps. The clamp's select, the
top format bit, comes from the lane state register, whose worst stage-1
path has 105 ps. The select adds paths from that register through the
clamp to stage 1, which the ECO's timing repair must hold.

How the gates are found
-----------------------

The clamp of one 16-bit channel (``rop_lane_clamp`` of the patched RTL) is
synthesized alone, twice: once as written, for the constant, whose register
inputs carry the true value, and once behind inverters
(``eco/rop_eco_clamp_inverted.sv``), for the sources, because the scan flops
of the operand registers give their value on QN. Each synthesis gave 26
cells. The ECO script finds the operand and state registers of each lane by
name, and instantiates one copy of the channel netlist per channel at their
nets. A source clamp takes every load of the operand register's QN net except
the next flop's scan input, so the chain links stay as they were.

Estimates before the first ECO run
----------------------------------

These were made from the two syntheses above before any ECO run, and give
the bounds of the ECO's goals in ``signoff/rop_eco.toml`` at twice each.

============================ ========== =====================================
Figure                       Estimate   Basis
============================ ========== =====================================
cells added                  700        24 channel clamps of 26 cells (624),
                                        and about 76 buffers and repairs
nets rerouted                1,100      388 start nets whose loads change
                                        (384 clamped bits, the format bit at
                                        the Q and D of each lane's state
                                        register) and about 700 new nets
cells moved                  0          start cells are held in place
============================ ========== =====================================

The estimate of nets rerouted allows for no neighbor that the router moves.

Trial runs
----------

Before the first ECO run, one frozen check was run on a copy of the 1.0 DEF
with three filler cells taken out and one unconnected inverter added, to
learn whether the ECO may take fillers out for its cells. It passed with
``cells_added 0`` and ``cells_removed 0``, so fillers do not count as start
cells, and the ECO script takes them all out and fills again at the end.
The unconnected inverter was not counted either, so the figure counts
connected cells.

Each ECO run starts again from the rebuilt 1.0 database and takes about a
minute, so each fix below went straight into the next run.

- Clamp mapped for area, one select buffer a lane (placed, before repair):
  the select path from the lane state register missed by 205.7 ps. The
  clamp had the select five levels deep, and one BUFx2 drove 24 loads.
  Mapping the clamp for delay (``constraints/eco_clamp.sdc``) put the select
  one AO21 from each output, and each clamp got a select buffer of its own
  behind one BUFx6f at the register. The same path then had +37.2 ps before
  repair (global-route parasitics).
- First routed run: the repair resized 61 cells, some of them start cells
  (the format register went from RVT to LVT), and the hold repair padded 713
  start nets that met hold narrowly. The run was stopped. Don't-touch
  flags on the database instances had not held the repair, and the script
  now sets don't-touch on every start cell and net after its own edits, so
  the repair works on the ECO's cells and nets alone. It fails if any start
  cell changes size.
- Second routed run: the scan flush failed on chain 6, with X at the scan
  output on 258 shifts. An inverter pair that the 1.0 repair had put on bit
  61 of lane 1's source 1 register drove both the next flop's scan input
  and functional loads, and the ECO had moved the pair behind the clamp.
  The script now keeps such a buffer or inverter on the register's output
  for the scan link and gives a copy of it behind the clamp the functional
  loads. Two copies were added, and all eight chains flushed.

Result
------

The third run is the ECO of release 1.1. It takes 57 s on 8 threads from the
rebuilt 1.0 database to the routed change, and the stock final stage then
extracts it and writes its DEF, netlist and GDS. Its log gives:

.. code-block:: text

    eco: 676 cells added
    [INFO RSZ-0051] Resized 41 instances: 7 up, 0 up match, 5 down, 29 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 677 cells added, 0 start cells resized, 1019 nets with new pins
    [INFO DRT-0199]   Number of violations = 0.

The 676 cells are the 24 clamps of 27 cells, 8 select buffers and one
BUFx6f for each lane's sources, 4 select inverters for each lane's constant,
and the 2 copies of the inverter pair on the scan link. The repair resized
41 of them and added one hold buffer. Every new cell was placed within
9.4 um of its registers.

The worst path through the new cells runs from the format bit of lane 0's
state register through a source clamp's select to the lane's first stage:

=============================================== ============ ============
Timing through the new cells                    Setup (SS)   Hold (FF)
=============================================== ============ ============
placed, before repair (global-route estimate)   +37.2 ps     +23.9 ps
placed, after repair (global-route estimate)    +102.8 ps    +29.3 ps
routed and extracted, the router's timer        +127.6 ps    +32.6 ps
=============================================== ============ ============

The last row is without the sign-off's 5% derate. The sign-off's worst
slacks of the block, +24.7 ps setup at SS and +11.6 ps hold at FF, lie on
paths that the ECO did not touch and are the same as in release 1.0.

A sign-off run of the ECO layout with design, bench, frozen, equivalence,
RTL, structure, slack, electrical, clocks, placement, routing and goals
passed all twelve (``--out build/eco_partial1``). Its frozen check against
the 1.0 layout gave:

================= ========== ========= ====================================
Figure            ECO        Goal      Estimate before the first ECO run
================= ========== ========= ====================================
cells added       677        1,400     700
nets rerouted     1,110      2,200     1,100
cells moved       0          0         0
cells removed     0
cells resized     0
================= ========== ========= ====================================

The own checks passed on the ECO layout: clock gating 98.9% (17,308 of
17,497 flops), SLVT 8.6% of 90,980 cells, the four-state run on the patched
RTL, the floorplan check on the ECO database and the scan flush of all eight
chains through the 1.0 listing. ``make eco-power`` gave, with the patched
bench's activity:

========= ============== ============== =============== ===============
Corner    Full (1.0)     Full (1.1)     Idle / full     Partial / full
========= ============== ============== =============== ===============
SS        37.26 mW       37.45 mW       7.0% (6.9%)     30.3% (30.3%)
TT        45.61 mW       45.79 mW       4.8% (4.8%)     29.0% (29.0%)
========= ============== ============== =============== ===============

The four-state run covers the patched RTL, as in release 1.0, and not the
ECO netlist. The lane unit bench of ``tb/unit/lane`` was not patched or run
for release 1.1.

Sign-off
--------

A whole ``signoff run signoff/rop_eco.toml --record`` on the ECO layout of
commit ``70b3388`` gave ``SIGNOFF PASS rop_eco: 31 passed; not applicable:
antenna, levels, record`` in 3,400 s with ``-j 6`` on twelve cores, and
wrote the ECO's rows of ``runs/signoff.csv``. Lines of its report:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  frozen       6 of 6 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 471 s
    PASS  lvs          7 of 7 items passed, 592 s
    PASS  slack        36 of 36 items passed, 954 s
    PASS  rtl          6 of 6 items passed, 1394 s
    PASS  coverage     3 of 3 items passed, 1421 s
    PASS  ir           2 of 2 items passed, 2074 s
    PASS  gatesim      24 of 24 items passed, 2144 s
    PASS  drc          3 of 3 items passed, 2795 s
    PASS  mutants      2 of 2 items passed, 2951 s
    PASS  clocks       16 of 16 items passed, 3383 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 185 s
    SIGNOFF PASS rop_eco: 31 passed; not applicable: antenna, levels, record

================================ ===================== =====================
Figure                           Release 1.0 (third)   Release 1.1 (ECO)
================================ ===================== =====================
setup slack, func, SS            +24.7 ps              +24.7 ps
hold slack, func, FF / SS        +11.6 / +30.5 ps      +11.6 / +30.5 ps
setup slack, shift, SS           +145 ps               +144.6 ps
port skew                        25.1 ps               25.1 ps
static IR drop                   2.55%                 2.56%
DRC, router violations           0, 0                  0, 0
lines, branches covered          99.4%, 98.4%          99.4%, 98.5%
mutants, all and control         100%, 100%            100%, 100%
placed cells                     90,303                90,980
cell area                        13,756 um2            13,821 um2
wire length                      568,944 um            575,367 um
power at TT, full load           71.1 mW (with SRAMs)  71.3 mW (with SRAMs)
================================ ===================== =====================

The three faults of the ECO configuration (the lane without the clamp, the
clamp applied to RGBA16 float, NaN clamped to 1.0) each failed the bench
in a copy of the project. The coverage check's list of what was not reached
holds five lines of the ring node, as in release 1.0, and nothing of the
clamp, so every line and branch of ``rop_lane_clamp`` and of the clamp's
select in the lane and the lane feed was reached. Two of the drawn mutants
lay in the new logic (the select's RGB10A2 term inverted, and an exponent
bit of the NaN test stuck at 0), and the bench caught both. The clock check took 56 minutes, as in the
partial run, against about 27 in the release 1.0 runs.
