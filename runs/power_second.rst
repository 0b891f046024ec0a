Power ratios on the frozen layout
=================================

``make power`` ran the sign-off power check six times on the routed layout of
commit ``6090229`` (the frozen RTL), for the idle, partial and full loads at
SS and at TT, and then ``scripts/power_ratios.py`` for each corner. The
configuration and windows are the committed ones: the workload and partial
runs print their own measuring windows (``window_start_ns`` to
``window_end_ns``), and the idle run is measured from 100 ns to its end
(commit ``b996561``). The first measurement (``power_first.rst``) had used a
fixed window for the partial run, which no longer fitted once fills became
faster.

.. csv-table:: Standard-cell power (mW); SRAM power is an estimate
   :header: "Load", "Corner", "Std cells", "Clock", "Sequential", "Combinational", "SRAMs", "Window (ns)", "Folder"
   :widths: 10, 8, 10, 8, 10, 12, 8, 16, 18

   "full", "SS", "36.97", "6.65", "16.57", "13.75", "25.49", "1191.7 to 3676.3", "build/power/workload_SS"
   "partial", "SS", "11.11", "2.78", "4.39", "3.93", "25.24", "689.1 to 3736.7", "build/power/partial_SS"
   "idle", "SS", "2.45", "1.50", "0.26", "0.68", "25.14", "100 to 2688.4", "build/power/idle_SS"
   "full", "TT", "45.54", "8.34", "20.83", "16.36", "25.50", "1191.7 to 3676.3", "build/power/workload_TT"
   "partial", "TT", "13.18", "3.44", "5.45", "4.30", "25.24", "689.1 to 3736.7", "build/power/partial_TT"
   "idle", "TT", "2.19", "1.81", "0.24", "0.13", "25.14", "100 to 2688.4", "build/power/idle_TT"

.. csv-table:: Ratios of standard-cell power
   :header: "Ratio", "SS", "TT", "Limit"
   :widths: 30, 20, 20, 30

   "idle / full", "6.6%", "4.8%", "at most 15%"
   "partial / full", "30.1%", "28.9%", "at most 40%"

Both targets are met at SS, where they are judged, and at TT. The script's
closing lines::

    power_ratios: PASS at SS idle/full 6.6% (limit 15%), partial/full 30.1% (limit 40%)
    power_ratios: PASS at TT idle/full 4.8% (limit 15%), partial/full 28.9% (limit 40%)

Against the first measurement, idle power rose from 2.04 to 2.45 mW at SS, because the fill
queue added 1,060 flops and 20 clock gates whose clock pins toggle at idle.

Not measured: glitch power, since the activity comes from zero-delay
simulation, and the FF corner. The SRAM views are typical only (25 C, 0.7 V)
and charge each clock pin on every edge, so SRAM power is nearly the same at
every load, and it is an estimate. SRAM power does not enter the ratios.
