Release 1.6 floorplan and layout trials
=======================================

The derivative's plan (``doc/spec.rst``, deep-queue derivative) was
committed in ``eb1719f`` before the first placement. Both trials ran ``make
deep-place deep-cts deep-grt`` and then the route and final stages on 8
threads (cores 4 to 11). Setup and hold below are from ``make timing
MODE=deep_func VALUE_CONFIG=config_deep.mk`` on the saved stage, with ideal
clocks at placement and the flow's own extraction after routing. On release
1.4's routed layout the same command reads setup 7 ps below its sign-off and
hold within 1 ps, and at global route it is no guide (-51.5 ps setup and
-35.4 ps hold against a routed +22.7 and +6.8 ps).

Trial 1, the plan
-----------------

Placement put 142 spare groups (852 cells, 1.04% of 82,085 cells) with the
farthest register 17.8 um from a group. Setup at placement was -8.2 ps, on
lane datapath paths of 10 to 16 cells with 1 to 9 ps of wire. Each lane's
channels spread over the core's height, as in release 1.0's tall placement.
The tree had 1,338 buffers, 308 to 346 ps of insertion at SS and 37.7 ps of
skew. Global route ended with 2 gcell edges over the adjusted capacity by
2 tracks, both with free tracks, at the keep-out's south edge. Its repair
closed 12 setup ends for 0.5% of area, so the layout was routed.

Routed, it had 0 violations, setup +18.5 ps and hold -2.78 ps at FF, and
610,878 um of wire, over the goal of 609,000 um. Against release 1.4's
routed wire by class, the scan links (+22,000 um), the clock (+17,000 um)
and the quad bus across the source buffers (+17,000 um) follow the plan. The
fill and drain buses did not:

::

   class           trial 1    release 1.4
   port quad        20,427         3,074
   port fill        13,088        12,103
   port drain       12,409         4,236

Bits 127 to 0 of a line have their registers along the upper bank pair and
bits 255 to 128 along the lower pair, but the plan put every fill pin north
and every drain pin south of mid-height, so half of each bus ran about
100 um along the east strip.

The hold miss came from the constraints' reference pin. The flow keeps the
one that the clock tree stage chose (arriving at 179.5 to 205.4 ps at FF),
where the database reads +5.91 ps. The sign-off reads the constraints again
on the final layout and takes a pin at the mean arrival, 170.9 ps, so the
input port paths into the skid registers lose 8.7 ps more.

Trial 2, line halves by bank pair
---------------------------------

``flow/pins_deep.tcl`` alone changed. Each half of the fill and drain lines
stands beside its bank pair, fill and drain bits interleaved, with the 28
control pins between the pairs. The fill and drain port wire fell from
25,497 um to 7,139 um.

=============================== ============ ============ ==============================
Figure                          Trial 1      Trial 2      Goal
=============================== ============ ============ ==============================
setup at placement, ideal       -8.2 ps      -10.2 ps
global-route edges over         2            7 (4 after   no overflow
                                             repair),
                                             free tracks
setup at SS, final              +18.5 ps     +12.2 ps     >= +10 ps (sign-off)
hold at FF, final               -2.78 ps     +7.83 ps     >= +5 ps (sign-off)
wire length                     610,878 um   589,928 um   <= 609,000 um
cell area                       13,564.1 um2 13,633.5 um2 <= 13,924 um2
hold buffers                    1,181        2,389        <= 3,000
DRC after detailed route        0            0
=============================== ============ ============ ==============================

In trial 2 the schedule moved ``u_source1_buffer``'s clock by one buffer
only (20.9 ps, the next step being bound by setup), so its write data took
hold strings: 1,853 hold buffers at the tree against 1,014. Of the 2,389,
1,388 pad input ports, 609 SRAM inputs, 359 paths between flops and 33 scan
links. The reference pin drifted the other way here: with the flow's own
constraints hold reads +6.37 ps. Trial 2 is kept. Its DEF
(``8266b269...``) came out byte for byte the same from a second run of every
stage from placement on.

Not changed, and not checked
----------------------------

No macro moved for the placed setup misses, which the tree and global-route
repairs closed for 0.6% of area, as in release 1.4's second run. The hold
margin of 12 ps was not raised for the reference-pin drift, which cost
8.7 ps in trial 1 and gained 1.5 ps in trial 2, so a later layout can draw a
worse reference pin. Re-reading the constraints before hold repair at global
route would remove the drift, and was not tried.

The plan missed three estimates. Setup at placement was -10 ps against
about +15 ps. The longest quad bus net was 63.2 um against about 45 um,
because the skid registers cluster by clock-gate slice. The layout has 142
spare groups against about 160, so the area goal's allowance for them is
about 17 um2 larger than needed. The bank read pins came out nearer the
lanes than estimated (mean 95.8 um, largest 140.5 um).

The stock flow skips its first global placement when every pin is placed at
the floorplan. The derivative therefore places its pins before the I/O
placement step. Release 1.4 places its pins at the floorplan, and its log
of that step reads ``All pins are placed. Skipping global placement without
IOs`` before the stitch, which therefore found 77,521 cells still at the
origin. The chains that its global placement saw followed the database's
order, not location, until the stitch after the clock tree put them in the
tree's order. Release 1.4's flow is frozen with its release and stays as it
is.

Seven M5 to M6 supply vias are missing in one strap row just below the upper
source buffer's halo, which the grid report lists as warnings.
