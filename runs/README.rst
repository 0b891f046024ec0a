Runs
====

Each row is a run that decided something. Timing is in the functional mode at
SS unless the row says otherwise, and a record in this folder gives the
reports' lines, the cause and the fix. ``runs/signoff.csv`` holds the figures
of the last whole sign-off run, written by its ``--record`` option.

.. csv-table::
   :header: "Run", "Commit", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "GR overflow", "DRC", "Area", "Record"
   :widths: 14, 8, 12, 8, 8, 8, 10, 6, 14, 12

   "lane counts", "73bb7a9", "synthesis at LANES 1, 2, 3", "-82 (estimate)", "n/a", "n/a", "n/a", "n/a", "19,547 um2 at LANES 2", "lane_counts.rst"
   "first layout, placed", "73bb7a9", "placement", "-9.9", "-10.7", "+31.6", "n/a", "n/a", "core 160.0 x 240.0 um", "first_layout.rst"
   "first layout, routed", "73bb7a9", "GDS", "+15.1", "0", "+7.7 (FF)", "1 edge (free tracks)", "0", "utilization 58.4%", "first_layout.rst"
   "first power", "73bb7a9", "power at SS and TT", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "power_first.rst"
   "first mutants", "2b574d1", "function checks", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "mutants_first.rst"
   "first sign-off", "53b40f3", "whole sign-off, FAIL (gatesim)", "+18.8", "0", "+6.2 (FF)", "n/a", "0", "cells 13,275 um2", "signoff_first.rst"
   "second layout, placed", "6090229", "placement", "+2.2", "0", "+29.9", "n/a", "n/a", "core 162.2 x 243.3 um", "fill_rate.rst"
   "second layout, routed", "6090229", "GDS", "+11.6", "0", "+10.1 (FF)", "3 edges (free tracks)", "0", "utilization 58.5%", "fill_rate.rst"
   "second sign-off", "6090229", "whole sign-off, PASS", "+17.4", "0", "+8.6 (FF)", "n/a", "0", "cells 13,961 um2", "signoff_second.rst"
   "second power", "6090229", "power at SS and TT", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "power_second.rst"
   "RTL freeze", "6090229", "outline fixed", "n/a", "n/a", "n/a", "n/a", "n/a", "die 41,232.6 um2", "rtl_freeze.rst"
   "ring wait", "87bdc86", "ring unit bench, 16 runs", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "ring_wait.rst"
   "read-to-write latency", "357a01d", "bench and own monitor", "n/a", "n/a", "n/a", "n/a", "n/a", "13 clocks", "read_to_write.rst"
   "scan stitch trials", "407de1c", "routed, four orders; one run FAIL (chains cut, scan flush)", "+14.0 to +17.7", "0", "+10.5 to +11.6 (FF)", "n/a", "0", "n/a", "scan_restitch.rst"
   "third layout, routed", "407de1c", "GDS", "+14.0", "0", "+11.6 (FF)", "23 edges (free tracks)", "0", "utilization 58.0%", "scan_restitch.rst"
   "third sign-off", "407de1c", "whole sign-off, PASS", "+24.7", "0", "+11.6 (FF)", "n/a", "0", "cells 13,756 um2", "signoff_third.rst"
   "third power", "407de1c", "power at SS and TT", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "power_third.rst"
   "release 1.0", "c6cd64d", "clean clone, make signoff with --release, PASS", "+24.7", "0", "+11.6 (FF)", "n/a", "0", "cells 13,756 um2", "release_1_0.rst"
   "ECO trials", "28564cd", "routed ECO, three runs; two stopped or FAIL (repair touched start cells; scan chain 6 cut)", "-205.7 (placed, area-mapped clamp) to +37.2 through new cells", "n/a", "n/a", "n/a", "0", "n/a", "eco_clamp.rst"
   "frozen trial", "8a80488", "frozen check on a hand-edited 1.0 DEF", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "eco_clamp.rst"
   "ECO partial sign-off", "01a049b", "12 checks of rop_eco, PASS (frozen, equiv, rtl, slack, clocks, goals)", "+24.7", "0", "+11.6 (FF)", "n/a", "n/a", "cells 13,821 um2", "eco_clamp.rst"
   "ECO layout", "01a049b", "GDS, 677 cells added, 0 moved", "+24.7 (block), +127.6 through new cells", "0", "+11.6 (FF)", "5 edges (free tracks)", "0", "cells 13,821 um2", "eco_clamp.rst"
   "ECO power", "7c45716", "power at SS and TT", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "eco_clamp.rst"
   "ECO sign-off", "70b3388", "whole sign-off of rop_eco, PASS, with --record", "+24.7", "0", "+11.6 (FF)", "n/a", "0", "cells 13,821 um2", "eco_clamp.rst"
   "release 1.1", "fcd2117", "clean clone, make signoff with --release for both releases, PASS", "+24.7", "0", "+11.6 (FF)", "n/a", "0", "cells 13,821 um2", "release_1_1.rst"
   "rebuild of 1.0 and 1.1", "05a6936", "clean clone, make eco, both DEFs byte-identical; again with the refactored clock-tree hook, both OK", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "rebuild_hashes.rst"
   "hold and leakage causes of 1.1", "32f91b8", "hold buffers, hold causes and power by class on the 1.1 layout", "n/a", "n/a", "n/a", "n/a", "n/a", "7,270 hold buffers", "recovery_causes.rst"
   "1.2 first layout", "b6a2e59", "GDS, slack check FAIL (setup goal, hold)", "+7.1", "0", "-2.4 (FF)", "1 edge (free tracks)", "0", "cells 13,409 um2", "recovery_layout.rst"
   "1.2 second layout", "fe3f59d", "GDS, slack check PASS, 625 pins moved", "+24.3", "0", "+3.5 (FF)", "n/a", "0", "cells 13,407 um2", "recovery_layout.rst"
   "1.2 third layout", "7f80173", "GDS, slack check PASS, pins as in 1.0", "+21.7", "0", "+4.1 (FF)", "2 edges (free tracks)", "0", "cells 13,376 um2", "recovery_layout.rst"
   "1.2 sign-off", "3c4a3ed", "whole sign-off of rop_1_2, PASS, with --record; own checks PASS after de200d3", "+21.7", "0", "+4.1 (FF)", "n/a", "0", "cells 13,375 um2", "recovery_layout.rst"
   "release 1.2", "f8db310", "clean clone beside the lock copy, make release-1-2, PASS; 1.0 and 1.1 DEFs OK", "+21.7", "0", "+4.1 (FF)", "n/a", "0", "cells 13,375 um2", "release_1_2.rst"
   "CI of 1.2", "9e0b066", ".ci/run from a fresh clone, 10 of 10 stages (f8db310 stopped at stage 4)", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_2.rst"
   "rebuild before the speed grade", "610efdb", "clean clone, make eco r12-final, the 1.0, 1.1 and 1.2 DEFs OK", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "rebuild_hashes.rst"
   "1.2 layout at 833 ps", "d4c1939", "routed 1.2 layout timed against the 833 ps constraints", "-39.6", "-10,713", "n/a", "n/a", "n/a", "n/a", "speed_grade_paths.rst"
   "1.3 run 1", "7b3402d", "GDS, slack PASS, goals missed (hold +3.0 ps, IR 2.61%)", "+23.1", "0", "+3.0 (FF)", "n/a", "0", "cells 13,623 um2", "speed_grade_paths.rst"
   "1.3 run 2", "610efdb", "GDS, slack PASS, hold goal missed by 0.1 ps, IR 2.62%", "+20.0", "0", "+4.9 (FF)", "n/a", "0", "cells 13,886 um2", "speed_grade_layout.rst"
   "1.3 run 3", "8ba4f83", "GDS, slack, power and IR PASS, every goal met", "+17.5", "0", "+8.9 (FF)", "3 edges (free tracks)", "0", "cells 13,539 um2", "speed_grade_layout.rst"
   "1.3 sign-off", "8ba4f83", "whole sign-off of rop_1200 on run 3, PASS, goals 10 of 10, with --record (figures in a4b3bd1); make r13-checks PASS", "+17.5", "0", "+8.9 (FF)", "n/a", "0", "cells 13,539 um2", "speed_grade_layout.rst"
   "CI of 1.3", "e9e8b54", ".ci/run from a fresh clone, 10 of 10 stages in 994 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_3.rst"
   "release 1.3", "a4b3bd1", "clean clone beside the lock copy, make release-1-3, PASS; 1.0, 1.1 and 1.2 DEFs OK", "+17.5", "0", "+8.9 (FF)", "n/a", "0", "cells 13,539 um2", "release_1_3.rst"
   "CI after release 1.3", "1095646", ".ci/run from a fresh clone, empty home, 10 of 10 stages in 938 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_3.rst"
   "clean-clone layouts 1.2 and 1.3", "e2d0397", "make layouts-1-2 (382 s) and layouts-1-3 (165 s), base, eco, r12 and r13 DEFs OK", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_4.rst"
   "header grid rerun", "e2d0397", "make header-grid-ir on the 1.3 floorplan, five strap variants, 17.9 to 11.1 mV", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "header_grid_ir.rst"
   "wide trial A", "0dd1ae5", "global route, plan's floorplan, no spares", "-24.4 (grt)", "-66.7", "-11.4 (FF, grt)", "35 edges (free tracks)", "n/a", "n/a", "wide_floorplan.rst"
   "wide trial B", "0dd1ae5", "global route, bank pairs at the edges, no spares", "+11.6 (grt)", "0", "+0.6 (FF, grt)", "40 edges (free tracks)", "n/a", "n/a", "wide_floorplan.rst"
   "wide run 1", "ea46e43", "GDS, slack PASS, area goal missed (13,960 um2)", "+22.6", "0", "+8.5 (FF)", "35 edges (free tracks)", "0", "cells 13,960 um2", "wide_layout.rst"
   "wide run 2", "a93af5e", "GDS, slack, power and IR PASS", "+22.7", "0", "+6.8 (FF)", "33 edges (free tracks)", "0", "cells 13,546 um2", "wide_layout.rst"
   "wide sign-off", "a93af5e", "whole sign-off of rop_wide on run 2, PASS, goals 11 of 11, with --record (figures in 86a66fc); make wide-checks PASS", "+22.7", "0", "+6.8 (FF)", "n/a", "0", "cells 13,546 um2", "wide_layout.rst"
   "CI of 1.4", "86a66fc", ".ci/run from a fresh clone, empty home, 11 of 11 stages in 590 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_4.rst"
   "release 1.4", "86a66fc", "clean clone beside the lock copy, make release-1-4, PASS; 1.0 to 1.3 DEFs OK before, wide DEF OK after", "+22.7", "0", "+6.8 (FF)", "n/a", "0", "cells 13,546 um2", "release_1_4.rst"
   "CI after release 1.4", "cc77b77", ".ci/run from a fresh clone, empty home, 11 of 11 stages in 485 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_4.rst"
   "wide trial C", "7639dff", "global route, both floorplan fixes, no spares", "+5.1 (grt)", "0", "-0.7 (FF, grt)", "24 edges (free tracks)", "n/a", "n/a", "wide_floorplan.rst"
   "CI of the last records", "83c873d", ".ci/run from a fresh clone, empty home, 11 of 11 stages in 479 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_4.rst"
   "1.5 plan", "155add0", "edit only, placement estimates of the changed paths", "-20.7 (estimate)", "n/a", "n/a", "n/a", "n/a", "59 spare gates planned", "wide_eco_plan.rst"
   "1.5 ECO, failed calls", "155add0", "route script stopped (unset layer variable), then 6 violations left on M2", "n/a", "n/a", "n/a", "n/a", "6", "n/a", "wide_eco_layout.rst"
   "1.5 ECO run 1", "1c78954", "GDS, first map, frozen and equiv PASS", "-21.25", "-301.1", "+29.6 (SS)", "n/a", "0", "0 cells added", "wide_eco_layout.rst"
   "1.5 ECO trials 4 to 9", "f914fd6", "GDS, steered selects, own slack script", "-78.1 to -14.6", "n/a", "n/a", "n/a", "0", "0 cells added", "wide_eco_layout.rst"
   "1.5 ECO final", "ac85b7d", "GDS, final map, DEF repeated byte for byte, sign-off slack -1.3 ps", "-14.6 (own), -1.3 (sign-off)", "n/a", "+6.5 (FF)", "n/a", "0", "0 cells added", "wide_eco_layout.rst"
   "1.5 bench and faults", "ebcc3c1", "patched model tests 831 pass, bench 16 of 16 on the 1.5 RTL, 11 of 16 on the 1.4 function, 5 of 6 faults caught (sixth not visible at the ports)", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "wide_eco_bench.rst"
   "1.5 partial sign-offs", "1c78954", "run 1 and final map, slack FAIL (-4.8 and -1.3 ps), frozen, equiv, routing PASS; two pin-swap trials FAIL (-1.6, -3.1 ps)", "-4.8 to -1.3", "-25.5 (run 1)", "+7.0 (FF, run 1)", "n/a", "0", "n/a", "wide_eco_layout.rst"
   "1.5 first whole sign-off", "0d76981", "whole sign-off, FAIL on record alone (no row yet), slack and goals open", "-1.3", "-1.3", "+6.5 (FF)", "n/a", "0", "cells 13,546 um2", "wide_eco_layout.rst"
   "1.5 own checks, stopped", "0d76981", "make wide-eco-checks stopped at its power runs beside the sign-off (memory), run again alone", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "wide_eco_layout.rst"
   "1.5 whole sign-off", "2280445", "whole sign-off with --record, OPEN (29 passed; slack and goals open)", "-1.3", "-1.3", "+6.5 (FF)", "n/a", "0", "cells 13,546 um2", "wide_eco_layout.rst"
   "1.5 own checks", "afa7d64", "make wide-eco-checks, PASS; masks M1 to M6 and V1 to V5, 143 nets, no neighbour moved", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "wide_eco_layout.rst"
   "release 1.5", "afa7d64", "clean clone beside the lock copy, make release-1-5, FAIL (slack and goals open); 1.0 to 1.4 DEFs OK before, ECO DEF OK after, own checks PASS", "-1.3", "-1.3", "+6.5 (FF)", "n/a", "0", "cells 13,546 um2", "release_1_5.rst"
   "CI of 1.5", "afa7d64", ".ci/run from a fresh clone, empty home, 13 of 13 stages in 858 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_5.rst"
   "CI after release 1.5", "056b0f3", ".ci/run from a fresh clone, empty home, 13 of 13 stages in 928 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_5.rst"
   "CI of the last records", "ca9bdcf", ".ci/run from a fresh clone, empty home, 13 of 13 stages in 870 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_5.rst"
   "1.5.1 scorer and plan", "3d9c942", "slack scorer against the slack check on 1.4, 1.5 and 1.5 run 1 routed again (-4.8 ps); plan-mode placement estimates of seven ways", "+32.6 and +42.4 (estimate, alpha channels)", "n/a", "n/a", "n/a", "n/a", "59 spare gates and 1 reused cell planned", "wide_eco2_plan.rst"
   "1.5.1 routed maps", "3d9c942", "GDS, three maps, slack check each: +19.8, +19.7, +7.1 ps", "+19.8 (chosen)", "0", "+6.8 (FF)", "n/a", "0", "0 cells added", "wide_eco2_layout.rst"
   "1.5.1 ECO", "3d9c942", "GDS, chosen map, DEF repeated byte for byte", "+19.8", "0", "+6.8 (FF)", "n/a", "0", "0 cells added, 1 rewired", "wide_eco2_layout.rst"
   "lane unit bench, 1.5", "4160b4c", "patched copy PASS, 1.4 channel FAIL in the NaN group alone", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "wide_eco_lane.rst"
   "1.5.1 whole sign-off", "ddbd062", "whole sign-off with --record, PASS (31 passed)", "+19.8", "0", "+6.8 (FF)", "n/a", "0", "cells 13,546 um2", "wide_eco2_layout.rst"
   "release 1.5.1", "ddbd062", "clean clone beside the lock copy, make release-1-5-1, SIGNOFF PASS (32 passed), 7 DEFs OK, 3,678 s", "+19.8", "0", "+6.8 (FF)", "n/a", "0", "cells 13,546 um2", "release_1_5_1.rst"
   "CI of 1.5.1", "ddbd062", ".ci/run from a fresh clone, empty home, 15 of 15 stages, 1,168 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_5_1.rst"
   "CI after release 1.5.1", "a1cf3b7", ".ci/run from a fresh clone, empty home, 15 of 15 stages, 844 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_5_1.rst"
   "CI of the 1.5.1 records", "bf22ff4", ".ci/run from a fresh clone, empty home, 15 of 15 stages, 841 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_5_1.rst"
   "1.6 bench and faults", "eb1719f", "model tests 831 pass; lock, design, bench 16 of 16; coverage, mutants, faults 4 of 4; held quads 258 (1.5: 66)", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "deep_bench.rst"
   "1.6 equivalence", "eb1719f", "global placement of the first layout against the derivative's RTL, EQUIVALENT in 29 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "deep_bench.rst"
   "1.6 trial 1", "eb1719f", "GDS, the plan; wire goal missed (610,878 um), hold -2.78 ps (own timing)", "+18.5 (own)", "n/a", "-2.78 (FF, own)", "2 edges (free tracks)", "0", "cells 13,564 um2", "deep_floorplan.rst"
   "1.6 trial 2", "eb1719f + pins", "GDS, fill and drain halves by bank pair, DEF repeated byte for byte", "+12.2 (own)", "n/a", "+7.83 (FF, own)", "7 edges, 4 after repair (free tracks)", "0", "cells 13,634 um2", "deep_floorplan.rst"
   "1.6 layout", "1e928cc", "GDS, trial 2 with the final extraction by OpenRCX, DEF unchanged", "+18.7", "0", "+5.9 (FF)", "4 edges (free tracks)", "0", "cells 13,634 um2", "deep_layout.rst"
   "1.6 flow against sign-off", "0454ac8", "make deep-correlation, FAIL: 9 of 10 setup ends and the hold end within 1.15 ps, one end 8.72 ps by the router's timer", "+18.19 (flow), +18.74 (sign-off)", "n/a", "+6.71 / +5.88 (FF)", "n/a", "n/a", "n/a", "deep_layout.rst"
   "1.6 whole sign-off", "5ccd528", "whole sign-off with --record, SIGNOFF PASS (30 passed); make deep-checks PASS after 5a5e486", "+18.7", "0", "+5.9 (FF)", "n/a", "0", "cells 13,634 um2", "deep_layout.rst"
   "CI of 1.6", "11544d2", ".ci/run from a fresh clone, empty home, 20 of 20 stages in 1,372 s beside the release run", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_6.rst"
   "release 1.6", "11544d2", "clean clone beside the lock copy, make release-1-6, SIGNOFF PASS (31 passed), 8 DEFs OK, 3,364 s", "+18.7", "0", "+5.9 (FF)", "n/a", "0", "cells 13,634 um2", "release_1_6.rst"
   "CI after release 1.6", "1cc9b74", ".ci/run from a fresh clone, empty home, alone, 20 of 20 stages in 1,230 s (derivative's stages 362 s)", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_6.rst"
   "CI of the 1.6 check tests", "02a7620", ".ci/run from a fresh clone, empty home, 20 of 20 stages in 1,179 s, check tests 78 of 78", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_6.rst"
   "1.6 correlation, first run", "before 0454ac8", "make deep-correlation with ten ends per path group, FAIL (30 ends, scan_out[7] 18.42 ps apart); end selection fixed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "deep_layout.rst"
   "1.6 picture target", "ee2c04d", "make deep-picture FAIL (ODB-0421, release 1.0's macros in the lookup); fixed, same picture", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_6.rst"
   "CI of the last 1.6 records", "73c6b23", ".ci/run from a fresh clone, empty home, alone, 20 of 20 stages in 1,352 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_6.rst"
   "1.5.2 and 1.6.1 late arm", "61c0968", "resets run, FAIL on the RTL of 1.5.1 and 1.6 (watchdog after 20 quads), PASS on 1.5.2 and 1.6.1", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "core_reset_mend.rst"
   "1.5.2 first layout", "before 61c0968", "GDS, slack check; hold at FF under its goal, margin raised", "+26.5", "0", "+2.7 (FF)", "n/a", "n/a", "n/a", "core_reset_mend.rst"
   "1.5.2 second layout", "61c0968", "GDS, slack check", "+23.5", "0", "+9.3 (FF)", "12 edges (free tracks)", "0", "n/a", "core_reset_mend.rst"
   "1.6.1 layout", "61c0968", "GDS, slack check, same DEF before and after the bench change", "+32.5", "0", "+5.0 (FF)", "1 edge (free tracks)", "0", "n/a", "core_reset_mend.rst"
   "1.6.1 sign-off", "61c0968 with views/r161", "whole sign-off with --record, PASS; own checks and power PASS", "+32.5", "0", "+5.0 (FF)", "n/a", "0", "cells 13,906 um2", "core_reset_mend.rst"
   "1.5.2 sign-off", "f7371c1 with views/r152", "whole sign-off with --record, PASS; own checks and power PASS", "+23.5", "0", "+9.3 (FF)", "n/a", "0", "cells 13,525 um2", "core_reset_mend.rst"
   "CI of 1.5.2 and 1.6.1", "f7371c1", ".ci/run from a fresh clone, empty home, on cores 8 to 14 beside the 1.5.2 sign-off, 22 of 22 stages in 1,845 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "core_reset_mend.rst"
   "CI of 1.5.2 and 1.6.1 records", "47fcd94", ".ci/run from a fresh clone, empty home, on cores 8 to 14 beside the release run, 22 of 22 stages in 1,543 s", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_6_1.rst"
   "releases 1.5.2 and 1.6.1", "47fcd94", "clean clone, make release-1-6-1, PASS (both sign-offs 31 passed, 8 DEF hashes OK), 6,399 s", "+23.5 / +32.5", "0", "+9.3 / +5.0 (FF)", "n/a", "0", "cells 13,525 / 13,906 um2", "release_1_6_1.rst"
   "CI after releases 1.5.2 and 1.6.1", "bb5e601", ".ci/run from a fresh clone, empty home, alone, 22 of 22 stages in 1,540 s, check tests 85 of 85", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_6_1.rst"
   "1.6.1 function checks, first try", "61c0968", "make r161-function FAIL before any check (pytest not installed on the machine); PASS after its install", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "core_reset_mend.rst"
   "CI of the last 1.6.1 records", "4e51f0b", ".ci/run from a fresh clone, empty home, alone, 22 of 22 stages in 1,421 s, check tests 85 of 85", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_6_1.rst"
   "CI after the core reset arming text", "24b3881", ".ci/run from a fresh clone, empty home, alone, 22 of 22 stages in 1,376 s, check tests 85 of 85", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release_1_6_1.rst"
