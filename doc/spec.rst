Laurelwood-ROP specification
============================

Laurelwood-ROP is the render output merger of one slice of a GPU render
backend. It takes 2x2 pixel quads from the shader export crossbar, blends
each pixel against the destination color held in a four-bank color cache,
writes the result back to the cache and sends the blended line to the
neighboring L2 slice. The chip carries 48 slices. The block is one flat
level, ``rop``, on ASAP7, clocked at 888 ps (1.126 GHz, above the required
1.125 GHz). It holds about 50,000 standard cells and seven SRAM macros. A
faster speed grade, release 1.3, runs the same function at 833 ps (1.2 GHz)
behind the same pins and outline (speed grade, below).

What you can see at the ports and registers, including the formats and the
blend arithmetic, is defined in the interface document (``interface.rst``).
The rules for the chip around the block are in ``integration.rst``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Function
   * - Quad input buffer
     - Two-entry skid buffer on the quad port. It writes source 0, source 1
       and the header of each quad into the 64-entry queue, and reads the
       queue in order.
   * - Target state
     - Ring node and shadow state on ``ring_clk``, active state on ``clk``.
       The shadow is copied into the active state at a draw token.
   * - Scoreboard and bank arbiter
     - In-order issue, in-flight line check, bank slots, fill scheduling,
       drain credits and the drain buffer.
   * - Read and write crossbars
     - Bank words to the lanes, and the lanes and the fill port to the
       banks.
   * - Unpack and pack
     - Packed format to FP16 per channel, and FP16 back to the packed
       format with write mask and coverage.
   * - Blend lanes
     - ``LANES`` lanes of four channel datapaths each. A lane takes one
       pixel a clock and gives its result 10 clocks later
       (``LANE_LATENCY``).

The per-target state is held in flops, about 800 bits for the shadow and as
many for the active copy. The memories are macros:

.. list-table::
   :header-rows: 1
   :widths: 30 28 14 28

   * - Instance
     - Macro
     - Size (um)
     - Holds
   * - ``u_cache_bank0`` to ``u_cache_bank3``
     - fakeram_256x128, single port
     - 16.72 x 84
     - destination lines, two pixels a word
   * - ``u_source0_buffer``, ``u_source1_buffer``
     - fakeram7_64x256, single port
     - 33.25 x 46.8
     - source 0 and source 1 of the queue, one quad a word
   * - ``u_header_buffer``
     - fakeregfile_64x64, one read and one write port, both on ``clk``
     - 8.36 x 28
     - queue headers, 48 of 64 bits used

Every macro sits behind a wrapper with the kit's pin names. The kit's own
fakeram model ORs a write into the old word, so simulation uses the
project's models in ``memory/``, which overwrite the word and return the old
data when a read and a write meet at one address.

Pipeline
--------

Issue
~~~~~

Cycle n is the clock period after rising edge n. An SRAM access presented
in cycle n is captured at edge n+1, and its read data, valid in cycle n+1,
goes straight into a register through at most a 3:1 multiplexer.

The scoreboard issues quads in the order that they were accepted, at most
one in each even cycle. A phase bit that toggles every clock from reset
marks the even cycles, and the lanes take quads in turn. A lane blends the
four pixels of its quad one a clock, so with two lanes a quad issues every
two clocks and the block completes two pixel-target blends a clock. A quad
bound to N targets arrives as N quads and takes 2N clocks.

The head quad issues in an even cycle when all of these hold:

- Its header is in the head register. The header buffer is read ahead
  into that register, so issues can follow every two clocks.
- The active state is valid and carries the quad's token.
- No quad of its line is in flight, and no accepted fill of its line is
  waiting or being written.
- A drain credit is free (a dropped quad needs none).
- The fill starvation guard is not holding issue.
- No shadow copy takes place in that cycle.

A quad with a zero coverage mask, or whose target is not bound, is dropped
as soon as its token is active. It uses the issue slot but takes no lane,
credit or drain. For any other quad the state of its target is registered
at issue, together with the dual-source flag (the quad's target is 0 and
target 0 is the only bound target), and then moved into the lane's own state
register, which the lane reads while the quad's pixels enter. Stages after
issue never stall.

For a UNORM target the lane clamps its inputs as the interface document
gives. The constant color is clamped on its way into the lane's state
register, from the format beside it. Sources 0 and 1 are clamped behind the
lane's operand registers, in the first lane stage ahead of the factor
decode, from the format in the lane's state register. The clamp adds no
register, so the latency below is unchanged. Its gates take only the
functional loads of the operand registers, and the scan chain links between
them stay as they were. Release 1.0 had no clamp there, and clamped only at
the pack.

For a quad issued in cycle t:

======== ===============================================================
Cycle    Event
======== ===============================================================
t        word 0 read presented, both source buffers read at the queue head
t+2      word 0 in the lane input register, pixel 0 enters the lane,
         word 1 read presented
t+3      pixel 1 enters the lane
t+4      word 1 in the lane input register, pixel 2 enters the lane
t+5      pixel 3 enters the lane
t+12     pixel 0 result in the lane output register
t+13     word 0 write presented, with pixel 0 held for one clock
t+15     word 1 write presented, last cycle of the line in flight
t+16     drain entry complete
t+17     line in the drain output register, at the earliest
t+18     drain credit back at the issue stage
======== ===============================================================

Because t is even and the read-to-write offset is odd, both reads fall in
even cycles and both writes in odd ones. The queue follows the same split.
It is written in odd cycles and read in even ones.

The testbench measures the read-to-write offset at the ports. At the end of
the ``workload`` run, after its throughput window, it sends eight pairs of
quads into an otherwise idle block with ``drain_ready`` high and no fills.
Both quads of a pair go to one line, and the pairs cover the four header
banks. The second quad issues in the cycle after the first one's word-1 write,
and both drain at the same offset after issue. Given the word-1 read at t+2,
the drain spacing is the read-to-write offset plus 3. The run fails on an
offset over the limit in `Read-to-write latency`_ and prints the worst pair as
``FIGURE read_to_write_worst_clocks``. A line released before its write would
give the second quad stale data, which the drain check catches.

The project's own monitor counts every word on the RTL. It runs beside the
testbench as a second top (``tools/bench.sh --latency``), outside the
sign-off, and reads ``chip_enable``, ``write_enable`` and ``address`` of the
four cache bank wrappers and the testbench's fill handshake. It pairs each
read with the next write of its word and takes a write with no open read as a
fill word. A run fails on a count over the limit, a read left open longer, a
second read of an open word, a stray write or an unknown port value. Reads
and fill words in flight at a core reset are dropped.

Bank mapping
~~~~~~~~~~~~

Word 0 of a line (pixels 0 and 1) at header bank b and line l is stored in
physical bank {0, b[0]}, and word 1 (pixels 2 and 3) in {1, b[0]}, both at
word address {b[1], l}. Word 0 therefore always uses bank 0 or 1, and word 1
bank 2 or 3.

In an even cycle the pair of banks 0 and 1 sees at most the word-0 read of
the quad that issues then, and the pair 2 and 3 at most the word-1 read of
the quad issued two clocks before. In an odd cycle each pair sees at most
one write, from the quads issued 13 and 15 clocks before. Each pair takes at
most one quad access a cycle, so two quads never need one single-port bank
in the same cycle, and any sequence of header banks runs at the full rate.

In-flight lines
~~~~~~~~~~~~~~~

A line ({bank, line}) is in flight from the issue of its quad (t) through its
word-1 write (t+15). A quad waits at issue while its line is in flight. A
bank word holds two pixels and is written whole, so a second quad that read
the word before the first one's write would put back the stale pixel. Two
quads in a row to one line therefore issue 16 clocks apart.

Fills
~~~~~

A fill lands in a two-entry skid buffer with a registered ``fill_ready`` and
moves on into a four-entry fill queue. It is ordered at its handshake. From
then on its line counts as in flight until both of its words are written, so
every quad of that line that issues later reads the fill's data.

The two oldest fills in the queue are scheduled together. Word 0 of a fill
(bits [127:0]) goes to bank {0, f[0]} and word 1 (bits [255:128]) to bank
{1, f[0]}, both at address {f[1], line}, where f is the fill's bank. In each
odd cycle each pair of banks takes at most one fill word, into a bank that no
lane writes in that cycle. The word comes from the older of the two fills
that still needs a word in that pair, whose bank is free and that has no quad
of its line in flight. Each fill keeps its own record of the words written. A
younger fill whose line is that of the oldest waits until the oldest has left,
so fills of one line take effect in handshake order. The oldest fill leaves
the queue when both of its words are written, and the next fill leaves with it
if its own words are already written.

Fills write only in odd cycles, where they compete only with lane writes,
which are known from the quads issued 13 and 15 clocks before. The choice is
made in the even cycle before the write and registered with the queue entry
that supplies each pair, so the fill scheduler never waits for the issue
decision of the same cycle.

If the oldest fill is still not written 8 cycles after it became free to
write, the starvation guard holds issue until it is.

