Integration
===========

The chip carries 48 ``rop`` slices side by side, for 96 pixels a clock. Each
slice takes quads from the shader export crossbar on its west edge, trades
lines with its own L2 slice on its east edge, and sits on the configuration
ring along its south edge. Clocks, resets and scan enter on the north edge.
The ports and their behavior are defined in the interface document
(``interface.rst``), and the plan behind them in the specification
(``spec.rst``).

Unless a figure names another run, the figures below come from the third
whole sign-off (``runs/signoff_third.rst``) on the routed layout of commit
``407de1c``. The hand-off views are built from the same layout.

Outline and pins
----------------

The die is 166.536 x 247.59 um (41,232.6 um2), with its origin at the lower
left corner and the core 2.16 um inside each edge. Pins sit on the die edge.
Positions are measured along the edge from the origin.

============================== ====== ======= ==========================
Pins                           Edge   Layer   Position (um)
============================== ====== ======= ==========================
``quad_color[255:0]``          west   M6      y 136.8 to 169.4
``quad_color[511:256]``        west   M6      y 78.2 to 110.8
``quad_header``,               west   M4      y 117.6 to 122.3
``quad_valid``, ``quad_ready``
``fill_*``                     east   M4      y 0.8 to 246.7
``drain_*``                    east   M4      y 27.6 to 215.0
``ring_in_*``, ``ring_out_*``, south  M5      x 73.2 to 80.9
``ring_clk``, ``ring_rst_n``
``clk``, ``rst_n``             north  M5      x 98.2 and 138.0
``scan_en``, ``scan_in``,      north  M5      x 28.6 to 164.1
``scan_out``
``VDD``, ``VSS``               top    M9      straps across the die
============================== ====== ======= ==========================

``quad_color`` bit n of source 0 sits 1.0 + 0.128 n um above the keep-out's
top edge, and bit n of source 1 as far below its bottom edge. The LEF
abstract gives every pin's exact shape.

Clocks
------

``clk`` runs at 888 ps (833 ps in the release 1.3 speed grade, below), and
``ring_clk`` at 4 ns, asynchronous to it. In scan
shift both clocks run at 10 ns with ``scan_en`` high. Each clock has its own
tree from its pin. Balance your clock to the block's pin with these insertion
delays, the mean arrival at the block's registers from its clock pin:

=============== ========= ========= ========= ==============================
Clock           SS        TT        FF        Skew at registers (SS)
=============== ========= ========= ========= ==============================
``clk``         319 ps    234 ps    185 ps    46 ps
``ring_clk``    202 ps    143 ps    110 ps
=============== ========= ========= ========= ==============================

The port registers are within 25.1 ps of the mean arrival. The SRAM clock
pins hang on the register tree, at the depth of the nearest register leaf.

The two clocks meet only in the arm handshake. The ring node raises a level
request that a two-flop synchronizer samples on ``clk``, and the core answers
with a level acknowledge that a two-flop synchronizer samples on
``ring_clk``. The shadow state that the core copies holds still from the
request until the acknowledge. The ring clock period must be more than three
core clock periods (2.67 ns at 888 ps). Every
slice on the ring must get the same ``ring_clk``, because the ring hops
between slices are timed on it.

Port budgets
------------

============================== ============ ==================================
Ports                          Clock        Outside budget (func)
============================== ============ ==================================
``quad_*``                     ``clk``      470 ps in and out
``fill_*``, ``drain_*``        ``clk``      330 ps in and out
``rst_n``                      ``clk``      444 ps in
``ring_in_*``, ``ring_out_*``  ``ring_clk`` 1.6 ns in and out
``ring_rst_n``                 ``ring_clk`` 1.6 ns in
``scan_in``, ``scan_out``      both         355 ps in and out on ``clk``,
                                            1.6 ns on ``ring_clk`` (chain 7)
============================== ============ ==================================

Budgets count from the mean clock arrival at the block's registers, which is
the insertion delay above. The hold budget of every input is 0 ps from that
arrival. Drive every input with no more than a BUFx4 (RVT) and load every
output with at least 5 fF, as the block was timed that way. The stand-alone
SDC of each mode in the hand-off views gives these budgets as numbers, with
the latency that they assume.

In the shift mode both clocks run at 10 ns, and every port has 4 ns in and
out and a hold budget of 0 ps. In releases 1.5.2 and 1.6.1 that includes
``scan_en``, on ``clk``, which the shift mode times through the block's
enable tree to every scan flop and clock gate, and the timing models carry
its setup and hold arcs to both clocks. Up to release 1.6 ``scan_en`` is held
in both modes, so it has no timed path and no arc in those models.

Resets
------

Both resets are active low and synchronous to their own clock. Assert both at
power-up and hold each low for at least four cycles of its own clock. Either
can be asserted alone:

- After a core reset (``rst_n``), arm again. The shadow keeps its fields, so
  an arm packet with the next draw's token is enough. Any token can be armed
  after it, the one active before the reset included, but arm the token of
  an arm that was on its way at the reset again only with that arm's state,
  because the first quad of that token may still copy the kept arm. Quads,
  fills and drains that had not left the block are lost, and lines that had
  a quad or a fill in progress must be filled again before use. In releases
  1.5.2 and 1.6.1 this holds whatever the timing of an arm that was on the
  ring at the reset. In releases 1.0 to 1.6 such an arm can be kept and hold
  the ring (``doc/interface.rst``, resets), so reset the core only while no
  arm is on its way to the slice, or reset the ring of every slice and the
  configuration source with it.
