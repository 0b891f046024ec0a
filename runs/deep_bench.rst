Release 1.6 bench, cases and faults
===================================

The derivative's sources are the release 1.5 copy with the patches of
``deep/`` applied in ``build/deep/src`` (``make deep-sources``). The RTL
patch gives the queue 256 entries in the new single-port buffers and reads
the header buffer ahead in even cycles (``doc/spec.rst``, header
read-ahead). The model needed no change, since the queue's depth shows at
the ports only as backpressure. The bench and case patches add the
held-queue count to the ``draws`` run and full-queue resets to the
``resets`` run, so the derivative keeps release 1.5's twelve runs, which is
all that the sign-off takes.

Held-queue count
----------------

After every earlier quad, fill and drain of ``draws`` has finished, the
case offers quads of a new draw whose token has not been armed, one every
two clocks, with valid held until each transfer. From the first transfer to
the expected count, ``quad_ready`` must be high at every edge. The count
closes once no quad has been taken for 64 clocks while one is still on
offer. The bench prints ``FIGURE queue_held_quads N`` and fails on any count
but the case's (258 by default, ``gen_cases.py --held-quads`` for another).
Only then is the draw's state written and armed on the ring, and every held
quad must drain with the model's result.

From ``signoff run signoff/rop_deep.toml --only lock,design,bench`` on
commit ``eb1719f`` (``make deep-function``):

::

   [bench] held queue 1 from cycle 14339: quads from 1155 held at issue, 258 to be taken
   [bench] held queue 1: 256 quads taken at cycle 14850
   [bench] held queue 1: 258 quads taken from quad 1155, then none in 64 clocks
   [bench] quad 1413 taken 231 clocks after the held queue count ended
   FIGURE queue_held_quads 258

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 30 s

The 256th quad is taken 511 clocks after the first, one every two clocks.
``make deep-held-queue-r15`` runs the same sequence on the release 1.5 copy
with 66 expected, and ``make deep-held-queue-check`` runs it on the
derivative expecting 257 and 259, which must both fail on the count:

::

   [bench] held queue 1: 66 quads taken from quad 1155, then none in 64 clocks
   FIGURE queue_held_quads 66
   deep-held-queue-r15: PASS, release 1.5 took 66 held quads
   deep-held-queue-check: ok, 257 expected fails: BENCH FAIL: test=draws cycle=14918 held queue 1: 258 quads taken before quad_ready stayed low, expected 257
   deep-held-queue-check: ok, 259 expected fails: BENCH FAIL: test=draws cycle=14918 held queue 1: 258 quads taken before quad_ready stayed low, expected 259

Full-queue resets
-----------------

The ``resets`` run keeps its earlier content and adds two sequences. In the
first, 258 quads of a token that is never armed fill the queue, a token 0
quad stays on offer, and the core reset is asserted alone for 6 clocks. The
bench's existing check holds ``quad_ready`` low during the reset, and the
258 lost quads expect no drain. The waiting quad is taken 2 clocks after the
reset ends. A second count from that quad gives 258 again, which shows that
the reset emptied the queue. Token 0 is then armed with new state and the
held quads drain. In the second, 258 quads are held, half of a ring write
packet is sent and the ring reset is asserted alone. Two counts that expect
no transfer, across and after the reset, show that the queue was not
touched. The ring byte offered during the reset is taken 1 ring clock after
it ends, and the held quads drain once their token is armed. ``draws`` grew
from 14,403 to 15,759 cycles and ``resets`` from 2,351 to 5,773, and every
run stays under 1 s of simulation in the bench's own runs.

The latency from handshake to issue stays 6 or 7 clocks, so the ``fills``
run's in-flight fills are unchanged and it passes unpatched.

Faults, coverage and mutants
----------------------------

``signoff run signoff/rop_deep.toml --only coverage,mutants,faults`` on the
same tree:

::

   PASS  coverage     3 of 3 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 150 s
   PASS  faults       4 of 4 items passed, 112 s

In the bench's own runs on scratch copies, before the sign-off's, each fault
failed these runs:

=============================== ============================ ====================================================
Fault                           Runs that fail               First message
=============================== ============================ ====================================================
``deep_queue_wrap_64``          10 of 12 (not idle, partial) unknown handshake output on the core clock, or a
                                                             data mismatch
``deep_read_ahead_odd``         10 of 12 (not idle, partial) drain address or data mismatch
``deep_read_ahead_word_before`` 11 of 12 (not idle)          watchdog, no drain at all
``deep_full_early``             ``draws`` and ``resets``     quad_ready low after 257 quads, before the 258 that
                                                             the queue must take
=============================== ============================ ====================================================

Only the new sequences catch ``deep_full_early``.

Equivalence
-----------

``make deep-equiv`` on commit ``eb1719f`` took the global placement of the
derivative's first layout (83,419 cells) against its RTL. The check's own
synthesis matched the flow's netlist, and it ended
``Verdict: EQUIVALENT (exit 0)`` with seven SRAMs compared at their pins,
in 29 s.

Not checked
-----------

The bench does not check that a burst at one quad a clock sees
``quad_ready`` fall every other cycle from the third quad on. A scratch
copy showed it once (three quads back to back, then alternate ones). That
quads flow at one every two clocks after the held head issues shows only in
the progress lines and the drains. The 6 or 7 clocks from handshake to issue
are covered by the ``fills`` run's in-flight fill checks alone.
