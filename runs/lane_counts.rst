Lane count at the first synthesis
=================================

The plan leaves ``LANES`` at 1 to 3, to be set to the value of 2 or 3 whose
placed size comes nearest the estimate of 50,000 standard cells. The first
synthesis of the full RTL was run at each value with the project's synthesis
script, the SS libraries of all three Vt flavors, and the same constraints
(``make lane-counts`` at commit ``73bb7a9``; the first run on commit ``af299c9`` gave the same counts).

====== ======== ========== ============= ==========================
LANES  Cells    Registers  Area (um2)    Worst slack, ideal (ps)
====== ======== ========== ============= ==========================
1      44,598   11,646     15,541        -245
2      74,388   16,405     19,547        -82
3      103,118  21,166     23,466        -152
====== ======== ========== ============= ==========================

Each lane adds about 29,800 cells and 4,760 flops. One lane is the exact FP16
datapath of four channels at ten stages, and its flops are about a third of
its area. The slack figures are the synthesis estimate with ideal clocks and
fan-out wires, before any repair.

One lane gives one blend a clock and misses the required two (the bench's
workload run reports 1.0 at ``LANES`` = 1). Two lanes are the nearer of 2 and 3
to 50,000 cells, and a third lane adds no rate, because the single-port
source buffers bound issue at one quad every two clocks. ``LANES`` stays 2.

The block is larger than the plan's estimate of 50,000 cells. The outline is
derived from the measured cell area instead, as ``spec.rst`` describes.