- After a ring reset (``ring_rst_n``), send the state of the last draw that
  you armed before the reset again, arm its token again, because its quads
  may be waiting for it, and go on with the next draw. The shadow is
  cleared, and the active draw carries on. Assert ``ring_rst_n`` only when no
  byte sent before it can reach the slice after it, for example for every
  slice and the configuration source together.

While a reset is low, the ports that it covers take no transfer.

Export crossbar
---------------

- Send every slice at least one quad of every draw. Where a slice has no
  pixels of a draw, send it a quad with a zero coverage mask. A slice copies
  the new state only when a quad of the new token reaches the head of its
  queue, and the ring waits for that copy.
- Give each new draw a new token. A quad bound to N targets is sent as N
  quads, one for each target.
- You need not wait for the arm before sending quads. They wait at issue
  until their token is active.

Configuration ring
------------------

The slices form a daisy chain: ``ring_out_*`` of one slice drives
``ring_in_*`` of the next. The first slice is fed by the configuration
source. The last slice's ``ring_out_ready`` must not stay low, or the chain
stops. Tie it high or return the bytes to the source.

- Send the state writes of a draw, then arm its token. Arm every draw token,
  in the order in which the crossbar sends the draws.
- After an arm, each slice takes no further ring byte until it has copied
  the shadow, so at most one draw is armed ahead of the quads in every
  slice.
- One byte passes a slice each ring clock. A full reload of eight targets is
  104 write packets (208 bytes) and a 5-byte arm, about 0.85 us.

L2 slice
--------

The L2 slice owns line allocation and misses. It must do three things:

- Count drains. Every quad with a nonzero coverage mask and a bound target
  gives exactly one drain, also when its write mask is zero, and no other
  quad gives one. Drains leave in issue order, and ``drain_addr`` carries
  the quad's target.
- Send a fill of a line only after the drains of all earlier quads of that
  line have come back. A fill that overtakes such a drain would let the old
  pixels land in the new tile.
- Allocate successive lines with alternating bank bit 0 (``fill_addr[7]``),
  and send each fill ahead of the first quad of its line. The block then
  keeps the full rate with one fill per quad. Lines that share bank bit 0
  leave a fill no free bank while quads stream, and the block holds issue to
  write it.

The target field of ``fill_addr`` is not stored. ``drain_ready`` may change in
any cycle.

Monitor keep-out
----------------

The area x 40.0 to 64.0 um, y 111.795 to 135.795 um (die coordinates) is kept
for the chip's process and thermal monitor. It holds no cell of the block and
no block signal on M1 to M5. These cross it:

- block signals on M6 and M7, among them the header and handshake wires from
  the west edge
- the block's power straps on M6 to M9

The LEF abstract leaves the area open on M1 to M5 and shows the straps that
cross it.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins, on its M9 straps. The
block has its own grid: M1 and M2 rails, straps on M5, M6 and M7, and an M8
and M9 mesh that carries power alone. The IR figure assumes bumps in a
checkerboard on the M9 strap pairs, each feeding its own net's strap at its
center and 8 um above and below it, under a 16 um pad:

======= ================================== =================================
Net     Columns (x, um)                    Bump centers (y, um)
======= ================================== =================================
VDD     6.76, 49.96, 93.16, 136.36         20, 100, 180
VDD     28.36, 71.56, 114.76, 157.96       60, 140, 220
VSS     4.16, 47.36, 90.56, 133.76         60, 140, 220
VSS     25.76, 68.96, 112.16, 155.36       20, 100, 180
======= ================================== =================================

With these feed points and the full-load activity at TT, the block's own
static drop is 2.55% of the supply (17.9 mV). The limit of 3% is shared with
the chip, so the chip's grid and bumps may add at most 0.45% up to the
block's feed points. If you feed the block at fewer points, its own drop
rises and the figure must be taken again.

At 1.2 GHz (release 1.3) the block's current rises with the clock, and the
split stays the same: the block's own drop is held to 2.55% by a goal of its
sign-off, so that the chip keeps 0.45% at the faster clock too. The 1.3
layout reads 2.24% (15.7 mV) at the same feed points, at the header buffer,
whose straps are denser than in the earlier releases; no other node reads
more than 1.63% (11.4 mV).

=================== ============ ============ ==================================
Release             Clock        Block drop   Left to the chip within 3%
=================== ============ ============ ==================================
1.0                 888 ps       2.55%        0.45%
1.2                 888 ps       2.31%        0.45% (the block is held to 2.55%)
1.3                 833 ps       2.24%        0.45% (the block is held to 2.55%)
=================== ============ ============ ==================================

Scan
----

Scan is full. Every flop is a scan flop with its scan input muxed in front of
its data input, and ``scan_en`` high selects it and opens every clock gate.
The chains invert at each flop, because the scan flop has only an inverted
output. Shift both clocks at 10 ns with ``scan_en`` high, and lower it within
its budget before each capture edge (port budgets).

======= ============ ====== ==========================
Chain   Clock        Flops  Ports
======= ============ ====== ==========================
0 to 6  ``clk``      2,374  ``scan_in[n]``,
        or 2,375            ``scan_out[n]``
7       ``ring_clk`` 878    ``scan_in[7]``, ``scan_out[7]``
======= ============ ====== ==========================

The chain listing of the hand-off views gives each chain's order for the
tester. Chains 0 to 6 follow the clock tree, so their lengths come from the
layout. The scan ports are part of the RTL's port list, and their outputs are
driven low until the chains are stitched.

Estimates
---------

The seven SRAMs are the kit's placeholder macros with typical views only.
Their timing carries a 10% derate at every corner. In the IR analysis each
one draws its Liberty power or the floor of 3 mW a bank and 2 mW a buffer,
whichever is higher. Every SRAM timing and power figure in the hand-off is
therefore an estimate, and must be taken again when production memories
replace them.