Drains
~~~~~~

Each issued quad reserves a drain buffer entry, in issue order, by taking a
credit. The lane writes word 0 into the entry at t+13 and word 1 at t+15.
The drain output registers (``drain_valid``, ``drain_addr``, ``drain_data``)
load the oldest complete entry when ``drain_ready`` is high or
``drain_valid`` is low, and that load enable is the only logic between the
``drain_ready`` pin and the registers. The credit returns when the entry
moves into the output registers. ``drain_data`` is {word 1, word 0} exactly
as written to the banks. While ``drain_ready`` is low the lanes keep writing
into the buffer, and issue stops only when the credits run out, so drain
backpressure reaches the issue stage alone.

Sizes and margins
-----------------

Lanes and source buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Each source buffer is single port, and every quad needs one write and one
read of each. One quad every two clocks uses every slot, and this bounds
the sustained rate whatever the number of lanes.

====== ========================== =======================================
LANES  Lane capacity (blends/clk) Sustained rate (blends/clk)
====== ========================== =======================================
1      1                          1, below the required 2
2      2                          2
3      3                          2, bound by the source buffers
====== ========================== =======================================

With issue on even cycles only, a third lane would sit idle one cycle in
three and add area without rate. The first synthesis counted 44,598,
74,388 and 103,118 cells at 1, 2 and 3 lanes (run record ``lane_counts``),
so ``LANES`` is 2, the only value that meets the rate and the nearer of 2
and 3 to the planned 50,000 cells.

Read-to-write latency
~~~~~~~~~~~~~~~~~~~~~

A word is written 13 clocks after its read: two clocks from the read to the
lane input register, 10 through the lane and one to gather the word's second
pixel. The requirement allows 14. An offset of 14 would also be within the
limit, but it is even and would put reads and writes in the same cycles,
which the bank mapping above cannot serve at the full rate.

In-flight table
~~~~~~~~~~~~~~~

A line stays in flight over eight issue slots, so at most eight quads are
in flight at once. The scoreboard compares the head quad's line with eight
in-flight entries, the two entries of the fill skid buffer and the four
entries of the fill queue.

Drain buffer
~~~~~~~~~~~~

A quad takes its credit at issue (t) and the credit is back at the issue
stage at t+18, after the word-1 write (t+15), the complete entry (t+16) and
the output register (t+17). Nine quads issue in those 18 clocks (t to
t+16), and the quad at t+18 can only use the first credit if that credit
is spent in the cycle that it returns. Nine entries are therefore the bare
loop. The buffer has 10 (``DRAIN_FIFO_DEPTH``), so the credit return can
take one more register stage without costing rate. With eight entries the
rate would fall to 8 quads in 18 clocks, 1.78 blends a clock.

Fill bound
~~~~~~~~~~

A fill is written within 48 clocks of reaching the head of the fill queue.
At most one quad of its line can be in flight when it arrives, because later
quads of that line wait for the fill.

=================================================== ======
Step                                                Clocks
=================================================== ======
quad of the same line still in flight               16
free slots sought before the guard acts             8
guard reaches the next issue slot                   2
quads already issued finish their writes            15
next odd cycle for the fill's own write             2
total                                               43
=================================================== ======

The remaining 5 clocks cover the registers in the fill's control path, one of
them the step from the skid buffer into the queue.

Fill rate
~~~~~~~~~

Over two clocks, each pair of banks has four bank slots:

======= ===== ================ ============================================
Cycle   Slots Used by the quad Left for a fill
======= ===== ================ ============================================
even    2     one read         none, fills write in odd cycles only
odd     2     one write        one, the bank of the pair that the lane
                               does not write
======= ===== ================ ============================================

A fill needs one word in each pair. When successive lines alternate bank
bit 0, the free bank of one pair suits the oldest fill's remaining word in
each odd cycle, and the free bank of the other pair suits the next fill's
first word, so one fill leaves every two clocks while quads stream at the full
rate. A single fill at a time would find its two free banks in different odd
cycles and take four clocks, half the needed rate. When the lines share bank
bit 0, a fill finds no free slot while quads stream, and the guard holds issue
to write it. The testbench's ``fills`` run drives one fill per quad, 20 quads
ahead of their lines, and measures the rate (``fill_stream_blends_per_clock``).

Draw switch
~~~~~~~~~~~

Each lane keeps the state of its own quad, so a draw switch does not wait
for the lanes to empty. When the arm is already waiting in the shadow as
the first quad of the new draw reaches the head, the core copies the shadow
in one clock in which nothing issues. The switch then costs at most one
issue slot, and a draw of 64 quads a slice takes 130 clocks instead of 128
(1.97 blends a clock). When the arm comes later, the request rises two ring
clocks after the ``ring_in`` transfer of the arm's last byte, later while the
forward buffer is full, and the synchronizer adds two to three core clocks.

Queue
~~~~~

The queue has 64 entries, one quad a word in each source buffer and one
header a word in the header buffer. At the full rate it holds 128 clocks
of input. A quad that waits for a fill of its line waits at most the fill
bound, in which 24 quads can arrive. The queue takes such a stall with 40
entries to spare, and these ride out short drain stalls and a late arm.

Configuration ring
------------------

The ring carries broadcast packets, one byte a ring clock. The ring node
lands ``ring_in`` in a two-entry skid buffer with a registered
``ring_in_ready``. A byte leaves it when the parser is not holding and the
forward buffer has room. It is then decoded and pushed into the two-entry
forward buffer, whose head is the ``ring_out`` register. The ``ring_out``
registers load when ``ring_out_ready`` is high or ``ring_out_valid`` is low,
which is the only logic between that pin and the registers. A write packet
stores its data byte in the shadow, and an arm packet stores the draw token.

The copy from the shadow into the active state crosses from ``ring_clk`` to
``clk`` with a four-phase request and acknowledge:

1. After the last byte of an arm, the node waits until its synchronized
   acknowledge is low, raises ``arm_request`` and takes no further byte.
2. The core synchronizes ``arm_request``. When the synchronized request is
   high, ``arm_acknowledge`` is low and a copy condition holds, it loads the
   whole active state and token from the shadow in one clock, sets
   ``active_valid`` and raises ``arm_acknowledge``.
3. When the node sees the synchronized acknowledge, it drops
   ``arm_request`` and takes ring bytes again.
4. When the core sees the request low, it drops ``arm_acknowledge``.

The shadow is static from the last arm byte until step 3, and the core reads
it only in the clock of step 2. The acknowledge stays high until the request
has fallen, so each request gives exactly one copy.

The core copies when either of these holds:

- The active state is valid and the shadow token equals the active token.
  The copy is made at once, between two issues.
- The head quad's token equals the shadow token and is not the active
  token.

============================ ===================== ==========================
Crossing                     Direction             Scheme
============================ ===================== ==========================
``arm_request``              ``ring_clk`` to core  two-flop synchronizer
                                                   (``rop_sync``)
``arm_acknowledge``          core to ``ring_clk``  two-flop synchronizer
                                                   (``rop_sync``)
shadow state and token       ``ring_clk`` to core  held data, loaded by the
                                                   synchronized request
============================ ===================== ==========================

Special cases
-------------

Dropped quads and dual source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad with a zero coverage mask or an unbound target changes no pixel and
gives no drain. The export crossbar sends one to every slice that has no
pixels of a draw, so that each slice reaches the new token and copies its
shadow. Source 1 factors read as zero unless the dual-source flag is set.

Arm of the active token
~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the active state is not valid, so even a first draw on
token 0 waits for its arm. An arm that repeats the active token is copied
at once rather than waiting for a quad of a new token, which would never
come. Which quads see that new state is not defined.

Resets
~~~~~~

Each reset is registered once at the block edge, and the registered reset
(``rst_q``) is the synchronous reset of its domain. Every clock gate over
flops that have a reset is also enabled while ``rst_q`` is asserted, so
flops in an idle stage are reset too. Data-path registers have no reset.
Every valid, pointer, counter, state and handshake register has one.

A core reset alone clears ``active_valid`` and sets ``arm_acknowledge`` to
the synchronized request until three clocks after the reset, while the
synchronizer, which the reset also clears, shows the request again. An open
arm is thereby released without a copy, and the ring moves on.

An arm whose request reaches the core later than that was kept in releases
1.0 to 1.6, and waited for a quad of its token, which the reset had dropped.
From releases 1.5.2 and 1.6.1 on the core also releases a waiting arm while
``active_valid`` is low and the head quad carries another token. Draws are
armed in the order of their quads, so such an arm belongs to a draw whose
quads were accepted before the reset. Any quad of its draw sent after the
reset would stand in the queue ahead of the head quad, and an arm that a
later quad still needs has a token equal to the head quad's, or is not on
the ring yet. ``active_valid`` is low only from a core reset to the first
copy, so the rule changes nothing in normal operation.

