Scan links in clock-tree order
==============================

The routed layout of the frozen RTL (commit ``6090229``) carried 10,304 hold
buffers, about a tenth of its 93,324 placed cells. ``make hold-buffers``
(``scripts/hold_buffers.tcl``) classes each string of hold buffers by the
shortest path through its first buffer at FF, with the routed parasitics:

======================= ========= ========= =================================
Class                   Buffers   Strings   Path
======================= ========= ========= =================================
scan links              3,649     3,311     a flop's QN to the next SI
SRAM inputs             2,957     876       into an SRAM pin
from input ports        3,363     1,866     from a port with 0 ps of input
                                            delay to a port register
between flops           335       264       functional, flop to flop
======================= ========= ========= =================================

Cause
-----

The chains were stitched by place after global placement, before the clock
tree, in vertical bands. Neighbors in a band often sit under different leaf
buffers or clock gates, so a link's launch and capture share only the upper
part of the tree. The skew between two leaves, and the 5% derate on the part
of about 300 ps of insertion that they do not share, then outweigh clock to
QN at FF plus the 8 ps hold uncertainty.

A first trial stitched the chains again after the tree, in bins of 4 ps of
clock arrival. It left 863 hold buffers on scan links at the tree stage.
Reading the links that still needed one at FF showed the cause plainly: 864
of the 865 joined flops under different leaf nets, with skews of -26 to +12
ps, and only one joined two flops of one leaf. A link inside one leaf needs no
buffer, so clock to QN is above the SI hold time plus uncertainty at zero
skew.

Fix
---

``flow/scan_restitch.tcl`` runs in the clock-tree hook, after the tree is
built and before timing repair. It walks each clock tree depth first from its
port, through buffers and clock gates. At each net it takes the branch
nearest to where the chain stands, and within a leaf it orders the flops by
nearest neighbor. Chain neighbors then share their leaf or a near branch.
The core domain's order is cut into seven chains of equal length and the
ring domain keeps the eighth, so the chains keep their clock domains and
their balance (2,374 or 2,375 flops, and 878). Each synchronizer's first
stage stays chained straight into its second, as the placement stitch
decided. The script moves the scan ports' nets to the new ends and removes
buffers that the old links left without a load. The stitch after global
placement stays, so that placement, the CI checks and the early sign-off see
whole chains. ``make signoff`` now also runs the floorplan check on the routed
database, which walks every chain from its scan input to its scan output.

Three orders were tried on the same placement (flow's own counts, routed):

=============================== ============ ============== ==============
Order                           Scan links   Hold buffers   Link length
                                buffers      in all         (Manhattan)
=============================== ============ ============== ==============
placement bands (before)        3,649        10,304         41 mm
arrival bins of 4 ps            863 (tree)   5,596 (tree)   44 mm
tree, latest branch first       8            6,921          64 mm
tree, nearest branch first      25           7,269          52 mm
=============================== ============ ============== ==============

The last is kept, because the longer links of the latest-first order toggle
with their flops in the functional mode.

One trial run failed: with the new stitch it read the placement listing
``scan_chains.txt``, which an earlier trial had already rewritten, so the
chains' old ends were wrong. The routed floorplan check found 0 flops on
every chain and the scan flush failed on all eight (``walking one never
seen``). The placement stitch now writes ``scan_chains_placed.txt``, which
only it writes, and the stitch after the tree writes ``scan_chains.txt``.
Both checks then passed on the next run.

Results
-------

The whole sign-off judged the new layout of commit ``407de1c``
(``signoff_third.rst``), and ``make power`` style runs of the sign-off's power
check gave the loads at SS on each layout (``power_second.rst`` before). The
hold buffers are counted by ``make hold-buffers`` on each routed database.

=================================== ================== ==================
Figure                              Before (6090229)   After (407de1c)
=================================== ================== ==================
hold buffers, scan links            3,649              25
hold buffers, SRAM inputs           2,957              3,177
hold buffers, from input ports      3,363              3,549
hold buffers, between flops         335                518
hold buffers in all                 10,304             7,269
placed cells                        93,324             90,303
cell area                           13,961 um2         13,756 um2
SLVT share of cells                 5.9%               8.2%
wire length                         542 mm             569 mm
setup slack, func, SS / FF          +17.4 / +212 ps    +24.7 / +204 ps
hold slack, func, SS / FF           +25.6 / +8.6 ps    +30.5 / +11.6 ps
setup slack, shift, SS / FF         +141 / +485 ps     +145 / +482 ps
hold slack, shift, SS / FF          +25.6 / +8.6 ps    +30.5 / +11.6 ps
standard cells, full load, SS       36.97 mW           37.26 mW
idle / full load, SS                6.6%               6.9%
partial / full load, SS             30.1%              30.3%
=================================== ================== ==================

The scan-link hold buffers fell by 99.3%. Full-load power at SS did not fall
with them but rose by 0.3 mW (0.8%). The links are 11 mm longer in all and
hang on the flops' functional outputs. The new layout also has about 1,900
more SLVT cells, which raised leakage at SS from 1.68 to 1.82 mW in the idle
run. The extra load on the flop outputs is the likely reason that repair
chose faster cells, but this was not traced path by path. The other classes
of hold buffers moved by a few hundred with the new repair, in both
directions.

Not checked: the class of a string comes from its worst path at FF in the
functional mode alone. The SRAM-input and port classes were left as they
are. The SRAM views ask for about 50 ps of hold at every corner, and the
port budgets give inputs 0 ps of minimum delay at the mean clock arrival,
which the integrator's own hold margin replaces.
