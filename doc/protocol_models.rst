Protocol models
===============

The order of quads, fills, write-backs, drains and draw switches on one cache
line is checked in two Murphi models before the scoreboard RTL is written.
The message model covers the ports, the ring arm and the L2 at the level of
whole transfers. The pipeline model follows the issue and write-back pipeline
cycle by cycle, with its tables. Both sit in ``model/murphi``.

Running the models
------------------

You need the model checker ``rumur`` (Debian package ``rumur``) and GCC. Run
``model/murphi/run.sh`` from any folder. It translates each model, compiles
the verifier with ``-O2 -mcx16 -pthread``, runs it on four threads and
prints the state count and a PASS or FAIL line. It exits non-zero when a
model reports an error or cannot be built or run. The verifier and its log
are written to ``build/murphi``. You can also pass the path of a single model.

======================= ========= ============ ===========
Model                   States    Rules fired  Run time
======================= ========= ============ ===========
``ordering_messages.m`` 799,385   4,007,933    9 s
``ordering_pipeline.m`` 270,243   17,295,552   30 s
======================= ========= ============ ===========

Message model
-------------

``ordering_messages.m`` has two lines, a two-entry quad queue, a two-entry
fill buffer, a two-entry drain buffer with the drain output register, three
draw tokens and line values of one bit. A blend adds one to the line value,
so a quad that reads a stale line gives a different result.

The environment follows the integration rules. The export crossbar sends
quads of its current draw, covered or not, and sends at least one quad of
every draw before it moves to the next. The ring writes the shadow state of
each draw and then arms its token, for every draw in order. The L2 sends a
fill of a line only when every covered quad of that line that it has been sent
has drained.

The block issues the head quad when the active state is valid and carries
its token, no quad of its line is in flight, no accepted fill of its line is
waiting and a drain entry is free. A quad without coverage is dropped once its
token is active. Write-backs complete in any order. The oldest fill is
written once no quad of its line is in flight. The ring node and the core
run the four-phase ``arm_request`` and ``arm_acknowledge`` handshake through
synchronizers, which are modelled as a copy of the level that can happen at
any later step.

A transfer that the receiving state does not expect stops the check with an
error. The following properties are checked:

============== ================================================================
Property       Check
============== ================================================================
ownership      a line is written by one quad or one fill at a time
data           every issued quad reads the value that the sequential order
               gives, where a fill takes effect at its handshake and a quad at
               its issue, and its drain carries that value after the blend
state          every quad is blended with the state of its own draw
order          drains reach the L2 in issue order, and a drain is never
               unexpected
handshake      the core copies only a held shadow, and each edge of
               ``arm_request`` and ``arm_acknowledge`` arrives in a state that
               expects it
deadlock       from every state the block can return to rest (all buffers
               empty, handshake idle)
============== ================================================================

Pipeline model
--------------

``ordering_pipeline.m`` steps one core clock a rule, with the quad, fill and
drain port inputs chosen freely in each cycle. Quads issue on even cycles,
read word 0 at issue and word 1 two cycles later, and write both words on
odd cycles. The model holds the in-flight line table, the accepted-fill table
(the two-entry fill buffer), the fill scheduler, the drain credits and the
drain buffer. The fill scheduler writes a word of the oldest fill on an odd
cycle in which no quad writes that bank, once no quad of its line is in
flight, and the starvation guard holds issue once that fill has been
eligible for ``GUARD_DELAY`` cycles.

The model has two lines that share one bank pair, so the word-0 and word-1
banks are the only two banks. A quad can also be marked as going to a fresh
line that no other quad or fill uses. This stands in for the stream of
quads to other lines that keeps a bank busy in every odd cycle, which two
lines alone cannot do because a line is in flight for most of the issue
window.

The constants are shrunk, because the full pipeline gave more than 14
million states and did not finish in 25 minutes. The even and odd structure
is kept.

======================== ============= ===========
Constant                 RTL           Model
======================== ============= ===========
word-1 read, after issue 2             2
word-0 write             13            5
word-1 write             15            7
drain buffer entries     10            5
starvation guard         8 cycles      4 cycles
quad queue               64            2
======================== ============= ===========

A credit is held from issue until its entry enters the drain output
register one cycle after the word-1 write, and is seen at issue one cycle
later. With writes at 5 and 7 that is 10 cycles, or five issue slots, so five
entries keep the full rate, in the same way that 10 entries cover the 18
cycles of the RTL.

======================= =======================================================
Property                Check
======================= =======================================================
banks                   no bank has two accesses in one cycle
reads                   no quad reads a line while an earlier write to it is
                        pending, and no later fill is written before the quad's
                        own reads and writes