A ring reset alone clears ``arm_request`` in its first cycle and the shadow
fields and token one ring clock later. The core may still copy until its
synchronizer shows the request low, at most three core clocks (2.66 ns),
and the shadow stays whole for the 4 ns ring clock, so no copy reads a
partly cleared shadow. A reset of four ring clocks outlasts the core's
synchronizer, so the core has dropped its acknowledge before the node
leaves reset.

Clocks and modes
----------------

===== ========= ======== ========== ===========================
Mode  scan_en   clk      ring_clk   Use
===== ========= ======== ========== ===========================
func  0         888 ps   4 ns       functional
func  0         833 ps   4 ns       functional, 1.2 GHz speed grade
shift 1         10 ns    10 ns      scan shift
===== ========= ======== ========== ===========================

The modes are set by case analysis on ``scan_en``. The two clocks are
asynchronous. Clock uncertainty is 27 ps for setup and 8 ps for hold, on
every clock in both modes. Setup is signed off at SS (0.63 V, 100 C) with
5% OCV, and hold at SS and FF. The SRAMs have typical views only, so they
carry a 10% derate at every corner, and every SRAM figure is an estimate.

Port budgets
------------

Each external delay counts from the mean clock arrival at the block's
registers, so the clock tree must keep the port registers close to that
mean. The budget left inside is the period less the external delay and the
setup uncertainty.

=================================== ============ ========== ============
Ports                               Clock        External   Left inside
=================================== ============ ========== ============
``quad_*``                          ``clk``      470 ps     391 ps
``fill_*``, ``drain_*``             ``clk``      330 ps     531 ps
``ring_in_*``, ``ring_out_*``       ``ring_clk`` 1.6 ns     2.373 ns
=================================== ============ ========== ============

Every input is driven by a BUFx4 (RVT) and every output drives 5 fF. The
tightest inside path is ``drain_ready`` to the clock-gate enables of the 269
drain output flops (data, address and valid). The quad budget is spent
mostly on the wire from the west edge past the source buffers to the input
registers.

Clock plan
----------

``clk`` gets one tree, with the SRAM clock pins on the same tree as the
registers, because every read goes straight into a register. ``ring_clk``
gets a small tree of its own along the south edge.

Clock gates are ICGx4 or ICGx5 cells behind the ``rop_clock_gate`` wrapper,
each serving about 40 flops, placed next to their flops, with the test
enable on ``scan_en``. At least 90% of the flops sit behind a gate. Enables
come from registered stage-valid signals, from the port valid at the input
registers, and from ``rst_q`` during reset. The drain and ring output
registers are the exception, with ready or not valid as their enable.
Operand registers of idle or masked channels are gated and hold, which
isolates them without adding logic between read and write.

The gate size is set by idle power. At about 15,000 flops (estimate), ICGx1
gates would be needed every 11 flops to meet the clock-pin slew, about 1,230
gates whose clock pins switch even when disabled. Those pins alone would
take about a third of idle power. Gates of 40 flops need about 340.

SRAM clock schedule and hold repair
-----------------------------------

The SRAM views ask for 50 ps of hold on every input, so with the 8 ps
uncertainty and the derates an SRAM input needs 76 to 111 ps of data delay at
FF, more than a write-data path from its register has. From release 1.2 the
SRAMs are clocked ahead of their inputs instead of padding every input.
After the tree is built, ``flow/sram_schedule.tcl`` moves each SRAM clock
buffer (``clkbuf_sram_*``) up the tree one buffer at a time, until the clock
pin's inputs reach the hold margin at FF or the next step would leave one of
them under 20 ps of setup slack at SS. That bounds the earliness at FF by the
least setup slack at SS less 20 ps, over the tree's SS to FF delay ratio of
about 1.7, and each step must also leave the SRAM's read paths the hold
margin. The read paths only gain setup from the earlier clock. The source
buffers stop one buffer up, short of their need, because their chip enables
from the issue logic bound them at SS. Their write data keeps hold strings.

Hold is repaired at the clock tree and again at global route with the kit's
hold-buffer cells, HB1xp67 to HB4xp67 in RVT, which give 18 to 46 ps at FF
where a BUFx2 gives 21 ps. The dont-use list bars them from every other
step, and the faster buffers are barred while hold is repaired. The repair
margin is 8 ps above the SDC's 8 ps uncertainty. It covers what the flow's
estimate at global route misses against the routed parasitics. In release
1.0 that was at most 4.0 ps at the ends under 20 ps (run record
``recovery_causes``), and in the first 1.2 layout 6.7 ps at an SRAM chip
enable whose clock the schedule had moved (run record ``recovery_layout``).
Only ends under the margin are padded, and the repair may not take a path
under 20 ps of setup slack, the release's setup goal.

The 1.2 GHz speed grade keeps the scheme with its own bounds: the schedule
runs after setup repair with a 14 ps setup bound, the repair margin is 11 ps,
and the repair keeps 14 ps of setup (speed grade, below).

Threshold voltage
-----------------

Synthesis and setup repair pick among LVT, RVT and SLVT cells, and the clock
tree is built of LVT buffers. After setup repair at the clock tree,
``flow/vt_swap.tcl`` moves cells to a higher Vt (SLVT to LVT or RVT, LVT to
RVT) wherever every path through them keeps at least 25 ps of setup slack at
SS with OCV and the 27 ps uncertainty, just above the 24.7 ps of release
1.1's routed layout. Clock buffers, clock gates and the SRAM clock buffers
are never swapped. The setup repair at global route may size cells but not
lower their Vt, so that it cannot undo the swap. SLVT stays well under the
specification's 32% of cells.

Speed grade
-----------

Release 1.3 closes the release 1.1 function at 833 ps at SS, with the same
uncertainty, derates, port budgets and outline, in
``constraints/rop_func_1200.sdc`` and the flow variant of
``flow/config_1_3.mk``. The external port delays stay in ps, because the
chip's wires to the export crossbar and the L2 slice do not get shorter, so
every path class loses the 55 ps inside the block:

==================================== ============ ============ ====================================
Path class                           888 ps       833 ps       Budget
==================================== ============ ============ ====================================
register to register, logic and wire 714 ps       659 ps       period - 27 - 33 setup - 114 clk-to-Q
SRAM read data into a register       588 ps       533 ps       period - 27 - 33 setup - 240 SRAM
register into an SRAM input          697 ps       642 ps       period - 27 - 50 SRAM setup - 114
``quad_*`` inputs, inside            391 ps       336 ps       period - 470 - 27
``fill_*``, ``drain_*``, inside      531 ps       476 ps       period - 330 - 27
``ring_*``                           2.373 ns     2.373 ns     ring clock unchanged
==================================== ============ ============ ====================================

Setup and clock-to-output are those of SDFHx1 at SS, and the SRAM figures
carry the 10% derate of their typical views. Clock skew and the 5% derates on
the two clock branches below their common point come off each budget. The
SRAM budgets move with the clock schedule, which clocks an SRAM up to about
90 ps earlier at SS, giving that time to its read paths and taking it from
its inputs.

The blend lanes' channel datapath is the deepest class, 17 to 24 cells from
operand to result register. On the release 1.2 netlist 987 ends missed 833
ps by up to 39.6 ps, 97% of them in those stages (``runs/speed_grade_paths.rst``).
Synthesis against the 833 ps constraints maps them faster, at 1.8% more
cells, and the flow's repair closes the rest, so the pipeline, the
issue-to-write table, the hazard window and the latency in clocks are those
of release 1.1. The layout differs from release 1.2 in five settings:

- synthesis reads ``constraints/rop_func_1200.sdc`` (``SYNTH_SDC``)
- the SRAM clock schedule runs after setup repair at the tree, so that
  inputs that miss setup before repair do not hold their SRAM's clock back
- the schedule's setup bound, the Vt swap's floor and the setup slack that
  hold repair keeps are 14 ps: the 10 ps setup goal plus the 3.3 ps that
  release 1.2 lost from its 25 ps floor to the routed sign-off
- the hold repair margin is 11 ps: the 5 ps hold goal plus the 5.0 ps lost
  from the flow's estimate to the sign-off at FF in the first 833 ps layout,
  and 1 ps for the spread of that loss
- the header buffer has its own M5 straps, 0.312 um wide at a 1.35 um pitch,
  because its two clocks draw 6.6 mW at 1.2 GHz through a macro 8.36 um wide,
  and its own straps set the block's worst static drop

Power plan
----------

The standard cells are fed by M1 and M2 rails, with vertical and horizontal
straps up to M7. M8 and M9 form a mesh that carries power alone, and signal
routing stays on M1 to M7. Each supply net is fed at bumps on its M9
straps, in a checkerboard of columns 21.6 um apart and rows 40 um apart with
VDD and VSS alternating, and its static drop must stay within 3% of the
supply. ``doc/integration.rst`` lists the feed points.

