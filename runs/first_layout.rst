First layouts
=============

The full block went from synthesis to GDS on its designed floorplan in the
first layout runs: the source buffers above and below the keep-out on the
west edge, the header buffer beside it, the four banks in two columns on the
east side, pins by edge, the M1 to M9 grid, eight scan chains and a clock tree
with the SRAM clock pins on the register tree. A run from synthesis to GDS
takes about three minutes on eight threads. The sign-off checks were then run
group by group on the routed design, and each failure below was traced to its
cause and fixed in the flow before the next run.

============================ ============================================ ===========================================
Failure                      Cause                                        Fix
============================ ============================================ ===========================================
exceptions lost after scan   swapping a flop for its scan twin destroys   the floorplan hook reads the constraints
                             and recreates it, and drops every exception  again after the swap
                             that names it
taps without supply beside   the keep-out's routing blockage cut the      the rows are cut one row and 1 um beyond
the keep-out                 power rails of the rows next to it           the keep-out
wide-metal spacing on M8/M9  straps 0.4 um apart                          straps 1.0 um apart
SRAM clock slew 157 ps,      the SRAM clock pins hung on one register     each SRAM clock pin gets its own buffer,
port skew 70 ps              leaf overloaded it                           fed from the net above the nearest leaf
scan_en slew 0.40 ns against scan_en is constant in the functional mode,  flow/scan_enable.tcl builds and keeps its
0.32 ns on 59 pins           so repair never sized its tree               own tree
netlist read failure         a new instance and a new net shared a name   separate names
IR feed points off the grid  one row of bumps lay 2 um beyond the M9      bump rows every 40 um, ending at 228 um
                             straps
fast-corner view stopped     the saved constraints name the slow library  the views are written from a copy without
                             in their driving cells                       those lines, one corner a session
starting utilization 55.1%   the RTL grew from 71,759 to 74,388 cells     outline recomputed: core 160.002 x
                                                                          240.03 um, 54.0%, aspect 1.500
============================ ============================================ ===========================================

Timing of the layout at commit ``53b40f3`` (flow inputs unchanged since
``73bb7a9``), from the flow's own reports at each stage (``make timing``),
in the functional mode:

============================== ============ ========== ===========
Stage                          Setup WNS    Setup TNS  Hold WNS
============================== ============ ========== ===========
placed, SS, ideal clocks       -9.9 ps      -10.7 ps   +31.6 ps
clock tree, SS                 +15.8 ps     0          +23.6 ps
routed, SS                     +15.1 ps     0          +32.3 ps
routed, FF                     +219.1 ps    0          +7.7 ps
============================== ============ ========== ===========

The two placed endpoints that miss are in lane 0: the blend channel's adder
stage (stage 4 to 5, a select gate and five full-adder cells) and the pack
stage. Repair after the clock tree closes them. Detailed routing ended with no
violation after five iterations (5,731 at the first). Hold repair added about
8,900 buffers, mostly on the short scan links between neighboring flops.

Earlier placements of the RTL before its last changes gave WNS of +6.8,
-17.0 and -24.0 ps at the placed stage. Those runs were not kept.

Global routing left one gcell edge on M6 one track over its adjusted
capacity, with free tracks on that edge, from 12,021 tracks of
overflow after the first routes. Detailed routing then ended clean.