fills                   a fill is written while no quad of its line is in
                        flight, within ``FILL_BOUND`` cycles of reaching the
                        head of the fill buffer
drains                  every write-back finds exactly one drain entry, and the
                        L2 sees each drain once, in issue order
deadlock                while the L2 is ready and work is pending, the block
                        never goes ``STALL_LIMIT`` (9) cycles without an issue,
                        a write or a drain
======================= =======================================================

The fill bound in the model is 19 cycles, and it is tight: the model passes
at 19 and fails at 18. A fill behind another fill waits for that fill as
well. The 48-clock figure of the interface rests on the same terms at the RTL
constants (16 cycles in flight, the 8-cycle guard and the 15-cycle pipeline)
and is not checked by the model.

What the models leave out
-------------------------

- Resets. Neither model asserts ``rst_n`` or ``ring_rst_n``, so an arm
  withdrawn by a ring reset, and an arm that repeats the active token, are
  not reached. The testbench covers them.
- Render targets and the bound mask. Every covered quad blends, and the
  message model takes one line value for all targets.
- The quad and fill skid buffers and the registered readies. A transfer is
  accepted whenever the buffer has room.
- Word granularity in the message model. A write-back and a fill write the
  whole line in one step, and the pipeline model checks the two words.
- The ring in the pipeline model, and the cycle timing of the copy. The
  pipeline model has no draw tokens and no zero-coverage quads.
- More than two lines in one table. A fresh line never meets another quad.
- The full constants of the pipeline, as listed above.

Decisions in the models
-----------------------

- A fill takes effect at its handshake and a quad at its issue. The sequential
  order that the data check uses is built from these two points.
- A quad with a zero coverage mask does not count as outstanding at the L2,
  because it never drains. The L2 integration rule applies to covered quads.
- Draw tokens are taken modulo three. With a two-entry queue no two waiting
  quads or arms of different draws can then carry the same token.
- Tokens are kept relative to the ring's next draw, and drain sequence
  numbers relative to the next drain that the L2 expects. This removes
  states that differ only by an offset.
- The starvation guard counts the cycles in which the head fill has been
  eligible and holds issue once the count reaches ``GUARD_DELAY``.
- A drain credit returns when its entry is loaded into the drain output
  register, and issue sees it in the next cycle.
- Deadlock in the pipeline model is checked as a bounded stall while the L2
  is ready, because every cycle is a step and a stuck block still toggles its
  phase.

Results
-------

Neither model found a counterexample against the rules of the interface.
Each rule was also removed in turn, and each removal gave a counterexample.
The testbench repeats each trace as the case named in the last column.

=================================== ================================== =============================
Rule removed                        Counterexample                     Testbench case
=================================== ================================== =============================
a quad waits for an accepted fill   fill of line A accepted, quad of   ``fills``: a fill behind
of its line                         A issues before the fill is        queued quads of its line
                                    written and reads the old line
the active state has a valid bit    after reset the active token is 0, ``resets``: the first draw on
                                    the first draw uses token 0 and    token 0 after each reset
                                    its quad issues with reset state
the core copies only while          the core copies an armed shadow    ring unit bench, ``draws``:
``arm_request`` is seen high        that the ring has not yet offered  every copy checked against
                                                                       the armed state
the ring raises a request only      a second arm raises                not reached: at 4 ns the
after the acknowledge fell          ``arm_request`` while              acknowledge falls before the
                                    ``arm_acknowledge`` is still high  five bytes of the next arm
every slice gets a quad of every    the export crossbar skips draw 0,  none: a rule of the chip
draw                                the ring holds the arm of token 0, (``integration.rst``); the
                                    and quads of token 1 fill the      ``draws`` run checks that an
                                    queue (deadlock)                   arm holds the ring until its
                                                                       first quad arrives
the fill waits while a quad of its  quad of A issues, fill of A is     ``fills``: fill races with a
line is in flight                   accepted and written before the    quad of its line in flight
                                    quad's reads and write-back
the starvation guard                quads to other lines issue on      ``fills``: fills under a
                                    every even cycle, the word-0 bank  full-rate stream on their
                                    is written in every odd cycle, and banks
                                    the fill misses its bound
writes at an odd offset             with writes at 6 and 8 cycles,     ``one_bank`` and
                                    write-backs fall in even cycles,   ``workload`` at 2.0 blends
                                    which hold the reads               a clock
=================================== ================================== =============================

The L2 integration rule on fills is not needed for the properties above. The
message model without it also passes (17,031,665 states, 325 s on two
threads). The rule
keeps the result that the L2 sees in the order in which it sent quads and
fills, because a quad that was sent before a fill, but issued after it,
reads the fill's data.