The grid is sized for the SRAMs' Liberty power. Each SRAM clock pin costs
1.345 pJ an edge, or 3.03 mW at the full clock, and the eight clock pins
(the header buffer has two) come to about 24 mW, against the 18 mW taken
for IR analysis (3 mW a bank, 2 mW a buffer). Where a macro's Liberty power
at the workload falls below its figure, ``macro_mw`` adds the difference.

Floorplan
---------

The outline follows from the first synthesis and is fixed at RTL freeze:

- core area = (cell area of the scan-inserted netlist + 8,964 um2) / 0.54
- core width = sqrt(core area / 1.5), core height = 1.5 x core width

The macros take 8,964 um2 (four banks 5,618, two source buffers 3,112,
header buffer 234). At RTL freeze the scan cell area is 12,353.6 um2, so the
core is 162.216 x 243.27 um and the die, with a 2.16 um margin on each side,
166.536 x 247.59 um (41,232.6 um2, run record ``rtl_freeze``). The two banks of a column stand 168 um tall, which any cell area
above about 2,000 um2 accommodates.

The monitor keep-out is 24 x 24 um, its west side 40 um from the west edge
and its center at mid-height. It is a placement blockage and a routing
blockage for signals on M1 to M5. M6 and M7 may pass over it.

Data flows from west to east:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Instance
     - Place
     - Orientation
   * - ``u_source0_buffer``
     - near the west edge, above the keep-out
     - MY, pins east
   * - ``u_source1_buffer``
     - near the west edge, below the keep-out
     - R180, pins east
   * - ``u_header_buffer``
     - beside the keep-out, scoreboard east of it
     - MY or R180, pins east
   * - ``u_cache_bank0`` to ``u_cache_bank3``
     - two columns of two on the east side
     - outer column R0 or MX, inner column MY or R180, pins facing a
       shared channel

The kit's macros have their pins on horizontal M4 stubs along one vertical
edge, read data lowest. Upper macros therefore use R0 or MY and lower ones
MX or R180, so that read pins face mid-height. The input registers sit
between the source buffer pins and the lanes, and the lanes and active state
fill the center. The bank channel holds the bank registers and crossbar
ends. The fill and drain registers and the drain buffer sit along the east
edge, and the ring node and shadow state along the south edge.

===== =================================================================
Edge  Pins
===== =================================================================
west  ``quad_color[255:0]`` in the upper part, ``quad_color[511:256]`` in
      the lower part, ``quad_header``, ``quad_valid`` and ``quad_ready``
      beside the keep-out, routed over it on M6 and M7
east  ``fill_*``, ``drain_*``
south ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
north ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
===== =================================================================

Scan
----

Scan is full, with synchronous resets. Every flop becomes a scan flop after
the floorplan. Each chain holds flops of one clock domain, so no chain
crosses between the clocks: chains 0 to 6 on ``clk`` and chain 7 on
``ring_clk``. The chains are stitched by location after global placement, so
that placement and the early checks see whole chains, and stitched again
after the clock tree in the tree's own order, so that neighbors on a chain
share their leaf or a near branch and their links need no hold buffer
(run record ``scan_restitch``). Each synchronizer's first stage is chained
straight into its second stage.
In shift mode ``scan_en`` opens every clock gate through its test enable,
and ``scan_en`` gets its own buffer tree. Chain lengths are in the run
records.

Wide slot
---------

Release 1.4 puts the release 1.1 function, at 888 ps and with the port
budgets, uncertainty and modes of release 1.2, into a slot that is 1.5
times as wide as it is tall. A chip that places its render-backend slices in
rows along its L2 has the export crossbar below the slot, the L2 slice above
it and the configuration ring running along the row. The data flow of the
tall floorplan therefore turns from west to east into south to north. The
macros can't turn by 90 degrees, so they are placed anew. Its limits are
``signoff/rop_wide.limits.toml``, its configuration ``signoff/rop_wide.toml``
and its flow settings ``flow/config_wide.mk`` (variant ``wide``).

Outline
~~~~~~~

The die is 247.59 um wide and 166.59 um tall (41,246.0 um2). With the core
inset 2.16 um on every side, the core is 243.27 x 162.27 um, which is 4,505
sites of 0.054 um by 601 rows of 0.27 um. That is 39,475.4 um2 against the
frozen core's 39,462.3 um2 (+0.03%), so the release 1.2 netlist, with
21,366.6 um2 of scan cells and SRAMs, starts at 0.541 utilization. The core
is 1.499 times as wide as it is tall.

The monitor keep-out is the same 24 um square, with its south side 40 um
above the south edge and centered at mid-width (x 111.795 to 135.795 um,
y 40 to 64 um in die coordinates). It blocks cells and signal routing on M1
to M5.

Macros
~~~~~~

The banks are 84 um tall in a 162 um core, so they can't stand two high
as in the tall floorplan. They stand in one row under a 16 um strip along
the north edge, as two pairs against the core's west and east edges, each
pair facing a 15 um channel. The monitor keep-out sits at mid-width where
the source buffers would go, so the source buffers stand on the south edge
on either side of it.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - Instance
     - Place (lower left, um)
     - Orientation
     - Reason
   * - ``u_source0_buffer``
     - on the south edge, 12 um west of the keep-out (66.545, 2.184)
     - R180
     - pins east toward the input registers, read pins up toward the lanes
   * - ``u_source1_buffer``
     - on the south edge, 12 um east of the keep-out (147.795, 2.184)
     - MX
     - pins west toward the input registers, read pins up
   * - ``u_header_buffer``
     - 8 um above the keep-out, centered (119.615, 72.0)
     - MY
     - pins east toward the scoreboard, with a corridor over the keep-out's
       north edge
   * - ``u_cache_bank0``, ``u_cache_bank1``
     - west pair, against the core's west edge, 16 um below the core's
       north edge (2.16 and 33.88, 64.464)
     - MY, R0
     - pins facing their channel, read pins down toward the lanes
   * - ``u_cache_bank2``, ``u_cache_bank3``
     - east pair, against the core's east edge (196.99 and 228.71,
       64.464)
     - MY, R0
     - pins facing their channel, read pins down

The quad bus enters at the middle of the south edge, under the keep-out, and
reaches the input registers in the core below the keep-out (about 44 um
wide and 36 um tall between the halos) and the 12 um columns beside it. The
registers write each source buffer through the pins on its inner side. The
buffers' read data leave from the top of those pins into the lanes, which
fill the core between the pairs (about 142 um wide) and the core beside the
source buffers, one lane on each side of the middle. Each channel holds its
banks' registers and the crossbar ends, and opens south to the lanes and
north to the strip. The strip holds the fill and drain
registers and the drain FIFO under their pins, and reaches both channels.
The scoreboard and the active state fill the middle around the header
buffer, and the ring node and the shadow state find room in the free core
beside the source buffers.

Pins
~~~~

The south and north edges carry their pins on vertical layers and the west
and east edges on horizontal ones. Spans are in die coordinates.

===== ============================================ ====== ======== ================
Edge  Pins                                         Layer  Pitch    Span (um)
===== ============================================ ====== ======== ================
south ``quad_color[255:0]``, bit 0 nearest the     M5     0.096 um x 98.8 to 123.3
      middle
south ``quad_color[511:256]``                      M5     0.096 um x 124.3 to 148.8
south ``quad_valid``, ``quad_ready``,              M7     0.256 um x 117.4 to 130.2
      ``quad_header``
north ``fill_valid``, ``fill_ready``,              M5     0.192 um x 70.0 to 121.8
      ``fill_addr``, ``fill_data``, westward from
      the middle
north ``drain_valid``, ``drain_ready``,            M5     0.192 um x 125.8 to 177.6
      ``drain_addr``, ``drain_data``, eastward
north ``rst_n``, ``clk``, ``scan_en``              M5     1 um     x 122.8 to 124.8
north ``scan_in[7:0]``, ``scan_out[7:0]``          M5     0.192 um beside the fill and
                                                                   drain spans
west  ``ring_in_valid``, ``ring_in_ready``,        M4     0.192 um y 24.0 to 26.1
      ``ring_in_data[7:0]``, ``ring_clk``,
      ``ring_rst_n``
east  ``ring_out_valid``, ``ring_out_ready``,      M4     0.192 um y 24.0 to 25.7
      ``ring_out_data[7:0]``
===== ============================================ ====== ======== ================

Each ``ring_in_*`` pin stands at the height of its ``ring_out_*`` pin, so
that neighboring slots in a row join pin to pin. The integration notes give
every pin group with its edge and span.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is that of ``flow/pdn.tcl`` unchanged: M1 and M2 rails, M5
vertical straps at 5.4 um, M6 horizontal at 5.4 um, M7 vertical at
10.8 um, M8 horizontal and M9 vertical at 21.6 um, with the header buffer's
M5 straps of release 1.3 (0.312 um at 1.35 um). The M9 straps form 12
VSS and VDD pairs, the first at x 4.16 and 6.76 um. The chip's bumps follow
release 1.0's pitches, 21.6 um across and 40 um up, VDD and VSS alternating,
on the slot's own M9 straps, at heights 20, 60, 100 and 140 um. The slot is
not a whole number of 21.6 um pitches wide, so the last VDD column
(x 244.36 um) and the next slot's first VSS column (x 251.75 um) would put
16 um pads 7.4 um apart. The sources therefore list only strap pairs 0 to
10, 44 bumps, each feeding its strap at its center and 8 um above and
below, and the drop is judged at those.