Hand-off views
--------------

``make views`` writes the views of the routed layout into ``build/views``:

============================== ===============================================
File                           Content
============================== ===============================================
``rop.gds``                    the routed block, the SRAMs as empty cells
``rop.lef``                    abstract: size, pins, and obstructions that
                               leave the keep-out open on M1 to M5 and show
                               the block's own metal above it on M6 to M9
``rop_ss.lib``, ``rop_ff.lib`` timing models at SS and FF, each written with
                               that corner alone and without driving cells
``rop.v``                      the scan-inserted routed netlist
``rop_scan_chains.txt``        each chain's ports, clock, length, polarity and
                               flop order
``rop.spef``                   parasitics of the one RC corner that the flow
                               extracts, from the kit's only rules
``rop_<mode>_<corner>.sdc``    stand-alone constraints for the modes func and
                               shift at the corners ss and ff, the port
                               budgets as plain delays
``rop_power.txt``              idle, partial and full-load power at SS and TT
                               with the ratios, SRAM rows as estimates
============================== ===============================================

The constraints give each port's budget as a delay from the clock edge at the
port, with the latency of this layout that they assume stated in the file, so
they hold for this layout only. The views stage reads each file back on the
routed netlist and fails on any error or warning. The abstract and both timing
models are also kept in ``views/``, and the sign-off's rebuilt check proves
them equal to the ones built from the layout that it judges.

Releases 1.5.2 and 1.6.1, core reset mend
-----------------------------------------

Releases 1.5.2 and 1.6.1 give the chip the functions of releases 1.5.1 and
1.6, each in a new layout of its own slot, signed off as ``rop_1_5_2`` and
``rop_1_6_1``. ``make r152-final`` and ``make r161-final`` build them, and
``make r152-views`` and ``make r161-views`` write their views into
``build/r152/views`` and ``build/r161/views``. The LEF abstracts, both
timing models and the spare listings are kept in ``views/r152`` and
``views/r161``. Pins, outline, keep-out, grid, bumps, ports, their budgets,
the uncertainty and the modes are those of releases 1.4 and 1.6, and so is
every pin's shape, so each drops into its predecessor's place.

Two things change at the ports. After a core reset alone, the next draw runs
for any timing of an arm that was on the ring at the reset (``Resets``
above). ``scan_en`` is timed in the shift mode with that mode's budgets on
``clk``, and the timing models carry its setup and hold arcs to both clocks.
The first entries of their tables, at the smallest input slew, are:

=================== ========= ========= ========= =========
``scan_en`` arc     1.5.2 SS  1.5.2 FF  1.6.1 SS  1.6.1 FF
=================== ========= ========= ========= =========
setup to ``clk``    337 ps    170 ps    316 ps    164 ps
hold to ``clk``     18 ps     20 ps     49 ps     36 ps
setup to ring_clk   307 ps    148 ps    392 ps    202 ps
hold to ring_clk    -71 ps    -13 ps    -94 ps    -39 ps
=================== ========= ========= ========= =========

Every other table of the models moved, because every path inside is new.
Against releases 1.5.1 and 1.6 the largest moves at SS are 335 ps in the
output transition of ``scan_out`` at its largest load in release 1.5.2, and
371 ps in the minimum period of ``ring_clk`` in release 1.6.1 (1,527 ps
against 1,155 ps, well inside its 4 ns period). Every port meets its budget
against the mean arrival at 888 ps. Re-time the chip with the new models,
since no table carries over.

=============================== ======================== ========================
Figure                          1.5.2 (1.5.1)            1.6.1 (1.6)
=============================== ======================== ========================
Setup at SS                     +23.5 ps (+19.8 ps)      +32.5 ps (+18.7 ps)
Hold at FF                      +9.3 ps (+6.8 ps)        +5.0 ps (+5.9 ps)
Shift mode setup at SS          +73.4 ps (+130.7 ps)     +108.9 ps (+86.7 ps)
Mean ``clk`` arrival at SS, TT  268, 193 and 151 ps      329, 242 and 192 ps
and FF                          (260, 187 and 147 ps)    (324, 240 and 192 ps)
Port registers from the mean    9.6 ps (14.5 ps)         18.6 ps (33.9 ps)
Cell area                       13,525 um2 (13,546 um2)  13,906 um2 (13,634 um2)
Hold buffers                    1,372 (2,024)            2,032 (2,389)
Power at TT, workload, total    69.73 mW (69.48 mW)      67.67 mW (67.98 mW)
Standard cells, full load, TT   44.25 mW (43.99 mW)      45.22 mW (45.52 mW)
Static IR drop                  1.83% (1.83%)            1.51% (1.48%)
Wire length                     542,182 um (558,606 um)  577,251 um (589,928 um)
=============================== ======================== ========================

Release 1.5.2's layout takes a hold margin of 15 ps, where release 1.4's
took 11 ps (``runs/core_reset_mend.rst``). The figures come from the whole
sign-offs of ``signoff/rop_1_5_2.toml`` and ``signoff/rop_1_6_1.toml`` with
``--record``, from ``make r152-checks``, ``make r161-checks``, ``make
r152-power`` and ``make r161-power``, and from the timing models in
``views/r152`` and ``views/r161``.

Release 1.1
-----------

Release 1.1 clamps the sources and the constant color of UNORM targets
before the blend (interface document, source clamp of UNORM targets). It is
an ECO on the routed release 1.0 layout, and ``make eco-views`` writes its
views into ``build/eco/views`` by the rules above. The LEF abstract and both
timing models are kept in ``views/eco``, beside the release 1.0 files in
``views/``. For the chip, this changes:

=============================== ==============================================
Item                            Release 1.1 against release 1.0
=============================== ==============================================
Ports, pin shapes, pin order,   unchanged, by the ECO sign-off's frozen check
outline, clock tree, placement  against the 1.0 layout
LEF abstract                    the same 1,145 pins, byte for byte; the
                                obstructions take in the ECO's wires
Timing models                   every one of the 1,993 arcs within 3.7 ps of
                                release 1.0 at SS and 2.0 ps at FF
Clock insertion, skew, budgets  unchanged, since the tree and the port
                                registers are untouched
Scan chains                     the same eight chains in the same order
Standard-cell power, full load  37.45 mW at SS (37.26 mW in release 1.0)
Standard-cell power, idle       2.62 mW at SS (2.58 mW), from the leakage of
                                the 677 added cells
=============================== ==============================================

Use the release 1.1 views with the release 1.1 GDS and netlist. The power
figures come from ``make eco-power`` on the ECO layout with the patched
bench (``runs/eco_clamp.rst``).

Release 1.2
-----------

Release 1.2 has the function of release 1.1 in a new layout, with fewer hold
buffers and less leakage (``doc/spec.rst``, SRAM clock schedule and hold
repair, and threshold voltage). ``make r12-views`` writes its views into
``build/r12/views`` by the rules above, and the LEF abstract and both timing
models are kept in ``views/r12``. The outline, keep-out, macro places and
orientations, power grid and bumps and the eight scan chains by clock domain
are those of release 1.0. Every signal pin is placed where release 1.0 placed
it. For the chip, this changes:

=============================== ==============================================
Item                            Release 1.2 against release 1.1
=============================== ==============================================
Ports, pin shapes, pin order,   unchanged: the same 1,145 pins with the same
outline                         layers and shapes (``scripts/compare_views.py``)
Timing models                   the same 4,564 tables, most of them moved,
                                since every path inside is new (below)
Clock insertion, ``clk``        322 ps at SS (319 ps), within 1% of release
                                1.1, skew at the registers 30.6 ps
Port registers                  within 16.7 ps of the mean arrival (25.1 ps)
Scan chains                     eight chains of the same lengths, in the new
                                layout's order (``build/r12/views``)
Standard-cell power, full load  35.69 mW at SS (37.45 mW), 44.38 mW at TT
                                (45.79 mW)
Standard-cell power, idle       2.31 mW at SS (2.62 mW), of which leakage
                                0.55 mW (0.95 mW)
=============================== ==============================================

The timing models move because the cells behind the ports changed: the Vt
swap slowed every path that had more than 25 ps to spare, and hold repair now
pads the input paths with HB cells. At SS, at the tables' first entry
(fastest slew, least load), the clock-to-output of ``drain_data`` moved by
-53 to +156 ps and of ``scan_out`` by -49 to +97 ps, and the setup of
``quad_color`` and ``fill_data`` by -129 to +79 ps. Every port still meets
the specification's budget against the mean arrival, which is what the
sign-off judges, so a chip built to those budgets needs no change. If you
time the block by its models rather than by the budgets, use the release 1.2
models with the release 1.2 GDS and netlist. The full list comes from
``python3 scripts/compare_views.py --old views/eco --new views/r12``.

The power figures come from ``make r12-power`` on the 1.2 layout with the
patched bench (``runs/recovery_layout.rst``).

Release 1.3
-----------

Release 1.3 is the 1.2 GHz speed grade of the release 1.1 function, laid out
anew at 833 ps (``doc/spec.rst``, speed grade). ``make r13-views`` writes its
views into ``build/r13/views`` by the rules above, with the speed grade's
constraints, and the LEF abstract and both timing models are kept in
``views/r13``. The outline, keep-out, macro places and orientations, bumps,
power grid and the eight scan chains by clock domain are those of release
1.2, except for the header buffer's denser M5 straps, and every signal pin stands where release 1.0 placed it. Run
``clk`` at 833 ps. For the chip, this changes against release 1.2:

=============================== ==============================================
Item                            Release 1.3 against release 1.2
=============================== ==============================================
Clock period, ``clk``           833 ps at SS (888 ps); ``ring_clk`` and the
                                shift mode unchanged
Ports, pin shapes, pin order,   unchanged: the same 1,145 pins with the same
outline                         layers and shapes (``scripts/compare_views.py``)
Port budgets                    the same outside budgets in ps (470 ps quad,
                                330 ps fill and drain), so 55 ps less inside;
                                ``rst_n`` 416 ps and the core scan ends 333 ps,
                                half and 40% of the period
Timing models                   the same 4,564 tables, almost all moved,
                                since every path inside is new (below)
Clock insertion, ``clk``        307 ps at SS (322 ps, -4.5%), 224 ps at TT
                                (235 ps), 177 ps at FF (186 ps, -4.8%), skew
                                at the registers 42.2 ps (30.6 ps)
Clock insertion, ``ring_clk``   224 ps at SS (208 ps, +7.6%), 161 ps at TT
                                (148 ps), 126 ps at FF (116 ps, +8.8%)
Port registers                  within 12.7 ps of the mean arrival (16.7 ps)
Scan chains                     eight chains of the same lengths, in the new
                                layout's order (``build/r13/views``)
Read issue to write             13 clocks, as in releases 1.0 to 1.2
Standard-cell power, full load  38.55 mW at SS (35.69 mW), 47.76 mW at TT
                                (44.38 mW), at 6.6% more clock
Standard-cell power, idle       2.31 mW at SS (2.31 mW), of which leakage
                                0.65 mW (0.55 mW)
Static IR drop                  2.24% (2.31%), under the block's 2.55% share
=============================== ==============================================

