Rebuild of releases 1.0 and 1.1
===============================

Before any flow change for release 1.2, a clean clone of ``05a6936`` was made
outside the working tree and ran ``make eco THREADS=8 CPUS=0-7``. That target
synthesizes the frozen RTL, runs the release 1.0 flow to GDS, patches the
sources and applies the release 1.1 ECO to the routed 1.0 database. The whole
run took 391 s:

========== ======== ===========
Stage      Time (s) Result
========== ======== ===========
synthesis  20       done
floorplan  21       done
place      66       done
clock tree 90       done
route      46       done
final      49       done
ECO        98       done, with its sources and cells
========== ======== ===========

Both DEFs came out byte-identical to those of the working tree that the
release 1.1 sign-off judged. Their hashes are kept in
``runs/def_hashes.sha256``, written by ``sha256sum`` in the clone's root:

======= ==================================================================== ========================================
Release SHA-256                                                              DEF
======= ==================================================================== ========================================
1.0     ``a2500d1a5e4c66c3e5570d726928e9d37f888f54858b74aa3c6128a9c840331e`` ``results/asap7/rop/base/6_final.def``
1.1     ``920bf1c9f35e9f3a13e5f204b71ecaba6d45c528905d0dd60d36d0b6acd03a02`` ``results/asap7/rop/eco/6_final.def``
======= ==================================================================== ========================================

Before the first 1.2 flow commit, the same clone took the working tree's new
``flow/post_cts.tcl``, which sources its unchanged first part from
``flow/sram_clocks.tcl``, with the Makefile's ``orfs_run`` function and the
``PNR_HOOKS`` entry of ``tools/tools.mk``, and ran ``make eco`` again. The
clock tree, route and final stages and the ECO ran again in 228 s, and
``sha256sum -c`` gave ``OK`` for both DEFs, so the change keeps the 1.0
behavior as its default.

``make release-1-2`` rebuilds both layouts first and checks them against this
file with ``sha256sum -c``, so that any later change to a script that the 1.0
flow runs shows up as a failed line there. Only the DEFs were compared. The
GDS, netlists and SPEF of the rebuild were not.

Before the speed grade
----------------------

The release 1.2 DEF hash was added to ``runs/def_hashes.sha256`` (commit
``a03da81``) before any change for release 1.3. The speed grade then changed
three files that the earlier releases run, each with the earlier behavior as
its default: ``tools/synth.tcl`` reads ``SYNTH_SDC`` where it is set,
``flow/sram_schedule.tcl`` reads ``SRAM_SCHEDULE_SETUP_FLOOR`` (default
20 ps) and ``flow/pdn.tcl`` builds the header buffer's own grid only where
``HEADER_STRAP_PITCH`` is set. A clean clone of ``610efdb``, which holds the
first two, ran ``make eco r12-final CPUS=7-14 THREADS=8`` in 591 s of stages,
and ``sha256sum -c runs/def_hashes.sha256`` gave ``OK`` for all three DEFs.
The release 1.3 run rebuilds them again with the grid change
(``runs/release_1_3.rst``).