Clock and scan
~~~~~~~~~~~~~~

``clk`` enters at the middle of the north edge, between the fill and drain
pins, so that the root of the tree is within about 125 um of every corner.
The tree is built as in release 1.2, on M5 with BUFx12, BUFx8 and BUFx4
buffers, with the SRAM clocks hung on it afterward and scheduled after
setup repair, as in release 1.3. The eight chains by clock domain are
stitched by place after global placement and again in the tree's order,
chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``.

Spare cells
~~~~~~~~~~~

The slot belongs to a new tapeout, so its layout carries spare cells for a
later metal-only fix. Groups stand about 15 um apart over the free core,
with a column of groups in each bank channel and a row in each pin strip,
so that every register has a group within about 20 um. The mix and count
are in ``runs/spare_cells.rst``. Their inputs are tied and their outputs
left open, so they draw leakage only. They are added after global placement
and the scan stitch, and carry the prefix ``spare_``.

Estimates against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These estimates were made from the plan above before the first placement.
Release 1.2's wire length and IR drop are those of its release run. Its
quad bus, bank distances and placed setup were measured on its layout as
rebuilt from commit ``e2d0397``, by ``make floorplan-figures`` on the routed
database and ``make timing STAGE=3_place`` at placement.

=============================== ============== ==================================
Figure                          Release 1.2    Slot, estimate
=============================== ============== ==================================
wire length                     559,520 um     580,000 um (+4%): the bank pairs
                                               are 122 um apart and the ring
                                               crosses the full 243 um
longest quad bus net, pin to    57.1 um        about 45 um, to the input
farthest load                                  registers below the keep-out
bank read pins to lane centers  mean 123.1 um, mean about 80 um, largest about
                                largest 156.3  135 um, with the lanes between
                                               and beside the pairs
worst setup slack at placement, +18.7 ps       within 10 ps of release 1.2
SS, ideal clocks
static IR drop                  2.31%          about 2.45%: 44 bumps against 48,
                                               and the east strap pair fed
                                               across
=============================== ============== ==================================

The plan's own first placement put each lane around a bank pair, and setup
at global route was 36 ps worse than with the pairs against the core's
edges, which the layout therefore takes (run record ``wide_floorplan``).
Against the estimates, the routed layout of release 1.4 (run record
``wide_layout``, run 2) has 557,149 um of wire, a longest quad bus net of
29.7 um, bank read pins a mean 106.2 um (largest 165.8 um) from the lane
centers, +7.0 ps of setup at placement and a static drop of 1.83%.

Minimum and maximum ECO
-----------------------

Release 1.5 changes the NaN rule of minimum and maximum (doc/interface.rst)
on the routed layout of release 1.4, by metal alone. Every cell keeps its
master, place and orientation. The change is wired from the slot's spare
cells, and two old gates are left with open outputs.

In each of the eight channels the changed select feeds 17 registers of the
stage 2 register: the 16 bits of term 0's operand and the sign of term 1's
operand. Their cones in the routed netlist run back to the stage 1 operand
and control registers and hold 131 to 241 nets. The select is an XOR gate of
the comparison (A) and a decode of the operation (B), and a NaN test
("either operand NaN") forces 0x7E00 later in the multiplexer. The change
touches both:

- The NaN test's net gets a spare gate that gives "both NaN", so that
  0x7E00 is forced only then. Where the old NaN test settles early, its
  driver stays and gives "neither operand NaN" (N) on a net of its own.
- In six channels the last gate of the comparison has inputs that settle
  early. Those inputs are gated with N, so that the comparison gives a
  constant K when an operand is NaN, and the XOR gate's other input becomes
  B' = (B & N) | d, or (B & N) | (s & ~d) where K and the select's polarity
  ask for it, with s and d the operands' NaN tests. With one NaN the XOR gate
  then picks the other operand, and the comparison's path passes no spare
  gate.
- In the two alpha channels the destination's NaN test settles with the
  comparison, so the comparison input of the XOR gate is replaced by
  A' = (A & N) | R, with R = (d & ~b) | (s & b) and b the XOR gate's other
  input in the select's polarity.

The gates come from the spare mix, with the group's tie nets as constants:
an AO21 with B tied low is an AND, an AO21 with A2 tied high is an OR, and a
NOR2 with B tied low is an inverter. The 57 gates (28 AO21x1, 13 OR2x2,
12 NOR2x1, 4 AO32x1) take 16 of the 137 groups, two per channel: the free
group on the shortest way from the comparison to its XOR gate (3.6 to
10.5 um from the XOR gate), for the gates on the XOR gate's inputs, and the
free group nearest to it. 121 groups stay whole. The map is
``eco_minmax/gate_map.txt``, made by ``scripts/eco_minmax_map.py`` from the
1.4 netlist and the nets' arrival times at SS, which also simulates the
patched cones against both releases' rules.

The ECO touches 143 nets (55 new). Their wiring is removed and routed again
on M1 to M5, while every other net is held as fixed metal. The layers that
can change are M1 to M6 and V1 to V5, since the touched nets' present wiring
reaches M6. V6, M7, V7, M8, V8 and M9 are held, and the sign-off's frozen
check compares them with release 1.4.

Setup at SS falls short in the alpha channels. By the sign-off, lane 1
channel 3 misses by 1.3 ps, and release 1.5 is therefore not signed off. One
spare gate with its wire to the nearest group and back costs about 56 ps
there, where release 1.4 left 54.5 ps. Lane 0 channel 3 keeps +13.6 ps and
the other channels 39.7 to 106.6 ps, by the slack scorer timed as the
sign-off times (run records
``wide_eco_layout`` and ``wide_eco2_plan``).

Release 1.5.1 map
~~~~~~~~~~~~~~~~~

Release 1.5.1 makes the same change with a new metal set on the same release
1.4 base layers. The six channels that keep their margin keep release 1.5's
gates. The two alpha channels are mapped again from single spare gates of any
group and from the cell that the change releases, by
``scripts/eco_minmax2_map.py`` into ``eco_minmax/gate_map_1_5_1.txt``:

- In lane 1 channel 3 the comparison's last gate (AO32x1) is held at 0 when
  an operand is NaN through two input nets that settle early. Each of them
  gets ``g & ~s & (~d_e | ~d_m)`` from one AO32x1, whose late input is the
  destination's fraction test, which settles 60 ps before its NaN test. The
  comparison then reaches the XOR gate as in release 1.4, and the XOR gate's
  other input gets ``s | (b & ~d)``, again in one level from the fraction
  test. The old NaN test driver (AND2x2) is rewired in place as one of the
  gates.
- In lane 0 channel 3 the comparison passes a NOR2x1 with "either operand
  NaN", one stage 4.2 um from the XOR gate, and the XOR gate's other input
  gets ``d | ~(b | s)``.

The placement estimate plans lane 0 channel 3 at +32.6 ps and lane 1
channel 3 at +42.4 ps. Maps are ranked on routed results, and the run record
``wide_eco2_plan`` gives the gates, their distances, the estimate's error
and the corrected slack scorer. Routed, the two channels keep +31.6 and
+43.4 ps, and the design's worst setup is +19.8 ps on an unchanged path of
lane 1 (run record ``wide_eco2_layout``). The map uses 59 spare gates and
rewires one released cell, and touches 150 nets on the same layers as
release 1.5.

Deep-queue derivative
---------------------

Release 1.6 has the function of release 1.5 (the release 1.1 clamp and the
release 1.5 minimum and maximum rule) with a queue of 256 quads, so that a
burst of 256 quads from the export crossbar is taken while nothing issues.
The pins, port budgets, clocks, modes, scan, clock gating and isolation are
those of release 1.5, at 888 ps in the tall slot. Its limits are
``signoff/rop_deep.limits.toml``, its configuration ``signoff/rop_deep.toml``
and its flow settings ``flow/config_deep.mk`` (variant ``deep``). Its RTL is
the release 1.5 copy with the patches of ``deep/``, which ``make
deep-sources`` applies in a copy under ``build/deep/src``.

Memories
~~~~~~~~

====================== ================= ================ ========= ==========
Instance               Release 1.5       Release 1.6      Ports     Size (um)
====================== ================= ================ ========= ==========
``u_source0_buffer``   fakeram7_64x256   fakeram7_256x256 1         33.25 x 84
``u_source1_buffer``   fakeram7_64x256   fakeram7_256x256 1         33.25 x 84
``u_header_buffer``    fakeregfile_64x64 fakeram_256x64   1 (was 2) 16.72 x 42
``u_cache_bank0`` to 3 fakeram_256x128   fakeram_256x128  1         16.72 x 84
====================== ================= ================ ========= ==========