The insertion of ``clk`` moved by less than 5%, so a chip balanced for
release 1.2 stays within the tree's own skew. ``ring_clk`` arrives 16 ps
later at SS and 10 ps later at FF, because its small tree along the south
edge was built anew for the new placement of the ring node. The ring's
hops between slices are timed on ``ring_clk`` with 1.6 ns of budget on each
side, so a chip that mixes 1.2 and 1.3 slices on one ring must balance
``ring_clk`` to each slice's own insertion.

The timing models move because the logic behind the ports was synthesized
against 833 ps and repaired anew. At SS, at the tables' first entry (fastest
slew, least load), the clock-to-output of ``drain_data`` moved by -161 to
+55 ps, and the setup of ``quad_color`` by -85 to +103 ps and of
``fill_data`` by -55 to +119 ps; at FF the same arcs moved by about half as
much. Every port meets the specification's budget against the mean arrival
at 833 ps, which is what the sign-off judges. Time the block by its models
only with the release 1.3 GDS and netlist. The full list comes from
``python3 scripts/compare_views.py --old views/r12 --new views/r13``.

The power figures come from ``make r13-power`` and the clock and IR figures
from the whole sign-off of ``signoff/rop_1200.toml`` on the 1.3 layout
(``runs/speed_grade_layout.rst``, ``runs/release_1_3.rst``).

Release 1.4, the wide slot
--------------------------

Release 1.4 puts the release 1.1 function at 888 ps into a slot 1.5 times as
wide as it is tall, for a chip that places its render-backend slices in rows
along its L2 (``doc/spec.rst``, wide slot). The export crossbar lies below
the slot, the L2 slice above it, and the configuration ring runs along the
row. ``make wide-views`` writes its views into ``build/wide/views`` by the
rules above, with the listing of its spare cells, and the LEF abstract, both
timing models and the listing are kept in ``views/wide``. The ports, their
behavior, the port budgets, the uncertainty and the modes are those of
release 1.2. Everything on the die's edges is new.

The die is 247.59 um wide and 166.59 um tall (41,246.0 um2), with the core
2.16 um inside each edge. The monitor keep-out is x 111.795 to 135.795 um,
y 40 to 64 um, with no cell and no block signal on M1 to M5 in it.

=============================== ====== ====== ======== ==========================
Pins                            Edge   Layer  Pitch    Position (um)
=============================== ====== ====== ======== ==========================
``quad_color[255:0]``           south  M5     0.096    x 123.276 (bit 0) down to
                                                       98.796 (bit 255)
``quad_color[511:256]``         south  M5     0.096    x 124.284 (bit 256) to
                                                       148.764 (bit 511)
``quad_valid``, ``quad_ready``, south  M7     0.256    x 117.392 to 129.936
``quad_header[47:0]``
``fill_valid``, ``fill_ready``, north  M5     0.192    x 121.788 down to 70.140
``fill_addr``, ``fill_data``
``drain_valid``,                north  M5     0.192    x 125.772 to 177.420
``drain_ready``,
``drain_addr``, ``drain_data``
``rst_n``, ``clk``,             north  M5     1.0      x 122.796, 123.804,
``scan_en``                                            124.812
``scan_in[7:0]``                north  M5     0.192    x 67.932 down to 66.588
``scan_out[7:0]``               north  M5     0.192    x 179.628 to 180.972
``ring_in_valid``,              west   M4     0.192    y 24.012 to 25.740
``ring_in_ready``,
``ring_in_data[7:0]``
``ring_clk``, ``ring_rst_n``    west   M4     0.192    y 25.932, 26.124
``ring_out_valid``,             east   M4     0.192    y 24.012 to 25.740
``ring_out_ready``,
``ring_out_data[7:0]``
``VDD``, ``VSS``                top    M9              straps across the die
=============================== ====== ====== ======== ==========================

Each ``ring_in_*`` pin stands at the height of its ``ring_out_*`` pin, in the
order valid, ready, data bit 0 to 7 from y 24.012 um up, so that slices that
abut in a row join pin to pin. ``ring_clk`` and ``ring_rst_n`` enter on the
west edge above them, and every slice on the row must get the same
``ring_clk``, as before.

Clock entry and latency
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the north edge, between the fill and drain
pins. Balance your clock to the block's pin with these insertion delays:

=============== ========= ========= ========= ==============================
Clock           SS        TT        FF        Skew at registers (SS)
=============== ========= ========= ========= ==============================
``clk``         260 ps    187 ps    147 ps    33 ps
``ring_clk``    240 ps    177 ps    142 ps
=============== ========= ========= ========= ==============================

These are the mean arrivals at the port registers, and the port registers
lie within 14.5 ps of them. The insertion of ``clk`` is 62 ps shorter at SS
than release 1.2's 322 ps, because its pin now stands at the middle of the
long north edge and no sink is more than about 125 um from it. A chip that
carries both tall and wide slices must balance each to its own insertion.
The insertion of ``ring_clk`` is 32 ps longer at SS than release 1.2's
208 ps, because the ring node and the shadow state now sit in the middle of
the slot (around x 111 um, y 80 um), about 100 um from the ``ring_clk`` pin,
where the tall floorplan had them beside the ring pins.

Power and bumps
~~~~~~~~~~~~~~~

The grid is that of the tall releases, with the header buffer's M5 straps of
release 1.3, and its M9 straps form 12 VSS and VDD pairs across the slot.
The IR figure assumes the chip's bumps at 21.6 um across and 40 um up, VDD
and VSS alternating, on strap pairs 0 to 10 only. The slot is not a whole
number of pitches wide, so a bump on the last pair would stand 7.4 um from
the next slot's first bump. Each bump feeds its own net's strap at its
center and 8 um above and below it, under a 16 um pad:

======= ===================================================== ================
Net     Columns (x, um)                                       Bump centers
                                                              (y, um)
======= ===================================================== ================
VDD     6.76, 49.96, 93.16, 136.36, 179.56, 222.76            20, 100
VDD     28.36, 71.56, 114.76, 157.96, 201.16                  60, 140
VSS     4.16, 47.36, 90.56, 133.76, 176.96, 220.16            60, 140
VSS     25.76, 68.96, 112.16, 155.36, 198.56                  20, 100
======= ===================================================== ================

With these 44 bumps and the full-load activity at TT, the block's own static
drop is 1.83% of the supply on VDD (12.8 mV) and 1.55% on VSS
(10.8 mV), both at the header buffer. The block is held to 2.55% by a goal of its sign-off, so
the chip keeps 0.45% of the 3% up to the block's feed points, as for the
tall releases.

Spare cells for an ECO
~~~~~~~~~~~~~~~~~~~~~~

The slot's layout carries 137 groups of spare cells for a metal-only fix.
A group stands in one row: a tie-low cell, two AO21x1, one AO32x1, one
NOR2x1, one OR2x2 and one SDFHx1, all RVT, and a tie-high cell. Every input
is tied to its group's tie-low or tie-high net and every output is open, so
the spares draw leakage only. The flop's clock, scan enable and scan input
are tied and it is on no chain. ``views/wide/rop_spares.txt`` lists every
spare and tie cell with its master, place and orientation. Groups stand
about 15 um apart, with a column in each bank channel and a row along the
north pin strip, so every register has a group within 15.9 um (Manhattan),
7.4 um on average.

To use a spare, disconnect the inputs that you need from the group's tie
net and connect them and the output by metal, in an ECO script on the routed
database like the release 1.1 one (``flow/eco_clamp.tcl``). A spare flop that
becomes a functional register can be stitched into a chain by metal, which
then needs new scan patterns. The spares' names begin with ``spare_``, and
the floorplan check, the scan listing and the scan flush count the other
flops only.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

=============================== ==============================================
Item                            Release 1.4 against release 1.2
=============================== ==============================================
Outline                         247.59 x 166.59 um (166.536 x 247.59 um), a
                                core of 39,475 um2 (39,462 um2)
Ports                           the same 1,145 pins with the same directions
                                and uses, all on new edges and places
                                (``scripts/compare_views.py --new-outline``)
Port budgets, modes, clocks     unchanged: 888 ps, 470 ps quad, 330 ps fill
                                and drain, 1.6 ns ring
Timing models                   the same tables, moved, since every path
                                inside is new (below)
Clock insertion, ``clk``        260 ps at SS (322 ps), 187 ps at TT (235 ps),
                                147 ps at FF (186 ps), skew at the registers
                                33 ps (30.6 ps)
Clock insertion, ``ring_clk``   240 ps at SS (208 ps), 177 ps at TT (148 ps),
                                142 ps at FF (116 ps)
Port registers                  within 14.5 ps of the mean arrival (16.7 ps)
Scan chains                     eight chains of the same lengths, in the new
                                layout's order (``build/wide/views``)
Spare cells                     137 groups, 822 cells and 274 tie cells,
                                125.8 um2 (none)
Read issue to write             13 clocks, as in releases 1.0 to 1.3
Standard-cell power, full load  35.36 mW at SS (35.69 mW), 43.98 mW at TT
                                (44.38 mW)
Standard-cell power, idle       1.95 mW at SS (2.31 mW), of which leakage
                                0.535 mW (0.545 mW)
Static IR drop                  1.83% (2.31%), under the block's 2.55% share
=============================== ==============================================

At SS, at the tables' first entry (fastest slew, least load), the
clock-to-output of ``drain_data`` moved by -94 to 0 ps, of ``ring_out_data``
by up to +108 ps and of ``ring_in_ready`` by about +100 ps, and the setup of
``fill_data`` by -1 to +124 ps and of ``quad_color`` by 0 to +86 ps. The
ring's outputs moved most, because they leave on the east edge, about
135 um from the ring node in the middle of the slot. Every port meets the
specification's budget against the mean arrival at 888 ps, which is what
the sign-off judges. The full list comes from ``python3
scripts/compare_views.py --old views/r12 --new views/wide --new-outline``.

The power figures come from ``make wide-power`` and the clock and IR figures
from the whole sign-off of ``signoff/rop_wide.toml`` on the wide layout
(``runs/wide_layout.rst``).

Release 1.5.1, minimum and maximum
----------------------------------

Release 1.5.1 gives the chip release 1.5's rule for minimum and maximum with
a new metal set on the same release 1.4 base layers, and is signed off
(``SIGNOFF PASS rop_wide_eco2``). It replaces release 1.5, whose metal was
never taken further. Every cell keeps its master, place and orientation, and
one cell of release 1.4, AND2x2 ``_129924_``, is rewired in place as a gate of
the change. ``make wide-eco2`` rebuilds it and ``make wide-eco2-views`` writes
its views. The LEF abstract, both timing models, the spare listing and the
mask list are kept in ``views/wide_eco2``.

=============================== ==============================================
Item                            Release 1.5.1 against release 1.4
=============================== ==============================================
Pins and abstract               the same 1,145 pins and shapes, as release 1.5
Changed masks                   M1 to M6 and V1 to V5; base layers, V6, M7,
                                V7, M8, V8 and M9 unchanged
Cells                           none added, removed, moved or resized; one
                                rewired in place
Nets rerouted                   150 (92 existing, 58 new), no other net moved
Spare cells                     59 gates used in 18 groups (29 AO21x1,
                                14 OR2x2, 12 NOR2x1, 4 AO32x1); 119 groups
                                whole, 626 gates and 137 flops unused
