First power ratios
==================

The idle and partial-load targets compare standard-cell power with full load.
Standard-cell power is the total less the SRAM macros, and the targets are
judged at SS (0.63 V, 100 C). TT is shown alongside.

How the loads were measured
---------------------------

All six figures come from the sign-off power check, run with ``--only power``
on the first routed layout of commit ``73bb7a9`` (final DEF with SHA-256
``3c8f11b11b23``, copied aside so that a rebuild could not change it between
runs). The check writes the final netlist from the DEF and extracts its own
parasitics. It then runs one testbench run on that netlist for activity, clock
pins included, and computes power with the corner's Liberty and the SDC's port
loads and drivers. In every run all 350,446 pins were annotated, and both
clocks ran at their sign-off periods (0.888 ns and 4 ns).

The sign-off configuration measures a single workload at a single corner.
These runs used a copy of ``signoff/rop.toml`` with the load and corner as
variables and the window in an included file, run one at a time with
``-j 4``. The same settings now stand in ``signoff/rop.toml`` and
``signoff/power_*.toml``, and ``make power`` repeats all six runs and the
ratios.

Each included window file holds only the load's ``from_ns`` and ``to_ns`` from
the table below, under ``[power]``. A window cannot come from ``[vars]``,
because a variable always expands to a string, and a string ``from_ns`` is
read as the name of a FIGURE.

============ ================== ================================= ===========
Load         Testbench run      Window (ns)                       Clocks
============ ================== ================================= ===========
Full         ``+test=workload`` ``window_start_ns`` to            2,798
                                ``window_end_ns`` (2092.1 to
                                4576.8)
Partial      ``+test=partial``  710.4 to 4177.5                   3,904
Idle         ``+test=idle``     100 to the end of the run         2,915
                                (2688.4)
============ ================== ================================= ===========

The idle and partial runs print no window of their own, so their windows were
set by hand. In the partial run, one target is bound with blending on, and a
quad is offered every eight clocks, which is a quarter of the full rate. An RTL
simulation of that run puts the last of its 192 fills at clock 771 and the
quad handshakes at clocks 627 to 4699. The window runs from clock 800 to clock
4704, so it holds whole eight-clock periods of the steady stream and no fills.
The idle window leaves out the reset and power-up clocks, since the idle run
has no transfer after clock 26.

Results
-------

Power is given in mW. Output folders are under ``build/power/``.

======== ====== =========== ======= =========== ============= =========== =================
Load     Corner Std cells   Clock   Sequential  Combinational SRAM (est.) Folder
======== ====== =========== ======= =========== ============= =========== =================
Full     SS     36.44       6.69    16.49       13.26         25.51       ``so_full_SS``
Partial  SS     10.66       2.64    4.34        3.67          25.25       ``so_partial_SS``
Idle     SS     2.04        1.31    0.22        0.51          25.14       ``so_idle_SS``
Full     TT     45.17       8.38    20.73       16.06         25.52       ``so_full_TT``
Partial  TT     12.80       3.26    5.39        4.15          25.25       ``so_partial_TT``
Idle     TT     1.86        1.57    0.20        0.10          25.14       ``so_idle_TT``
======== ====== =========== ======= =========== ============= =========== =================

=============== ======= ======= ===========
Ratio           SS      TT      Limit
=============== ======= ======= ===========
Idle / full     5.6%    4.1%    at most 15%
Partial / full  29.3%   28.3%   at most 40%
=============== ======= ======= ===========

Both targets are met at SS. The ratios were computed from the three
``report.json`` files of each corner by ``scripts/power_ratios.py``::

    PASS  power        4 of 4 items passed, 468 s
            note: activity is counted from 2092.1 to 4576.8 ns of the run's 4723.72
    figures: power_mw=61.95
    power_ratios: PASS at SS idle/full 5.6% (limit 15%), partial/full 29.3% (limit 40%)
    power_ratios: PASS at TT idle/full 4.1% (limit 15%), partial/full 28.3% (limit 40%)

The design review (DR-9) estimated 16 to 18.5% at SS for the plan with ICGx1
leaf gates. The layout has 325 ICGx4 gates for 16,405 flops, and the port
input registers load only on a transfer. Idle power is now mostly the clock
network (1.31 mW of 2.04 mW at SS). Idle combinational power is five times
higher at SS than at TT, because leakage at 100 C makes up most of it.

Whole runs against windows
--------------------------

Averaged over the whole run, the workload includes its 512 fills, the reset
and the quiet tail, and its standard-cell power falls from 36.44 to 23.16 mW
at SS. The partial run loses less, so the partial ratio then fails. The
windows above must therefore be used. Both whole-run figures were measured at
SS only (``so_full_whole_SS`` and ``so_partial_whole_SS``), and the idle figure
is the windowed one in both columns.

================================== ============= ==========
At SS                              Whole runs    Windows
================================== ============= ==========
Full load, standard cells (mW)     23.16         36.44
Partial load, standard cells (mW)  9.36          10.66
Idle / full                        8.8%          5.6%
Partial / full                     40.4% (fail)  29.3%
================================== ============= ==========

SRAM figures
------------

The SRAM figures are estimates. Their Liberty views are typical only (25 C,
0.7 V) and are used unchanged at SS. Those views charge each clock pin on every
edge, whether the memory is accessed or not, so SRAM power is almost the same
at idle and at full load. SRAM power does not enter the ratios.

Not run or not checked
----------------------

- The activity comes from a zero-delay simulation, so glitch power is left out.
- The FF corner was not measured, and the IR drop was not rerun at these
  powers.
- The figures stand for the layout named above. A later layout needs all six
  runs again.
- The partial and idle windows are fixed times. A change to those testbench
  runs can move them, and then they must be found again.
