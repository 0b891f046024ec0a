Fill rate
=========

The ``fills`` run gained a stream of 384 quads at full rate, each to a line
that the L2 refills 20 quads ahead, with successive lines alternating bank
bit 0 (commit ``5b95bbb``). The first whole sign-off saw it fail on both
netlists at 0.8885 blends a clock (``signoff_first.rst`` gives the cause).

The scheduler now works on the two oldest fills at once (commit ``19aaf99``).
Fills pass from the two-entry skid buffer at the port, which keeps its
registered ``fill_ready``, into a four-entry queue. Each entry keeps its own
record of the words written and its own registered check against the quads
in flight, made as it loads. In each odd clock each bank pair takes one word,
from the older of the two front fills whose bank is free. A younger fill of
the oldest fill's line waits until that one has left. A quad now waits at
issue while any of the six buffered fills holds its line.

======================================= =============== ===============
Figure                                  Before          After
======================================= =============== ===============
fill_stream_blends_per_clock (RTL)      0.8885          2.0000
fills taken a clock, idle block         0.250           0.498
fills run length (clocks)               8,823           6,535
worst fill wait over an idle quad       2               2
registers after synthesis               16,405          17,497
cells after synthesis                   74,388          76,852
mutants caught, all / control           30/30, 20/20    29/30, 20/20
======================================= =============== ===============

The queue adds 1,060 data flops behind 20 clock gates. The core was derived
again from the new area, to 162.216 x 243.27 um at 54.0% starting
utilization. The one surviving mutant inverts a bit of the loading entry's
in-flight check, a case that the bench did not reach: a fill that enters the
queue while a quad of its line is in flight. The control unit bench reaches
it (a drain mismatch); the main bench does not yet.

The second layout, at the same settings, gave these figures in the flow's own
reports (``make timing``, functional mode):

============================== ============ ========== ===========
Stage                          Setup WNS    Setup TNS  Hold WNS
============================== ============ ========== ===========
placed, SS, ideal clocks       +2.2 ps      0          +29.9 ps
clock tree, SS                 +15.0 ps     0          +23.0 ps
global route, SS               -3.5 ps      -3.5 ps    +29.2 ps
routed, SS                     +11.6 ps     0          +26.3 ps
routed, FF                     +210.6 ps    0          +10.1 ps
============================== ============ ========== ===========

Global routing ended with three gcell edges one track over their adjusted
capacity, all with free tracks, and detailed routing ended clean after seven
iterations.