Setup at SS                     +19.8 ps (+22.7 ps), lane 1
                                ``u_saturate2``; changed channels +31.6 ps
                                and up
Hold at FF                      +6.8 ps (+6.8 ps)
Timing models                   minimum period of ``clk`` 875.4 ps at SS
                                (872.4 ps); every table within 4.4 ps at SS
                                and 1.8 ps at FF
Standard-cell power, full load  35.36 mW at SS (35.36 mW), 43.99 mW at TT
                                (43.98 mW)
Standard-cell power, idle       1.95 mW at SS (1.95 mW)
Power at TT, workload, total    69.48 mW (69.47 mW)
Static IR drop                  1.83% (1.83%)
Wire length                     558,606 um (557,149 um)
Read issue to write             13 clocks
=============================== ==============================================

The groups left whole keep every register within 35.3 um of a group
(release 1.4: 15.9 um, release 1.5: 29.9 um), since the change took gates
from six groups next to the alpha channels as well as release 1.5's twelve.
A later fix in those channels would take a farther group. The port budgets,
clock insertion and every port path are those of release 1.4.

The sign-off figures come from the whole sign-off of
``signoff/rop_wide_eco2.toml`` on the layout of ``make wide-eco2`` (run
record ``wide_eco2_layout``), the power figures from ``make wide-eco2-power``,
and the view comparison from ``make wide-eco2-checks``.

Release 1.5, minimum and maximum
--------------------------------

Release 1.5 changes the NaN rule of minimum and maximum (``doc/interface.rst``)
by a metal-only ECO on the routed layout of release 1.4. Every cell keeps its
master, place and orientation, fillers, taps and tie cells included, so the
chip's base layers and M7 to M9 stay as they are. ``make wide-eco`` rebuilds
it and ``make wide-eco-views`` writes its views into ``build/wide_eco/views``
by the rules above. The LEF abstract, both timing models and the spare
listing are kept in ``views/wide_eco``.

Release 1.5 is not signed off. One path of lane 1 channel 3 misses setup by
1.3 ps at SS, because a spare gate had to go on the alpha channel's
comparison path and no cell may be resized or added (run record
``wide_eco_layout``). Every other check of its sign-off passes.

=============================== ==============================================
Item                            Release 1.5 against release 1.4
=============================== ==============================================
Pins and abstract               the same 1,145 pins and shapes; the LEF lists
                                ``VDD`` and ``VSS`` ahead of the signal pins,
                                with the same shapes
Changed masks                   M1 to M6 and V1 to V5; base layers, V6, M7,
                                V7, M8, V8 and M9 unchanged
Cells                           none added, removed, moved or resized
Nets rerouted                   143 (88 existing, 55 new), no other net moved
Spare cells                     57 gates used in 16 groups (28 AO21x1,
                                13 OR2x2, 12 NOR2x1, 4 AO32x1); 121 groups
                                whole, 628 gates and 137 flops unused
Setup at SS                     -1.3 ps in lane 1 channel 3 (+22.7 ps)
Hold at FF                      +6.5 ps (+6.8 ps)
Timing models                   minimum period of ``clk`` 902.6 ps at SS
                                (872.4 ps); every other table within 5 ps
Standard-cell power, full load  35.36 mW at SS (35.36 mW), 43.99 mW at TT
                                (43.98 mW)
Standard-cell power, idle       1.95 mW at SS (1.95 mW)
Power at TT, workload, total    69.48 mW (69.47 mW)
Static IR drop                  1.83% (1.83%)
Wire length                     558,460 um (557,149 um)
Read issue to write             13 clocks
=============================== ==============================================

The mask list, layer by layer with the shapes that differ from release 1.4,
is ``views/wide_eco/rop_masks.txt``. The spares used are marked in
``views/wide_eco/rop_spares.txt`` with the nets of their pins. The groups left whole keep every register within
29.9 um of a group, against 15.9 um in release 1.4: the used groups lie in
the lanes' channel datapaths, where a later fix would now take a farther
group. The minimum period in the SS model follows the internal path that
misses setup. The other tables, port budgets and clock insertion are those of
release 1.4, since the clock tree and every port path are untouched.

The sign-off figures come from the whole sign-off of
``signoff/rop_wide_eco.toml`` on the final ECO layout, the power figures from
``make wide-eco-power``, and the view comparison from ``python3
scripts/compare_views.py --old views/wide --new views/wide_eco``.

Release 1.6, the deep-queue derivative
--------------------------------------

Release 1.6 has release 1.5's function with a quad queue of 256 quads, for a
chip that shares each export crossbar port between more shader arrays and
sends a slice its quads in bursts. It is a new layout in the tall slot with
spare cells, signed off as ``rop_deep``. ``make deep-final`` builds it and
``make deep-views`` writes its views into ``build/deep/views``. The LEF
abstract, both timing models and the spare listing are kept in
``views/deep``. The ports, their behavior, the port budgets, the uncertainty
and the modes are those of release 1.5.

Queue and the export crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice takes 258 quads from empty while none issues: 256 in the queue and
two in the input buffer (``doc/interface.rst``, quad port rate and queue
depth). The crossbar can therefore send a burst of up to 258 quads to a slice
whose head quad waits for its draw's state without seeing ``quad_ready``
fall, against 66 in releases 1.0 to 1.5.1. The port still takes at most one
quad every two clocks on average, so a burst offered at one quad a clock
is taken at that rate for its first two or three quads, and then sees
``quad_ready`` low in every other cycle, at any depth. When the queue is
full, ``quad_ready`` rises again two clocks after the head quad issues. A
quad offered to an idle slice issues 6 or 7 clocks after its transfer, as
before.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 177.552 x 264.06 um (46,884 um2), with the core 2.16 um inside
each edge. The monitor keep-out is x 40 to 64 um, y 120.03 to 144.03 um,
with no cell and no block signal on M1 to M5 in it.

