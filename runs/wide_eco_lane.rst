Lane unit bench on the release 1.5 copy
=======================================

The lane unit bench (``tb/unit/lane``) was written for release 1.0. Its
Python reference had no source clamp, its build did not compile
``rtl/rop_lane_clamp.sv``, and its minimum and maximum gave 0x7E00 for any
NaN, so it could not run on the release 1.1 copy, whose lane instantiates the
clamp, nor on the release 1.5 copy. It had not been run on either.

``eco_minmax/lane_bench.patch`` is applied with the other release 1.5 patches
by ``make wide-eco-sources``. It compiles the clamp, makes the reference follow
the release 1.1 clamp (NaN and negative UNORM sources to +0, above 1.0 to
0x3C00, ahead of every factor) and the release 1.5 rule (exactly one NaN
returns the other input's bits), and tags each vector with a group. Two groups
are new: "NaN minimum and maximum" (every NaN pattern as source and as
destination on RGBA16, and mixed RGBA16 and R11G11B10 pixels) and "source
clamp" (edge values through every factor that reads a source, and pixels with
both sources out of range). The bench counts results by group, ends with a
pass or fail line and exits nonzero on a mismatch, on an unparsed line or on a
file cut short.

``make wide-eco-lane`` runs the patched bench on the release 1.5 copy, then
runs the same vector file on a copy with ``eco_minmax/rtl.patch`` taken back
out (the release 1.4 channel), which must fail in the NaN group and nowhere
else. Run of 2026-12-21 on commit ``4160b4c`` plus the target (3,000 random
pixels, 200,222 vectors):

======================= ======================== =============================
Group                   Release 1.5 copy         Release 1.4 channel
======================= ======================== =============================
NaN minimum and maximum 6,353 checked, 0 failed  6,353 checked, 6,240 failed
source clamp            37,560 checked, 0 failed 37,560 checked, 0 failed
minimum and maximum     3,793 checked, 0 failed  3,793 checked, 0 failed
the other 12 groups     0 failed                 0 failed
verdict                 PASS                     FAIL, 6,240 of 222,558 cycles
======================= ======================== =============================

The 113 vectors of the NaN group that pass on the release 1.4 channel have two
NaNs, no NaN in the written channel, or that channel masked. A copy whose clamp
passes values straight through failed in the source clamp group (13,238) and
in five others, with none in the NaN group, so the two groups do not overlap.
The default run (200,000 random pixels) passed in 156 s, 140 s of it in the
Python vector writer. The target takes about 100 s and runs in CI.

Not covered here: the constant clamp sits in ``rop_lane_feed.sv``, outside
the lane, so the vector writer clamps UNORM constants as the feed would and
the top-level bench covers the feed. A UNORM target clamps a NaN source to +0
before the blend, so the NaN rule shows only in RGBA16 and the red, green and
blue of R11G11B10. Operations 5 to 7 are still treated as add.
