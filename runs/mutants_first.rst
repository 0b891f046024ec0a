First mutant runs
=================

The sign-off mutants check could not start at first. With no mutant applied,
the ``resets`` run hung on the RTL as the mutation flow reads it. After a core
reset the first arm (token 0) was copied, but the next arm never was.

The cause was the variable part-select writes of the ring node
(``shadow_token[{token_index, 3'b000} +: 8]`` and the constant color bytes).
The mutation netlist expresses them as selects with a negative offset, which
the simulator evaluates as offset 0, so every token and color byte after the
first was written as 0. Token 0 survives that, which is why the first draw
worked. A small Verilog test showed the simulator returning the unshifted byte
for offsets 0, -8, -16 and -24 where another simulator shifts it.

The writes now loop over the four (or eight) bytes with constant-base selects
and a decoded index. The old and new modules were proved equal, and the flop
count and clock gating are unchanged (commit ``2b574d1``).

============================== ============ ============
Run                            Before       After
============================== ============ ============
mutants, all modules           no start     26 of 30
mutants, control logic         no start     18 of 20
============================== ============ ============

Six mutants survived. Each got a directed case in the bench, derived from the
specification and checked against the reference model (commit ``6f727d8``):
zero products against small destinations of either sign, exact ties with a
far term in the sticky bit, minimum and maximum of negatives that differ in
one bit, draws that change only the constant color of each target, and fills
under a full-rate stream on the other bank pair, whose drains must not slow.
The check then caught 30 of 30 and 20 of 20, with two further control mutants
proved equivalent and replaced. Coverage over all runs is 99.4% of lines and
98.4% of branches.
