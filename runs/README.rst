Runs
====

Each row is a run that decided something. Timing is in the functional mode at
SS unless the row says otherwise, and a record in this folder gives the
reports' lines, the cause and the fix. ``runs/signoff.csv`` holds the figures
of the last whole sign-off run, written by its ``--record`` option.

=================== ========= ==================== ========== ========= ========= ========== ======= ===================== =======================
Run                 Commit    Stage reached        WNS (ps)   TNS (ps)  Hold (ps) GR overflow DRC    Area                  Record
=================== ========= ==================== ========== ========= ========= ========== ======= ===================== =======================
lane counts         73bb7a9   synthesis, LANES 1-3 -82 (est.) n/a       n/a       n/a        n/a     19,547 um2 at LANES 2 ``lane_counts.rst``
first layout,       73bb7a9   placement            -9.9       -10.7     +31.6     n/a        n/a     core 160.0 x 240.0 um ``first_layout.rst``
placed
first layout,       73bb7a9   GDS                  +15.1      0         +7.7 (FF) 1 (M6,     0       core 38,405 um2,      ``first_layout.rst``
routed                                                                            free       (router) utilization 58.4%
                                                                                  tracks)
first sign-off      53b40f3   whole sign-off       +18.8      0         +6.2 (FF) n/a        0       cells 13,275 um2      ``signoff_first.rst``
first power         73bb7a9   power at SS and TT   n/a        n/a       n/a       n/a        n/a     n/a                   ``power_first.rst``
first mutants       2b574d1   function checks      n/a        n/a       n/a       n/a        n/a     n/a                   ``mutants_first.rst``
=================== ========= ==================== ========== ========= ========= ========== ======= ===================== =======================
