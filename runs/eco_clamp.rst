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
source 0 operand registers to lane stage 1, lane 1    +344.5 ps
source 1 operand registers to lane stage 1, lane 0    +396.9 ps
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
