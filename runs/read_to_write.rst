Read-to-write latency
=====================

The specification allows at most 14 clocks from the color-cache read of a word
to the write of its blended pixels, and the design writes at 13 by
construction. The first measurement sat in the top-level bench and watched the
four cache bank wrappers by hierarchical name. The sign-off's design check
refused that bench, because its rule ``bench/inside`` forbids a bench that
reaches inside the design::

    FAIL  design       13 of 14 items passed, 18 s
            fail bench/inside: 12 places where the bench reaches inside the design: tb/rop_tb.sv:498 dut.u_cache_bank3, ...

The names would not resolve in the netlists of the gate-level runs either,
since synthesis dissolves the wrappers. The measurement is now split in two.

Measurements
------------

The bench keeps to the ports. After the throughput window of the ``workload``
run it sends eight pairs of quads, each pair to one line, into an idle block
with ``drain_ready`` high and no fills. The pairs use header banks 0 to 3
twice, on eight different lines. The second quad of a pair waits at issue for
the first one's word-1 write and issues in the next cycle, and both drain at
the same offset after issue. The bench takes the drain spacing less 3 as the
word-1 read-to-write offset, fails the run on an offset over 14, and prints the
worst as ``FIGURE read_to_write_worst_clocks``. The data of all 16 quads is
checked against the model like every other drain. The run also fails when it
measures fewer pairs than the case holds.

The own monitor is a second top beside the bench, built only by
``tools/bench.sh --latency``. It reads ``chip_enable``, ``write_enable`` and
``address`` of the four bank wrappers and the bench's fill handshake by
absolute name, and counts every blended word. It keeps the rules of the first
version and prints its own result line. Neither ``design.json`` nor the
sign-off configuration names it.

Results
-------

All runs are on the working tree on top of commit ``6c59a83``, whose RTL is
that of the freeze (``6090229``). Each of the twelve runs of ``design.json``
passed in the simulator with the monitor on, through ``tools/bench.sh
--latency`` with the seeds of ``design.json``. The ``workload`` run printed::

    [bench] quad 1601: drained 16 clocks after the quad before it on line 079, read to write 13 clocks
    FIGURE read_to_write_worst_clocks 13
    [latency] worst 13 clocks over 3232 blended words, 1024 fill words
    [latency] PASS

All eight pairs gave 16 clocks. The monitor's counts were these:

================================ ================= ================= =============
Run                              Blended words     Fill words        Worst clocks
================================ ================= ================= =============
``workload``                     3,232             1,024             13
``one_bank``                     2,400             256               13
``partial``                      1,000             384               13
``fills``                        3,396             2,390             13
``draws``                        2,158             1,024             13
``specials``                     1,170             2,054             13
``backpressure``, seed 6         2,954             2,110             13
``resets``, seed 5               725               732               13
``random1`` to ``random3``       574, 692, 662     242, 160, 242     13
``idle``                         0                 0                 none
================================ ================= ================= =============

In ``resets`` a core reset dropped 11 open reads. The sign-off's function
checks ran on the same tree (``signoff run signoff/rop.toml --only
lock,design,bench -j 2``, then ``--only coverage,mutants -j 2``):

===================================== ======================= =====================
Item                                  First version           Ports only
===================================== ======================= =====================
design check                          FAIL, ``bench/inside``  PASS, 14 of 14
bench check                           PASS, 16 of 16, 38.5 s  PASS, 16 of 16, 36 s
``bench_read_to_write_worst_clocks``  13                      13
``bench_blends_per_clock``            2                       2
``bench_window_start_ns``, end        1191.7, 3676.3          1191.7, 3676.3
``bench_cycles`` (``workload``)       4305                    4625
simulation of the 12 runs             1.68 s                  1.48 s
coverage, lines and branches          not run                 99.4%, 98.4%
mutants, all and control              not run                 30 of 30, 20 of 20
===================================== ======================= =====================

The pairs start after the window, so the window and every other figure of the
twelve runs are as before. Only ``workload`` takes 320 more clocks. The bench
check's time is mostly the Verilator build.

Failing runs
------------

``tests/cases/latency_stall.patch`` puts two more register stages behind each
blend lane and moves ``WRITE_OFFSET`` to 15, so that the drains stay right and
only the latency changes. ``tests/run_check_tests.sh`` applies it to a copy of
``rtl/`` and runs ``workload`` once without and once with the monitor. The
port measurement failed on all eight pairs::

    BENCH FAIL: test=workload cycle=4286 quad 1601 drained 18 clocks after the quad before it on its line, so a word is written 15 clocks after its read, limit 14
    FIGURE read_to_write_worst_clocks 15

The throughput stayed at 2.0 in that run. The monitor stopped the run after 12
faults, the first being::

    [latency] FAIL: test=workload cycle=816 bank 1 word 89: blended write 15 clocks after its read, limit 14

The script reported ``check-tests: PASS 27 of 27 cases gave the expected
verdict`` in 6 s, with the good RTL passing both measurements.

The other faults of the monitor were each seen once on a copy of the RTL
changed by hand and not kept. An unknown enable on bank 3 gave ``bank 3:
unknown enable, write or address`` at cycle 8. With every bank 0 access made a
write, ``workload`` reported ``bank 0 word ab written with no read in flight
and no fill due``. With the writes of bank 2 removed, it reported ``bank 2 word
ab read in cycle 805 and not written back within 14 clocks``. With the
in-flight line check off, ``random1`` reported ``bank 0 word 06 read again
while its read of cycle 297 waits for its write``. A copy of the ``workload``
case that claims nine pairs failed with ``8 of 9 latency pairs measured``.

Not checked
-----------

- The port figure infers the read time from the pipeline table (word 1 read at
  t+2). A read that moved would change the true offset without changing the
  spacing. An even offset would read one clock high, since issue waits for an
  even cycle.
- The pairs measure word 1 on an idle block only. The word-0 offset and the
  offset under load are counted by the monitor alone.
- The monitor runs on the RTL and in the team's simulator only, never on a
  netlist or in Verilator.
- The bench's checks that a pair follows a quad of its own line and drained
  with ``drain_ready`` high were never seen to fail.
- The stalled copy was not run in the sign-off's simulator, and the gate-level
  runs were not made with the new bench.
