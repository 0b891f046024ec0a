Interface
=========

The block ``rop`` blends 2x2 pixel quads from the shader export crossbar into
a four-bank color cache and sends each blended line to the neighboring L2
slice. This page gives everything that you can see at its ports and
registers. The plan and its derivations are in the specification
(``spec.rst``), and the rules for the chip are in ``integration.rst``.

Clocks and resets
-----------------

========== ========= =================================================
Port       Clock     Use
========== ========= =================================================
clk        core      888 ps (1.126 GHz) in the functional mode, 833 ps
                     (1.2 GHz) in the release 1.3 speed grade
ring_clk   ring      4 ns (250 MHz), asynchronous to ``clk``
rst_n      clk       core reset, active low, synchronous to ``clk``
ring_rst_n ring_clk  ring reset, active low, synchronous to ``ring_clk``
========== ========= =================================================

The speed grade changes no behavior at the ports in clocks: every latency,
hazard rule and throughput figure on this page holds at both periods.

Both resets must be held low for at least four cycles of their own clock.
At power-up you must assert both. Each reset can also be asserted alone, with
the outcome given under `Resets`_. ``rst_n`` covers the quad, fill and drain
ports, and ``ring_rst_n`` the ring ports. The block samples each reset at the
rising edge of its clock. A transfer offered in a cycle in which the reset is
low is dropped, and from the first edge that samples the reset low until the
reset is released, every ready and valid output of the ports that it covers
is low.

In the scan shift mode both clocks run at 100 MHz and ``scan_en`` is high.
It falls before each capture edge and rises before the next shift edge.

Ports
-----

Every link is valid/ready. A transfer takes place in a cycle where both
valid and ready are high. Once valid is high it stays high, with its data
unchanged, until the transfer. Every input lands in a register, and every
output comes from a register, except that ``drain_ready`` and
``ring_out_ready`` act on the output registers in the same cycle.

================== ===== ======= ===========================================
Port               Dir   Width   Meaning
================== ===== ======= ===========================================
quad_valid         in    1       a quad is offered
quad_ready         out   1       the block can take a quad
quad_color         in    512     source 0 and source 1 colors
quad_header        in    48      target, coverage, bank, line and token
fill_valid         in    1       a line is offered by the L2
fill_ready         out   1       the block can take a fill
fill_addr          in    12      target, bank and line of the fill
fill_data          in    256     the line
drain_valid        out   1       a blended line is offered to the L2
drain_ready        in    1       the L2 takes the line
drain_addr         out   12      target, bank and line of the quad
drain_data         out   256     the line after the blend
ring_in_valid      in    1       a ring byte is offered, on ``ring_clk``
ring_in_ready      out   1       the block can take a ring byte
ring_in_data       in    8       the ring byte
ring_out_valid     out   1       a ring byte goes to the next slice
ring_out_ready     in    1       the next slice takes the byte
ring_out_data      out   8       the forwarded byte
scan_en            in    1       scan shift enable, 0 in functional mode
scan_in            in    8       scan chain inputs
scan_out           out   8       scan chain outputs
================== ===== ======= ===========================================

Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``.
The chains are stitched after placement, so in the RTL the scan outputs are
held at 0.

Quads
-----

A quad is four pixels of one render target in the order (0,0), (1,0),
(0,1), (1,1). Pixel ``p`` of source ``s`` occupies
``quad_color[256*s + 64*p +: 64]``, with FP16 red, green, blue and alpha
from the low bits up. Source 1 is read only by the source 1 blend factors.

============ ======== ===============================================
Header bits  Field    Meaning
============ ======== ===============================================
[2:0]        target   render target index, 0 to 7
[6:3]        coverage one bit a pixel, bit 3 for pixel 0
[8:7]        bank     cache bank of the line
[15:9]       line     line index within the bank
[47:16]      token    draw token
============ ======== ===============================================

A quad takes part in the blend only while its token is the active token
(see `Configuration ring`_). A quad with a zero coverage mask, or whose
target is not bound, is dropped once its token is active. It changes no
pixel and gives no drain. Every other quad gives exactly one drain, even
when its write mask is zero.

Quads are issued in the order that they were accepted. A quad waits at
issue while another quad of the same line is being blended, or while an
accepted fill of its line has not been written. Quads to distinct lines
are blended at the full rate of one quad every two clocks.

Quad port rate and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quad port lands in a two-entry input buffer in front of the quad queue,
and the queue is written only in every second clock. The port therefore
takes at most one quad every two clocks on average. A burst offered at one
quad a clock is taken at that rate for its first two or three quads,
depending on the clock phase of the first, and then ``quad_ready`` is low in
every other cycle, at any queue depth.