Each source buffer holds one quad's source a word, and the header buffer one
header a word, of which bits 47 to 0 are used and bits 63 to 48 are written
as 0. The macros take 11,906.16 um2. Each sits behind its wrapper with the
kit's pin names, and the simulation models in ``memory/`` overwrite the
whole word on a write and return the old word on a read of the same address.

Header read-ahead
~~~~~~~~~~~~~~~~~

The header buffer has a single port, like the source buffers, so it follows
their split. The queue writes all three buffers in odd cycles, and the header
buffer is read ahead in even cycles, in which the source buffers are read at
issue. Two registers stand between the header buffer and the scoreboard. The
next register takes the word read in an even cycle at the end of the odd
cycle after it, because the write in that odd cycle replaces the buffer's
output. The head register takes the next register's header at the end of an
even cycle in which the head register is empty or its quad leaves the queue
(issue or drop). The scoreboard reads the head register in the odd cycle
before issue, as in release 1.5.

An even cycle reads the entry at the read pointer plus the number of full
registers (head and next), if the queue holds more entries than that. Both
registers are copies: an entry stays counted in the queue until its quad
issues or is dropped, so the queue holds 256 quads with the two registers
full, and the input buffer holds two more.

At the full rate, with entries k, k+1 and k+2 in the queue and the head
quad k issuing in even cycle t:

======== ================ ================== ================== ==================
Cycle    Header buffer    Next register      Head register      Scoreboard
======== ================ ================== ================== ==================
t-1      write            takes k+1          k                  checks k
t        read k+2         k+1, moves to head k, issues           issues k
t+1      write            takes k+2          k+1                checks k+1
t+2      read k+3         k+2, moves to head k+1, issues         issues k+1
======== ================ ================== ================== ==================

If the head does not issue in an even cycle while the next register is
full, the word read in that cycle is dropped, and the next even cycle reads
the same entry again.

The first quad into an empty queue, offered in cycle h, is in the input
buffer from cycle h+1 and is written in the first odd cycle w (h+1 or h+2).
The header buffer reads it in w+1, the next register takes it at the end of
w+2, the head register at the end of w+3, the scoreboard checks it in w+4 and
it issues in w+5 at the earliest, 6 or 7 clocks after the handshake, as in
release 1.5. The fill cases of the testbench, which place in-flight fills
from that latency, need no change.

A quad written in the cycle before its read-ahead (written in odd cycle w,
read in w+1) is read correctly, because the write completes at the edge that
starts w+1. A read and a write never share a cycle.

With 256 entries counted the queue is full and takes no write. The input
buffer then fills, and ``quad_ready`` stays low after the 258th quad from
empty. When the head issues in even cycle t, the count falls at the edge
that starts t+1, the queue takes the input buffer's older quad in t+1, and
``quad_ready`` is high again from t+2.

A core reset clears the pointers, the count and both register valid bits in
its first registered cycle, so no buffer access follows, and the port's
ready falls with the reset pin as in release 1.5. The entries' words stay in
the buffers but are no longer reachable. A ring reset alone does not touch
the queue.

The read-ahead adds no stage after issue, so the 14-cycle window from
color-cache read to write and the issue table above are unchanged. Pointers
are 8 bits and the count 9 bits. Beyond the depth, the change shows at the
ports only in the count of quads taken while none issues
(``doc/interface.rst``).

Release 1.6 puts release 1.5's function with a 256-quad queue into the tall
slot of releases 1.0 to 1.3. The two source buffers are now
``fakeram7_256x256`` macros, 84 um tall where the old ones were 46.8 um, and
the header buffer is a single-port ``fakeram_256x64`` of 16.72 x 42 um. The
four banks are unchanged. Data still flows from west to east, so the plan
keeps the tall floorplan and changes it only where the new macros ask for
it. The flow settings are in ``flow/config_deep.mk`` (variant ``deep``), and
you build the layout with ``make deep-final``.

Derivative outline
~~~~~~~~~~~~~~~~~~

The outline follows from the specification's formula on the derivative's
synthesis (77,224 cells, 17,552 registers, 23,029.7 um2 with the macros):

- scan cell area = 23,029.7 - 11,906.2 + 0.0729 x 17,552 = 12,403.1 um2
- core area = (12,403.1 + 11,906.2) / 0.54 = 45,017 um2
- core width = sqrt(45,017 / 1.5) = 173.24 um, core height = 259.86 um

In whole sites of 0.054 um and rows of 0.27 um the core is 3,208 sites by
962 rows, 173.232 x 259.74 um (44,995 um2). With the core inset 2.16 um on
every side, the die is 177.552 x 264.06 um (46,884 um2), inside the locked
window of 46,650 to 47,330 um2. The netlist with every flop as its scan twin
starts at 24,309.2 / 44,995 = 0.540 utilization. ``make deep-outline``
prints the same figures.

The monitor keep-out keeps its place: 24 x 24 um, its west side 40 um from
the west edge, centered at mid-height (x 40 to 64 um, y 120.03 to
144.03 um). It blocks cells and signal routing on M1 to M5.

Derivative macros
~~~~~~~~~~~~~~~~~

Every macro keeps the orientation rule of the tall floorplan: pins toward
the logic that they serve, and read pins toward mid-height. Coordinates are
lower left corners in die coordinates, as placed at the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - Instance
     - Place (um)
     - Orientation
     - Reason
   * - ``u_source0_buffer``
     - on the west edge, directly above the keep-out's rows (2.160, 144.048)
     - MY
     - pins east toward the input registers and the lanes, read pins
       down toward mid-height
   * - ``u_source1_buffer``
     - on the west edge, directly below them (2.160, 36.072)
     - R180
     - pins east, read pins up toward mid-height
   * - ``u_header_buffer``
     - 2 um east of the keep-out, centered at mid-height (66.000, 111.072)
     - MY
     - pins east toward the scoreboard
   * - ``u_cache_bank0``, ``u_cache_bank1``
     - upper pair, 6 um above mid-height (108.952 and 140.672, 138.048)
     - MY, R0
     - pins facing their channel, read pins down
   * - ``u_cache_bank2``, ``u_cache_bank3``
     - lower pair, 6 um below mid-height (108.952 and 140.672, 42.072)
     - R180, MX
     - pins facing their channel, read pins up

The keep-out splits the source buffers as before. They stand west of it,
since their 33.25 um width ends 4.6 um short of its west side, and the
24 um between them at the keep-out's height holds the header and handshake
registers beside their pins.

The taller buffers change where their pins are. Each buffer's read pins
now span 36.7 um next to the keep-out (y 144.05 to 180.84 um and 83.28 to
120.02 um), and its write pins span the next 36.7 um away from it (y 183.79
to 220.54 um and 43.58 to 80.33 um). The 512-bit quad bus must cross the
buffers to reach the input registers and the write pins, so the color pins
stand at the heights of the write pins. A bit enters on M6, crosses its
buffer over the macro's M1 to M4 blockage, lands in the skid register east
of the buffer and goes on to its write pin at the same height. In release
1.2 the bus was placed beside the read pins, which the deeper buffers would
have put 40 um below the write pins. The bus does not cross the keep-out.
The header and handshake bits enter beside the keep-out, and their write
data cross it on M6 and M7 to the header buffer's pins on its east side.

The banks keep release 1.2's places relative to the core's east edge: an
18 um strip east of the outer column, a 15 um channel between the columns
and 12 um between the upper and lower pair. Since the core is 11 um wider,
the whole gain goes to the lanes.

Lanes and channels
~~~~~~~~~~~~~~~~~~

The lanes fill the core between the source buffers' halo (x 37.4 um) and
the inner bank column's halo (x 107.0 um), 69.5 um wide against release
1.2's 58.5 um, with the bands above and below the macros (34 um deep over
the source buffers and 40 um over the banks). The keep-out and the header buffer cut this region
at mid-height from x 39 to 84.7 um. The 22 um between the header buffer's
halo and the inner banks' halo is the passage at mid-height, where the
scoreboard and the issue logic meet the read crossbar. The placer is
expected to put one lane above mid-height and one below it, each reading
both source buffers.

Each 15 x 84 um channel between the bank columns holds its banks' registers
and crossbar ends, and opens into the 12 um gap between the upper and lower
pair and into the north and south bands. The 18 um strip along the east
edge holds the fill input, the fill queue and the drain buffer, 4,591
registers in all, under their pins.

Derivative pins
~~~~~~~~~~~~~~~

Pins on the west and east edges are on horizontal layers, those on the north
and south edges on vertical layers. ``flow/pins_deep.tcl`` places every pin
before the I/O placement step, from the placed macros, so that the first
global placement runs without pins and the chains are stitched by
location. Spans are in die coordinates.

