Core reset mend and scan enable timing
======================================

Releases 1.5.1 and 1.6 had two faults that need a change of the RTL and of
the constraints. Releases 1.5.2 and 1.6.1 carry both mends, each in one new
layout by its release's flow, at commit ``61c0968`` (layouts on 8 threads).

Late arm after a core reset
---------------------------

With release 1.5.1's RTL, the bench's ``resets`` run now begins with this
input: draw A on target 0 with 8 quads, which drain, then one shadow byte
and the first four bytes of draw B's arm, 4 quads of B, a core reset of 6
clocks at cycle 671, B's last arm byte taken at ``ring_in`` at cycle 706,
29 clocks after ``rst_n`` rose, and then an arm of draw C with no writes and
8 quads of C. No quad of C drains:

::

   BENCH FAIL: test=resets cycle=12314 watchdog: quads 20/407, fills 8/374, drains 8/397, ring 30/212, controls 1/7 0/3

Release 1.6 stops at the same place (cycle 20948, quads 20/1197). B's arm
reached the core after the three clocks in which a core reset releases an
open arm, and the copy condition waits for a valid active state or a head
quad with B's token. Neither can come, since the reset cleared
``active_valid`` and dropped B's quads, and the ring node keeps
``ring_in_ready`` low until the acknowledge, so C's arm waits at
``ring_in`` for ever, with every slice behind it.

The mend (``core_reset/rtl.patch``) also releases a waiting arm while
``active_valid`` is low and the head quad carries another token. Draws are
armed in the order of their quads, so such an arm has no quad left. The
reference model learns the same rule, and its unit test covers it. The
same run passes on both mended copies, and so did the other eleven runs of
release 1.5.2 and ``resets``, ``draws`` and ``random1`` of release 1.6.1
in the simulator, and the sign-off's bench check of all twelve runs of each
release in ``make r152-function`` and ``make r161-function``. The input alone also ran with seeds 2 to 13, across the ring
clock's phases: it passed on release 1.5.2 and failed on release 1.5.1
every time, and it failed on release 1.5.2's RTL with the mend left out
(the fault ``core_reset_no_stale_release``). ``make r152-late-arm-r151``
and ``make r161-late-arm-r16`` run the new ``resets`` run on the old RTL
and pass only when it stops after the sequence's first 20 quads.

The input was first written as a thirteenth bench run, ``late_arm``. The
sign-off's design check takes twelve runs at most, so it went into the
``resets`` run before any sign-off ran. The first ``make r161-function`` on
the replaced machine failed before any check, because pytest was not
installed there (``No module named pytest``). After its install the same
target passed.

Scan enable
-----------

Both modes of releases 1.0 to 1.6 held ``scan_en`` by case analysis. The
shift constraints of the new releases time it with the shift mode's 4 ns
input budget and 0 ps hold budget on ``clk``. A first trial on the routed
release 1.6 database, with the flow's extraction in the router's timer,
failed the acknowledge synchronizer's 888 ps bound from ``clk`` by
3.58 ns at FF, because the bound named the first stage's cells, and with
them their scan enable pins. Naming the data pins left these figures, from
a script of that trial that is not kept:

===================================== ============= =============
Figure, release 1.6 database          Release 1.6   Release 1.4
===================================== ============= =============
shift mode, worst setup at SS         +76.36 ps     +119.0 ps
shift mode, worst hold at FF          +6.71 ps      +7.83 ps
``scan_en`` hold at FF                +120.6 ps     +105.4 ps
``scan_en`` hold at SS                +254.3 ps     +222.8 ps
===================================== ============= =============

Hold margin of release 1.5.2
----------------------------

The first layout of release 1.5.2, with release 1.4's 11 ps hold margin,
gave in ``signoff run signoff/rop_1_5_2.toml --only slack,electrical``:

::

   PASS  slack        36 of 36 items passed, 367 s
   figures: period_ns=0.888 setup_slack_ns=0.02652 hold_slack_ns=0.002717