The queue holds 64 quads in releases 1.0 to 1.5.2 and 256 quads in releases
1.6 and 1.6.1, the deep-queue derivative. A quad stays in the queue until it
issues. When no quad can issue, for example because the head quad's token
has not been armed on the ring, the block takes quads until the queue and
the input buffer are full:

============== ============ =========================================
Release        Queue depth  Quads taken from empty while none issues
============== ============ =========================================
1.0 to 1.5.2   64           66
1.6, 1.6.1     256          258
============== ============ =========================================

``quad_ready`` is high in the cycle of the last of these transfers and low
from the next cycle on. When the head quad issues in cycle t, the queue
takes the oldest buffered quad in cycle t+1 and ``quad_ready`` is high again
from cycle t+2. From then on quads are taken at up to one every two clocks
as long as quads issue at that rate.

A quad offered to an idle block with an empty queue issues 6 or 7 clocks
after its transfer, when its token is active and nothing else holds it, in
every release. No quad issues sooner than 6 clocks after its transfer.

Cache lines, fills and drains
-----------------------------

A line holds one quad: pixel ``p`` occupies bits ``[64*p +: 64]`` of
``fill_data`` and ``drain_data``. Each pixel is stored in its 64-bit slot in
the packed format of its target, in the low bits.

============= ======== ========================================
Address bits  Field    Meaning
============= ======== ========================================
[6:0]         line     line index
[8:7]         bank     cache bank
[11:9]        target   render target
============= ======== ========================================

The cache holds 512 lines, addressed by bank and line. The target field of
``fill_addr`` is not stored, because the line contents do not depend on it.
The target field of ``drain_addr`` is the target of the quad.

A fill overwrites the whole line. It takes effect in the order of its
handshake: every quad of that line that is issued after the fill was
accepted reads the fill's data. A quad that issues in the same clock as the fill's
handshake is ordered before the fill. A fill waits while a quad of its line is
being blended. It is written within 48 clocks of reaching the head of the
fill buffer, that wait included, and it reaches the head at once when no
earlier fill is waiting.

A drain carries the line as it stands after the quad's blend, with every
pixel that the quad did not write. Drains leave in the order that their quads
were issued. While ``drain_ready`` is low, the block keeps blending until its
ten-entry drain buffer is full, and then stops issuing quads, except dropped
quads, which need no entry.

Configuration ring
------------------

The ring carries broadcast packets, one byte a transfer. Each slice decodes
every byte and forwards it unchanged to ``ring_out``.