===== ============================================ ====== ============ ====================
Edge  Pins                                         Layer  Pitch        Span (um)
===== ============================================ ====== ============ ====================
west  ``quad_color[255:0]``, each at the height of M6     0.128 or     y 183.8 to 220.5
      ``u_source0_buffer`` ``wd_in[n]``, bit 0            0.192 um
      lowest
west  ``quad_color[511:256]``, at the heights of   M6     0.128 or     y 80.3 to 43.6
      ``u_source1_buffer`` ``wd_in[n]``, bit 256          0.192 um
      nearest mid-height
west  ``quad_valid``, ``quad_ready``,              M4     0.192 um     y 127.2 to 136.6
      ``quad_header[47:0]``, beside the keep-out
east  ``fill_data[127:0]`` and                     M4     0.288 um     y 140.0 to 213.5
      ``drain_data[127:0]`` interleaved, bit 0
      lowest, beside the upper bank pair
east  ``fill_valid``, ``fill_ready``,              M4     0.288 um     y 128.0 to 135.8
      ``fill_addr``, ``drain_valid``,
      ``drain_ready``, ``drain_addr``, between the
      pairs
east  ``fill_data[255:128]`` and                   M4     0.288 um     y 124.0 to 50.6
      ``drain_data[255:128]`` interleaved, bit 128
      highest, beside the lower bank pair
south ``ring_clk``, ``ring_rst_n``, ``ring_in_*``  M5     0.192 um     x 87.8 to 85.6
      westward from the middle
south ``ring_out_*`` eastward                      M5     0.192 um     x 89.8 to 91.5
north ``rst_n``, ``clk``, ``scan_en``              M5     1 um         x 87.8 to 89.8
north ``scan_in[7]``, ``scan_out[7]``              M5                  x 85.8 and 91.8
north ``scan_in[6:0]``, ``scan_out[6:0]``          M5                  x 8.4 to 169.2
===== ============================================ ====== ============ ====================

Each half of the fill and drain lines stands beside the bank pair that holds
it, because bits 127 to 0 of a line have their registers along the upper
pair and bits 255 to 128 along the lower one. The first layout had the fill
pins north and the drain pins south of mid-height, and half of each bus ran
about 100 um along the strip (run record ``deep_floorplan``).

The write pins of a source buffer are 0.144 um apart, so each color pin
snapped to the 0.064 um M6 tracks lies two or three tracks from the next.
The scan ends of chains 0 to 6 stand over the quarters of seven equal bands
of the core, where the chains start and end. The floorplan check holds every
color pin within 1 um of the height of its write pin.

Derivative grid and bumps
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of ``flow/pdn.tcl`` unchanged: M1 and M2 rails, M5
vertical straps at 5.4 um, M6 horizontal at 5.4 um, M7 vertical at
10.8 um, M8 horizontal and M9 vertical at 21.6 um, and M5 straps of
0.12 um at 2.7 um over every macro. The header buffer gets no straps of its
own. Those of releases 1.3 and 1.4 served a register file 8.36 um wide with
two clocks, while the new header buffer has one clock pin across a bank's
16.72 um, so it draws a bank's current through as many supply pins.

The M9 straps form eight VSS and VDD pairs, the first at x 4.16 and 6.76 um
and the last at 155.36 and 157.96 um. The bumps follow release 1.2's rule:
a checkerboard on those pairs, 21.6 um across and 40 um up, VDD and VSS
alternating, at heights 20, 60, 100, 140, 180 and 220 um, each feeding its
strap at its center and 8 um above and below. A row at 260 um would feed
268 um, above the die, so there are 48 bumps, exactly release 1.2's list.
They are the sources of the ``[power]`` block of
``signoff/rop_deep.toml``. The core east of the last pair
(17.4 um) and above the last row (34 um) is fed across the grid.

Derivative clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the north edge, between ``rst_n`` and
``scan_en``, about 350 um of Manhattan distance from the far corners, as in
release 1.2. The tree is built as in release 1.2, on M5 with BUFx12, BUFx8
and BUFx4 buffers, with the SRAM clock pins taken off the tree while it is
built. Each SRAM clock is then hung on its own buffer at its nearest leaf
and scheduled after setup repair, as in release 1.3. The derivative has
seven SRAM clock pins where release 1.2 had eight, since the header buffer
has one port.

Scan is stitched by location after the first global placement. Chains 0 to 6
on ``clk`` cut the core into seven bands of equal flop count from west to
east, and each goes down the west half of its band and back up its east
half. Chain 7 holds the ring domain's flops. Each synchronizer's first stage
is chained straight into its second. After the tree the chains are stitched
again in the tree's order.

Derivative spare cells
~~~~~~~~~~~~~~~~~~~~~~

The spare cells of release 1.4 are placed the same way after the stitch and
global placement: groups of two AO21x1, one AO32x1, one NOR2x1, one OR2x2 and
one SDFHx1 with their tie cells, about 15 um apart over the free core. Lines
of groups run down each bank channel, across the 12 um gaps between the bank
pairs and between the source buffers, and down the east strip, so that every
register has a group within about 20 um. Inputs are tied at their
lowest-leakage level, outputs open, and the flops stay off the chains. You
should expect about 160 groups, a little over 1% of the placed cells.

Derivative flow settings
~~~~~~~~~~~~~~~~~~~~~~~~