The worst hold end at FF was ``u_target_state.g_target[1].color[8]`` from
``scan_in[2]``, at +2.7 ps against the 5 ps goal. Its input delay counts
from the reference pin that the sign-off picks at the mean clock arrival
on the final layout (DR-Q8), which sits 19 ps earlier than this flop's
clock, so the path lost 8.3 ps from the flow's margin. The second layout
takes a 15 ps margin, the goal plus that loss and 1 ps:

=================== ============ ============ ============
Figure              First        Second       Goal
=================== ============ ============ ============
hold margin         11 ps        15 ps
setup at SS         +26.5 ps     +23.5 ps     >= +10 ps
hold at FF          +2.7 ps      +9.3 ps      >= +5 ps
=================== ============ ============ ============

Release 1.6.1's layout gave +32.5 ps setup at SS and +5.0 ps hold at FF
(``quad_color[253]`` into the skid buffer) in the same check. It was built
twice, before and after the bench change, with the same DEF.

Sign-offs
---------

``make r161-signoff SIGNOFF_ARGS=--record`` on commit ``f7371c1``'s tree,
with the views kept from ``make r161-views`` and its power runs, took
2,486 s and passed with every own check:

::

   PASS  slack        36 of 36 items passed, 668 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 151 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rop_1_6_1: 30 passed; not applicable: frozen, antenna, levels, record

The shift mode's worst setup end at SS, +108.9 ps, is a path from the
shadow token to the queue's read pointer under the crossing's 888 ps
bound, and its worst hold end is the functional one. The fault
``core_reset_no_stale_release`` failed the ``resets`` run at the watchdog
after 20 quads. Hold at FF, +5.0 ps (``quad_color[253]`` into the skid
buffer), meets its goal by 0.01 ps. The layout has 2,032 hold buffers, 357
fewer than release 1.6, and 597 more cells after synthesis.

``make r152-signoff SIGNOFF_ARGS=--record`` on the same tree, with the
views kept from ``make r152-views``, took 1,857 s and passed with every own
check:

::

   PASS  slack        36 of 36 items passed, 296 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       6 of 6 items passed, 136 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rop_1_5_2: 30 passed; not applicable: frozen, antenna, levels, record

Hold at FF is +9.3 ps (``fill_data[171]`` into the fill input), and the path
from ``scan_in[2]`` now holds +29.6 ps at SS. The layout has 1,372 hold
buffers, 652 fewer than release 1.4, and the five faults of the select and
the new one each failed the ``resets`` run. The shift mode's worst setup
end, +73.4 ps at SS, runs from the shadow token to a cache bank's chip
enable under the crossing's 888 ps bound.

================================= ============ ============ ============ ============
Figure                            1.5.1        1.5.2        1.6          1.6.1
================================= ============ ============ ============ ============
setup at SS                       +19.8 ps     +23.5 ps     +18.7 ps     +32.5 ps
hold at FF                        +6.8 ps      +9.3 ps      +5.9 ps      +5.0 ps
shift mode setup at SS            +130.7 ps    +73.4 ps     +86.7 ps     +108.9 ps
cell area                         13,546 um2   13,525 um2   13,634 um2   13,906 um2
power, TT, workload               69.48 mW     69.73 mW     67.98 mW     67.67 mW
wire length                       558,606 um   542,182 um   589,928 um   577,251 um
static IR drop                    1.83%        1.83%        1.48%        1.51%
hold buffers                      2,024        1,372        2,389        2,032
cells after synthesis             77,234       77,248       77,217       77,814
================================= ============ ============ ============ ============

The earlier releases' figures are those of their records, and the cells
after synthesis are the sign-off's ``synth_cells``. Not checked:
why release 1.6.1 carries 272 um2 more cell area than release 1.6 from 40
um2 more after synthesis, and the chip's flat timing with the new models.

CI
--

``.ci/run`` from a fresh clone of ``f7371c1`` with an empty home, pinned to
cores 8 to 14 while the release 1.5.2 sign-off ran beside it, passed 22 of
22 stages in 1,845 s, over the 20-minute aim. Its stages now take the
function checks, placement, equivalence and early checks of releases 1.5.2
and 1.6.1 and the ``resets`` run on the old RTL, in place of the ECO stages
of releases 1.5 and 1.5.1 and the derivative's own.