============ ======= ==================================================
Packet       Bytes   Meaning
============ ======= ==================================================
write        2       ``{0, address[6:0]}``, then the data byte
arm          5       ``{1, 7'b0}``, then the draw token, low byte first
============ ======= ==================================================

A write stores its data byte in the shadow state at ``address``, which is
``{target[2:0], offset[3:0]}``. An arm byte with nonzero bits [6:0] is an
arm all the same. Once an arm is complete, the slice takes no further ring
byte until the core has copied the shadow state into the active state.
The core copies it in one clock when the arm's token equals the token of the
oldest waiting quad, or at once when it equals the token of a valid active
state. Quads issued after the copy use the new state. A quad whose token is
neither active nor armed waits at issue, with every quad behind it, so the
draws must be armed in the order of their quads. When the arm repeats the
active token, which quads see the new state is not defined, so give a new
draw a new token.

======= ====== =========================================================
Offset  Bits   Field
======= ====== =========================================================
0 to 7  all    constant color, FP16 R, G, B, A, low byte first
8       [1:0]  format: 0 RGBA8 UNORM, 1 RGB10A2 UNORM, 2 R11G11B10
                float, 3 RGBA16 float
8       [2]    blend enable
8       [3]    bound
8       [7:4]  write mask: bit 4 red, 5 green, 6 blue, 7 alpha
9       [4:0]  color source factor
9       [7:5]  color operation
10      [4:0]  color destination factor
11      [4:0]  alpha source factor
11      [7:5]  alpha operation
12      [4:0]  alpha destination factor
13, 14, 15     not used: writes are ignored
======= ====== =========================================================

Bits [7:5] of offsets 10 and 12 are not used. Every shadow field is 0 after
a ring reset.

==== =================== ==== ===================
Code Factor              Code Factor
==== =================== ==== ===================
0    zero                10   source alpha saturate
1    one                 11   constant color
2    source color        12   one minus constant color
3    one minus source    13   constant alpha
4    source alpha        14   one minus constant alpha
5    one minus src alpha 15   source 1 color
6    dest alpha          16   one minus source 1 color
7    one minus dst alpha 17   source 1 alpha
8    dest color          18   one minus source 1 alpha
9    one minus dst color 19+  zero
==== =================== ==== ===================

==== ============================================
Code Operation
==== ============================================
0    add: src x Fs + dst x Fd
1    subtract: src x Fs - dst x Fd
2    reverse subtract: dst x Fd - src x Fs
3    minimum of src and dst, without factors
4    maximum of src and dst, without factors
5+   add
==== ============================================

In the alpha channel a color factor reads the alpha component, and source
alpha saturate is 1. Source alpha saturate in the color channels is
min(As, 1 - Ad). A source 1 factor (codes 15 to 18) reads as zero unless
the quad's target is 0 and target 0 is the only bound target.

Formats
-------

================ ============================================= =====
Format           Packed fields, from bit 0                     Bits
================ ============================================= =====
RGBA8 UNORM      R [7:0], G [15:8], B [23:16], A [31:24]        32
RGB10A2 UNORM    R [9:0], G [19:10], B [29:20], A [31:30]       32
R11G11B10 float  R [10:0], G [21:11], B [31:22]                 32
RGBA16 float     R [15:0], G [31:16], B [47:32], A [63:48]      64
================ ============================================= =====

Every stored value is unpacked to FP16 before the blend:

- A UNORM field ``c`` of ``n`` bits is ``c / (2^n - 1)``, rounded to the
  nearest FP16 value, ties to even.
- An R11G11B10 field has a 5-bit exponent with the FP16 bias and a 6-bit
  (red, green) or 5-bit (blue) mantissa, and no sign. It converts exactly.
  Exponent 31 is infinity with a zero mantissa and NaN otherwise. Alpha
  reads as 1.0.
- An RGBA16 float field is taken as it is.

The result is packed the same way:

- UNORM: NaN, negative values and negative zero give 0, values of 1.0 and
  over give the largest code, and any other value ``x`` gives
  ``x * (2^n - 1)`` rounded to the nearest integer, ties to even.
- R11G11B10: NaN gives exponent 31 with the top mantissa bit alone set,
  negative values and negative zero give 0, and other values are rounded
  to the field's mantissa, to nearest with ties to even, denormals kept.
  A result that rounds above the largest finite value is infinity. Alpha is
  not stored.
- RGBA16 float: stored as it is.

A channel whose write mask bit is 0 keeps its stored bits, and a pixel
whose coverage bit is 0 keeps its whole slot. Bits above the format's width
always keep their stored value.

Blend arithmetic
----------------

With blending disabled, each channel is source 0, with a NaN replaced by
the canonical NaN 0x7E00. With blending enabled, each channel computes its
operation on FP16 source 0 (src), the unpacked destination (dst) and the
two factors. The factors, both products and their sum are exact, and the
sum is rounded once to FP16, to nearest with ties to even. Denormals are
kept in the inputs and the result. Special values follow IEEE 754:

- A factor computed from a NaN is NaN, and 1 minus an infinity is the
  opposite infinity. The saturate factor is NaN if either operand is NaN.
- A product of infinity and zero is NaN. A sum of opposite infinities is
  NaN. Any NaN gives the result 0x7E00.
- A result that rounds beyond 65504 in magnitude is an infinity of its sign.
- An exact zero sum is -0 only when both products are -0 (after the sign of
  the operation), and +0 otherwise. A nonzero sum that rounds to zero keeps
  its sign.
- Minimum and maximum take -0 as less than +0 and return the chosen input's
  bits unchanged. A NaN input is passed over, as in the table below.
- The zero factor, codes 19 to 31 and a source 1 factor that is not allowed
  (the one-minus forms included) are +0, so an infinite or NaN operand
  times such a factor gives NaN. Source alpha saturate orders -0 below +0,
  as minimum does.
- Only the operands that a channel uses can make its result NaN. A NaN in
  an unused constant, source 1 or destination alpha has no effect.
- In an R11G11B10 pack, NaN is tested before the sign, so a negative NaN
  packs as NaN, and a value halfway between the largest finite value and
  the next power of two rounds to infinity.

Minimum and maximum with NaN
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5, minimum and maximum give the other input when exactly one
input is NaN, as minNum and maxNum of IEEE 754-2008 (section 5.3.1) do for a
quiet NaN. Here the rule holds for a NaN of either kind and either sign.

=================== =================== ======================================
src                 dst                 Minimum and maximum
=================== =================== ======================================
NaN                 not NaN             dst, bits unchanged (-0 and denormals
                                        included)
not NaN             NaN                 src, bits unchanged
NaN                 NaN                 0x7E00
not NaN             not NaN             the lesser or greater input, bits
                                        unchanged
=================== =================== ======================================

Only float targets can show the first three rows: an RGBA16 float target
with a NaN source or a stored NaN, and an R11G11B10 float target with a NaN
source or a stored NaN field (red, green or blue, since it stores no alpha).
A UNORM target clamps a NaN source to +0 before the operation (below) and
never holds a NaN, so its minimum and maximum never see one. Factors are not
applied, the saturate factor is still NaN if either of its operands is NaN,
and with blending disabled a NaN is still replaced by 0x7E00.

Releases 1.1 to 1.4 gave 0x7E00 when either input was NaN.

Source clamp of UNORM targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an RGBA8 UNORM or RGB10A2 UNORM target, source 0, source 1 and the
target's constant color are clamped to [0, 1], each channel alone, before
any factor (source alpha saturate included) and the operation (minimum and
maximum included) are evaluated:

=============================================== ===============
Input value                                     Clamped value
=============================================== ===============
NaN of either sign                              +0 (0x0000)
negative, -0 and -infinity included             +0 (0x0000)
above 1.0, +infinity included                   1.0 (0x3C00)
+0 to 1.0, positive denormals included          unchanged
=============================================== ===============

The destination of a UNORM target is in [0, 1] already, so every factor then
lies in [0, 1], and the special-value rules above cannot arise. The float
formats (R11G11B10 and RGBA16) are not clamped. With blending disabled a
UNORM channel is the clamped source 0, which packs to the same code as the
unclamped one, since the pack clamps in the same way. The constant color
that the ring writes is kept as written, and the clamp applies where a lane
reads it.

Release 1.0 clamped only at the pack. For an RGBA8 UNORM target with
blending on, factors source alpha and one minus source alpha, operation add,
source red 2.0 with alpha 0.5 and stored red 0, release 1.0 blends
2.0 x 0.5 + 0 = 1.0 and packs 255. The clamp gives 1.0 x 0.5 + 0 = 0.5,
which packs 128.

Resets
------

A core reset (``rst_n``) alone empties the quad queue, the fill buffer,
the blend pipeline and the drain buffer. Transfers that had completed on
``quad``, ``fill`` or ``drain`` before the reset are lost unless they had
drained. The active state becomes invalid, so no quad issues until the ring
arms a token again. Any token can then be armed, the one that was active
before the reset included, but arm the token of an arm that was on its way
at the reset again only with that arm's state, because the first quad of
that token may still copy the kept arm. Cache lines that had a quad or a
fill in progress at the reset hold undefined data until they are filled
again. Other lines keep their data. After power-up every line is undefined,
so the L2 must fill a line before the first quad that uses it.

An arm whose bytes were on the ring at a core reset may be released by the
reset without a copy, or kept. In releases 1.5.2 and 1.6.1 which of the two
happens is free, because the first quad to reach the head of the queue after
the reset settles a kept arm: the arm is copied if the quad carries its
token and released without a copy if it carries another. Either way the next
draw runs when you arm its token and send its quads, and so does the draw
that the reset dropped when you arm its token again and send its quads
again. In releases 1.0 to 1.6 a kept arm waits for a quad of its own token,
and ``ring_in_ready`` stays low until then, so no later arm is taken and the
slices behind this one on the ring stop too. Which of the two happens there
depends on when the core sees the arm's request, which the ports do not
show, so reset the core in those releases only as the integration notes say.

A ring reset (``ring_rst_n``) alone drops a partly received packet and the
bytes held in the ring node, and clears every shadow field. An arm that the
core has not copied yet is withdrawn. The active state is not touched, so
quads of the active draw keep issuing.

``quad_ready`` and ``fill_ready`` rise at the second ``clk`` edge that
samples ``rst_n`` high, and ``ring_in_ready`` at the first ``ring_clk`` edge
that samples ``ring_rst_n`` high. A transfer offered from then on is taken.

The ring node withdraws an open arm at the second ``ring_clk`` edge that
samples ``ring_rst_n`` low, and the core can still copy it until three core
clocks after that edge. The node clears the shadow one ring clock later, so
a copy that the core has already started never reads a partly cleared
shadow. This needs a ring clock period of more than three core clocks, which
the 4 ns ring clock gives.