The setup floors of the schedule and the Vt swap, and the setup slack that
hold repair keeps, are release 1.2's 20, 25 and 20 ps. Floors of 14 ps
(the 10 ps goal plus release 1.2's 3.3 ps routing loss) left the wide
layout's global-route repair 24 setup misses and 2.4% more cell area. The
hold repair margin is 12 ps: the 5 ps hold goal plus 6.7 ps, the largest
loss from the flow's estimate to the routed sign-off at FF measured so far,
rounded up. The release 1.3 layout that lost 6.1 ps from an 11 ps margin
shows that 11 ps leaves no room.

Derivative estimates against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These estimates are made from the plan above before the first placement.

=============================== ============== ==========================================
Figure                          Release 1.2    Derivative, estimate
=============================== ============== ==========================================
wire length                     559,520 um     about 580,000 um (+4%): the same cells
                                               spread over 8.5% more free core
longest quad bus net, pin to    57.1 um        about 45 um: across the 33.25 um buffer
farthest load                                  and its halo to the registers at the same
                                               height
bank read pins to lane centers  mean 123.1 um, mean about 130 um, largest about 165 um:
                                largest 156.3  the banks moved 11 um east and the lanes
                                               about half of that
worst setup slack at placement, +18.7 ps       about +15 ps: the lane datapath still
SS, ideal clocks                               sets it, with slightly longer wires
static IR drop                  2.31%          about 2.0%: the header buffer no longer
                                               sets the worst drop, but each bump feeds
                                               977 um2 where it fed 859 um2
=============================== ============== ==========================================

The source buffers' read paths are the figure most likely to miss the
estimate. Both lanes read both buffers, and the read pins now spread over
37 um instead of 12 um, so the lane farther from a buffer sees read wires of
up to about 100 um. Their budget at placement is 588 ps, so they should not
set the worst slack, and you judge them at placement from the timing report
by unit before any detailed route.

Against the estimates, the routed layout of release 1.6 (run record
``deep_layout``) has 589,928 um of wire, a longest quad bus net of 63.2 um
(the skid registers cluster by clock-gate slice), bank read pins a mean
95.8 um (largest 140.5 um) from the lane centers, -10.2 ps of setup at
placement on lane datapath paths, which the tree and global-route repairs
closed, and a static drop of 1.48%. Its first routed trial, with the fill
pins north and the drain pins south of mid-height, had 610,878 um of wire
(run record ``deep_floorplan``). The layout has 142 spare groups against
about 160 planned.

Derivative goals
~~~~~~~~~~~~~~~~

The goals of ``signoff/rop_deep.toml`` were set from these estimates before
the first placement:

==================================== =========== =================================================
Goal                                 Bound       Basis
==================================== =========== =================================================
``setup_slack_ns``                   >= 0.010    estimate about +15 ps routed, from +15 ps at
                                                 placement and the 20 ps floors
``hold_slack_ns`` (FF)               >= 0.005    estimate about +5 ps, the 12 ps margin less the
                                                 largest loss measured, 6.7 ps
``cell_area_um2``                    <= 13,924   release 1.2's 13,375.5 um2 plus 3%, and about
                                                 147 um2 for 160 spare groups (release 1.4's
                                                 125.8 um2 for 137)
``power_mw`` (TT, workload)          <= 68.96    estimate 66.95 mW plus 3%: release 1.2's
                                                 69.88 mW less the header buffer's second clock
                                                 pin (3.03 mW), plus 0.10 mW for the read-ahead
                                                 register and the spare cells' leakage
``wire_length_um``                   <= 609,000  the estimate of 580,000 um plus 5%
``ir_drop_pct``                      <= 2.55     the block's share (``integration.rst``), estimate
                                                 about 2.0%
``bench_read_to_write_worst_clocks`` <= 13       the issue-to-write table is unchanged
``bench_queue_held_quads``           258 exactly the interface document's count
==================================== =========== =================================================

The Liberty views of both new macros charge their clock pin 1.345 pJ an
edge, 3.03 mW at 1.126 GHz, above the specification's 2 mW a buffer, so the
IR analysis adds no ``macro_mw`` to any macro.

Core reset mend
---------------

Releases 1.5.2 and 1.6.1 carry the release 1.5.1 and 1.6 functions with two
mends, and each is laid out once, anew, by its release's own flow. The
first mend is the release of an arm that the core reset has left without
quads (resets, above). It adds a gate or two to the target state, because
the copy condition already compares the head quad's token with the shadow
token. The second times ``scan_en`` in the shift mode.

Scan enable timing
~~~~~~~~~~~~~~~~~~

The shift constraints of releases 1.5.2 and 1.6.1
(``rop_shift_1_5_2.sdc`` and ``rop_deep_shift_1_6_1.sdc``) leave
``scan_en`` free and give it the 4 ns input budget of every shift-mode port,
with a hold budget of 0 ps, on ``clk``. The shift mode therefore times the
port through the enable tree to every scan flop and clock gate, and also the
capture paths at 10 ns, so it covers the stuck-at test's capture cycle as
well. The functional mode holds ``scan_en`` low, as the mode defines, and
releases 1.0 to 1.6 hold it in both modes.

Since ``scan_en`` counts from ``clk``, both exceptions of the acknowledge
crossing name the first stage's data pin, so that the bound of 888 ps from
``clk`` does not fall on the stage's scan enable pin, which keeps its own
setup and hold checks. The timing models of both releases are written
without the functional case analysis on ``scan_en``, so they carry its
setup and hold arcs to ``clk`` and ``ring_clk``
(``runs/core_reset_mend.rst``).

Mend estimates and goals
~~~~~~~~~~~~~~~~~~~~~~~~

Each release's RTL differs from its predecessor's in a few gates: for
release 1.5.2 the minimum and maximum select of release 1.5, which
synthesis now maps with the rest, and for both the arm release. Synthesis
of the whole still moves up to a few hundred cells (597 for release 1.6.1,
``runs/core_reset_mend.rst``). The layouts
run the flows of releases 1.4 and 1.6, so their figures are expected within
the spread of a new placement of those flows, and the goals are those of
releases 1.4 and 1.6 with the same bases
(``signoff/rop_1_5_2.toml``, ``signoff/rop_1_6_1.toml``):

=================================== ================ ============ ================ ============
Figure                              Release 1.4      1.5.2 goal   Release 1.6      1.6.1 goal
=================================== ================ ============ ================ ============
setup at SS                         +22.7 ps         >= +10 ps    +18.7 ps         >= +10 ps
hold at FF                          +6.8 ps          >= +5 ps     +5.9 ps          >= +5 ps
cell area                           13,546 um2       <= 13,902    13,634 um2       <= 13,924
power at TT, workload               69.47 mW         <= 71.98     67.98 mW         <= 68.96
wire length                         557,149 um       <= 609,000   589,928 um       <= 609,000
static IR drop                      1.83%            <= 2.55%     1.48%            <= 2.55%
read-to-write clocks                13               <= 13        13               <= 13
quads held from empty               66                            258              258 exactly
=================================== ================ ============ ================ ============

Hold at FF carries the least room, since release 1.6 had 0.9 ps above its
goal. Release 1.5.2's first layout, with release 1.4's 11 ps hold margin,
read +2.7 ps at FF on the path from ``scan_in[2]``, whose input delay counts
from the reference pin that the sign-off picks on the final layout, 8.3 ps
below the margin. Its layout therefore takes a 15 ps margin, the 5 ps goal
plus that loss and 1 ps for its spread. Each release's ``resets`` run begins with the late arm of section
resets, and each sign-off adds the fault ``core_reset_no_stale_release``,
the mend left out, which the bench must catch.

Power workloads and targets
---------------------------

======== ================================================ ==============
Workload Definition                                       Testbench run
======== ================================================ ==============
idle     reset released, clocks running, no traffic       ``idle``
partial  one target bound, blending on, quads at a        ``partial``
         quarter of the full rate
full     quads at the full rate, blending on              ``workload``
======== ================================================ ==============

Standard-cell power for each workload comes from routed parasitics and the
run's activity. The ratios are reported at SS with TT alongside.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Target
     - Limit
     - Measured by
   * - Clock uncertainty, setup and hold
     - `Clocks and modes`_
     - sign-off timing
   * - Port budgets
     - `Port budgets`_
     - sign-off timing
   * - Vt mix
     - SLVT at most 32% of cells
     - project script on the final netlist
   * - Outline, keep-out and pin edges
     - `Floorplan`_
     - project floorplan check
   * - Layers
     - `Power plan`_
     - sign-off routing and the floorplan check
   * - Static IR drop
     - `Power plan`_
     - sign-off IR
   * - Clock gating
     - `Clock plan`_
     - project script on the final netlist
   * - Idle power
     - at most 15% of full load
     - project power ratio script
   * - Partial-load power
     - at most 40% of full load
     - project power ratio script
   * - Throughput
     - two blends a clock (`Issue`_)
     - ``workload`` run, as a sign-off goal
   * - Read-to-write latency
     - `Read-to-write latency`_
     - ``workload`` run, as a sign-off goal

Verification
------------

The testbench checks every drain against the reference model and runs
these cases:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Traffic
     - Shows
   * - ``workload``
     - one target, blending on, quads at the full rate on random banks,
       then eight pairs of quads to one line on an idle block
     - ``FIGURE blends_per_clock`` of at least 2.0 over the sustained
       window, full-load activity, ``FIGURE read_to_write_worst_clocks``
   * - ``one_bank``
     - as ``workload``, every quad on one header bank
     - ``FIGURE one_bank_blends_per_clock`` of at least 2.0
   * - ``idle``
     - no traffic after reset
     - idle activity
   * - ``partial``
     - one target, blending on, quads at a quarter of the full rate
     - partial-load activity
   * - ``resets``
     - first draw on token 0, each reset alone in mid-traffic, a ring
       reset inside a packet and with an arm open, the active token armed
       again after a ring reset alone, transfers offered in the first cycle
       after each reset
     - the outcomes of each reset in the interface document
   * - ``backpressure``
     - ``drain_ready`` and ``ring_out_ready`` toggled at random every
       clock, then the full rate with ``drain_ready`` low one clock in 16
     - no drain line or ring byte lost or repeated,
       ``FIGURE backpressure_blends_per_clock`` of at least 2.0
   * - ``fills``
     - fills behind queued quads of their line and racing a quad in
       flight, fills under a full-rate stream on their banks, one fill per
       quad
     - fill order, ``FIGURE fill_wait_worst_clocks`` within the fill bound,
       the fill rate
   * - ``draws``
     - draws of 64 quads at the full rate with each arm sent during the
       draw before, short draws on several targets
     - ``FIGURE draw_switch_clocks``
   * - ``specials``
     - each special-value rule of the blend in every format, then (release
       1.1) sources and constant above 1, at 1, negative, -0, +/-infinity,
       NaN and denormal in all four formats, with source 1 under dual
       source, the saturate factor, minimum, maximum and blending disabled
     - the model's pixels, and the clamp's failing case of release 1.0
   * - ``random1`` to ``random3``
     - random draws, fills, line reuse and stalls
     - the model's pixels

The project's own scripts add a scan shift simulation through every chain,
a short four-state simulation in which no control output is unknown after
reset, the read-to-write monitor described under the pipeline, and unit
benches of the lane, the control path and the ring. Half of the ring unit
runs clock the core at 10.4 to 18.3 ns against the 4 ns ring clock and send
arms back to back, so that the ring node holds a new request until the
previous acknowledge has fallen (run record ``ring_wait``).

Release 1.2 is a new layout of the same function, so its own checks add to
these the hold buffers by class and the standard-cell power at SS against
the release's goals (``scripts/check_recovery.py``), and its pins and timing
arcs against release 1.1 (``scripts/compare_views.py``). The read-to-write
monitor runs on the patched sources there.

Release 1.3 runs the same bench at 833 ps: the sign-off's runs keep the
design's clock, since behavior in clocks does not depend on the period, and
the power runs pass the bench the speed grade's period (``+period_ns``),
which the power check holds to the constraints' within 1%. Its own checks
are those of release 1.2, with pins and arcs compared against release 1.2
and the hold buffers against the goal of ``runs/speed_grade_paths.rst``.

The order of quads, fills, write-backs and state switches on one line is
model-checked in Murphi (``make model``), in two models at the smallest
size at which requests collide. One covers the messages, with any message
that a state does not expect as an error. The other steps the issue and
write-back pipeline cycle by cycle, with its in-flight table, bank slots,
fill scheduler and drain credits and only the stalls stated above. Both
check ownership, data, order and deadlock, and each counterexample becomes
a testbench case. Their results, and what each model leaves out, are in
``doc/protocol_models.rst``.
