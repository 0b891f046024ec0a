Integration
===========

The chip carries 48 ``rop`` slices side by side, for 96 pixels a clock. Each
slice takes quads from the shader export crossbar on its west edge, trades
lines with its own L2 slice on its east edge, and sits on the configuration
ring along its south edge. Clocks, resets and scan enter on the north edge.
The ports and their behavior are defined in the interface document
(``interface.rst``), and the plan behind them in the specification
(``spec.rst``).

Ports and budgets
-----------------

============================== ====== ============ ==========================
Ports                          Edge   Clock        Outside budget (func)
============================== ====== ============ ==========================
``quad_*``                     west   ``clk``      470 ps in and out
``fill_*``, ``drain_*``        east   ``clk``      330 ps in and out
``ring_in_*``, ``ring_out_*``  south  ``ring_clk`` 1.6 ns in and out
``ring_clk``, ``ring_rst_n``   south
``clk``, ``rst_n``             north
``scan_en``, ``scan_in``,      north  both         none in the functional mode
``scan_out``
============================== ====== ============ ==========================

Budgets count from the mean clock arrival at the block's registers. Drive
every input with no more than a BUFx4 (RVT) and load every output with at
least 5 fF, as the block was timed that way. The upper part of the west edge
carries source 0 of ``quad_color`` and the lower part source 1, with the
header and handshake between them at mid-height.

``clk`` runs at 888 ps, and ``ring_clk`` at 4 ns, asynchronous to it. Every
slice on the ring must get the same ``ring_clk``, because the ring hops
between slices are timed on it. In scan shift both clocks run at 10 ns with
``scan_en`` high.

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

- Send a fill of a line only after the drains of all earlier quads of that
  line have come back. Only quads with a nonzero coverage mask and a bound
  target give a drain, and each gives exactly one, so you can count them.
  A fill that overtakes such a drain would let the old pixels land in the
  new tile.
- Allocate successive lines with alternating bank bit 0 (``fill_addr[7]``)
  and send each fill ahead of the first quad of its line. The block then
  keeps the full rate with one fill per quad. Lines that share bank bit 0
  leave a fill no free bank while quads stream, and the block holds issue
  to write it.
- Drains leave in issue order, and ``drain_addr`` carries the quad's
  target. The target field of ``fill_addr`` is not stored.
- ``drain_ready`` may change in any cycle.

Resets
------

Assert both resets at power-up. Hold each reset low for at least four
cycles of its own clock. Either can be asserted alone:

- After a core reset (``rst_n``), arm again. The shadow keeps its fields, so
  an arm packet with the next draw's token is enough. Quads, fills and
  drains that had not left the block are lost, and lines that had a quad or
  a fill in progress must be filled again before use.
- After a ring reset (``ring_rst_n``), send the state of every target again
  and arm it with a new token, because the shadow is cleared. The active
  draw carries on.

Supply
------

The block has its own grid, with M1 and M2 rails, straps up to M7 and an M8
and M9 mesh that carries power alone. The chip must feed each supply net at
bumps on the block's M9 straps, assumed every 50 um in both directions. The
block's static drop of at most 3% per rail is its share of the chip's
budget, so the drop of the chip's own grid adds to it.

The area 24 x 24 um at 40 um from the west edge and mid-height holds no
cells of the block and no block signal on M1 to M5. It is kept for the
chip's process and thermal monitor. Block signals cross it on M6 and M7.

SRAM figures
------------

The seven SRAMs are the kit's placeholder macros with typical views only.
Their timing carries a 10% derate at every corner. In the IR analysis each
one draws its Liberty power or the floor of 3 mW a bank and 2 mW a buffer,
whichever is higher. Every SRAM timing and power figure in the hand-off is
therefore an estimate, and must be checked again when production memories
replace them.

Hand-off views
--------------

The Makefile builds these from a clean checkout:

==================== ======================================================
View                 Content
==================== ======================================================
GDS                  the routed block with the macros merged
LEF                  abstract with pins, blockages and the M9 supply straps
Liberty SS, FF       timing models of the block at the slow and fast corner
Netlist              the scan-inserted, routed netlist
SPEF                 extracted parasitics of the routed block
SDC                  constraints for the functional and shift modes
Power report         standard-cell and SRAM power, SRAM rows as estimates
==================== ======================================================
