Power ratios on the third layout
================================

``make power`` ran the sign-off's power check six times on the routed layout
of commit ``407de1c``, three at a time on twelve cores, for the idle, partial
and full loads at SS and TT. The six runs took 793 s together, each 382 to
400 s. ``make views`` then wrote the report of the hand-off views from them::

    Load     Corner   Cells   Clock     Seq    Comb  SRAMs*  Window (ns)
    idle     SS        2.58    1.51    0.26    0.82   25.14  100 to 2688.42
    partial  SS       11.27    2.79    4.43    4.06   25.24  689.1 to 3736.7
    full     SS       37.26    6.66   16.70   13.91   25.50  1191.7 to 3676.3
    idle     TT        2.21    1.81    0.24    0.16   25.14  100 to 2688.42
    partial  TT       13.22    3.44    5.49    4.29   25.25  689.1 to 3736.7
    full     TT       45.61    8.36   21.00   16.26   25.50  1191.7 to 3676.3

.. csv-table:: Ratios of standard-cell power
   :header: "Ratio", "SS, second layout", "SS, third layout", "TT, third layout", "Limit"
   :widths: 24, 19, 19, 19, 19

   "idle / full", "6.6%", "6.9%", "4.8%", "at most 15%"
   "partial / full", "30.1%", "30.3%", "29.0%", "at most 40%"

Both targets are met at SS, where they are judged, and at TT. Idle power at
SS rose from 2.45 to 2.58 mW, all of it leakage (1.68 to 1.82 mW), since the
third layout has about 1,900 more SLVT cells (``scan_restitch.rst``). The
windows, the bench runs and the SRAM views are those of ``power_second.rst``.

Not measured: glitch power, since the activity comes from zero-delay
simulation, and the FF corner. SRAM power is an estimate and does not enter
the ratios.