=============================== ====== ====== ======== ==========================
Pins                            Edge   Layer  Pitch    Position (um)
=============================== ====== ====== ======== ==========================
``quad_color[255:0]``           west   M6     0.128 or y 183.8 to 220.5, each at
                                              0.192    its source buffer write pin
``quad_color[511:256]``         west   M6     0.128 or y 80.3 down to 43.6
                                              0.192
``quad_valid``, ``quad_ready``, west   M4     0.192    y 127.2 to 136.6
``quad_header[47:0]``
``fill_data[127:0]``,           east   M4     0.288    y 140.0 to 213.5,
``drain_data[127:0]``                                  interleaved
``fill_valid``, ``fill_ready``, east   M4     0.288    y 128.0 to 135.8
``fill_addr``, ``drain_valid``,
``drain_ready``, ``drain_addr``
``fill_data[255:128]``,         east   M4     0.288    y 124.0 down to 50.6,
``drain_data[255:128]``                                interleaved
``ring_*``, ``ring_clk``,       south  M5     0.192    x 85.6 to 91.5
``ring_rst_n``
``rst_n``, ``clk``, ``scan_en`` north  M5     1.0      x 87.8 to 89.8
``scan_in``, ``scan_out``       north  M5              x 8.4 to 169.2
``VDD``, ``VSS``                top    M9              straps across the die
=============================== ====== ====== ======== ==========================

Every pin's exact shape is in the LEF abstract. The pins stand in new places,
since the die and the source buffers are larger, so a chip that carries both
tall releases and the derivative must route each to its own abstract.

Clock entry and latency
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the north edge. Balance your clock to the
block's pin with these mean arrivals at the registers:

=============== ========= ========= ========= ==============================
Clock           SS        TT        FF        Skew at registers (SS)
=============== ========= ========= ========= ==============================
``clk``         324 ps    240 ps    192 ps    72 ps
``ring_clk``    195 ps    138 ps    105 ps
=============== ========= ========= ========= ==============================

The port registers lie within 33.9 ps of the mean arrival. The tree has
1,177 buffers, more than the tall releases' because the die is larger.

Power and bumps
~~~~~~~~~~~~~~~

The grid is that of the tall releases without the header buffer's own
straps, since the single-port header buffer draws a bank's current across a
bank's width. The IR figure assumes the 48 bumps of the tall releases, at
the same places from the die's lower left corner (``Supply`` above). With
these feed points and the full-load activity at TT, the block's own static
drop is 1.48% on VDD (10.3 mV, at the header buffer's clock buffer) and
1.28% on VSS (8.96 mV). The block is held to 2.55% by a goal of its
sign-off, so the chip keeps 0.45% of the 3% up to the block's feed points.
The core east of the last strap pair (17.4 um) and above the last bump row
(34 um) is fed across the grid, so you must not feed the block at fewer
points without taking the figure again.

Spare cells
~~~~~~~~~~~

The layout carries 142 groups of release 1.4's mix (852 spare cells and
their tie cells), listed in ``views/deep/rop_spares.txt``, with every register
within 17.71 um (Manhattan) of a group and 7.30 um on average. Use them as
``Spare cells for an ECO`` above describes.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

=============================== ==============================================
Item                            Release 1.6 against release 1.2
=============================== ==============================================
Outline                         177.552 x 264.06 um (166.536 x 247.59 um), a
                                core of 44,995 um2 (39,462 um2)
Macros                          two fakeram7_256x256 source buffers and one
                                single-port fakeram_256x64 header buffer
                                (fakeram7_64x256, fakeregfile_64x64), 11,906
                                um2 (8,964 um2)
Ports                           the same 1,145 pins with the same directions
                                and uses, in new places
                                (``scripts/compare_views.py --new-outline``)
Port budgets, modes, clocks     unchanged
Queue                           256 quads, 258 taken from empty (64, 66)
Setup at SS, hold at FF         +18.7 ps, +5.9 ps (+21.7 ps, +4.1 ps)
Clock insertion, ``clk``        324 ps at SS (322 ps), skew 72 ps (30.6 ps)
Cells                           87,314 placed, 852 of them spare (84,928)
Hold buffers                    2,389 (1,755)
Standard-cell power, full load  36.66 mW at SS (35.69 mW), 45.52 mW at TT
                                (44.38 mW)
Standard-cell power, idle       2.24 mW at SS (2.31 mW)
SRAM power, full load, TT       22.46 mW, an estimate (about 25.5 mW with the
                                header buffer's second clock pin)
Power at TT, workload, total    67.98 mW (69.88 mW)
Static IR drop                  1.48% (2.31%)
Wire length                     589,928 um (559,516 um)
Read issue to write             13 clocks
=============================== ==============================================

The timing models moved against release 1.2's, because every path inside is
new. At SS the largest moves are in the clock-to-output of ``scan_out`` and
``drain_data`` and in the setup of ``quad_color`` and ``fill_data``, whose
registers now stand at the source buffers' write pins and beside the bank
pairs. Every port meets its budget against the mean arrival at 888 ps. The
full list comes from ``python3 scripts/compare_views.py --old views/r12 --new
build/deep/views --new-outline``.

The figures come from the whole sign-off of ``signoff/rop_deep.toml``, ``make
deep-power`` and ``make deep-checks`` (``runs/deep_layout.rst``).
