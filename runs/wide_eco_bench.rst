Release 1.5 bench, model and faults
===================================

The release 1.5 sources are the release 1.1 copy with ``eco_minmax/``'s
patches applied in ``build/wide_eco/src`` (``make wide-eco-sources``). The
model patch changes minimum and maximum in ``blend_channel`` and the model's
own reference, and adds tests for each new row: quiet, signaling and
negative NaNs with payloads against -0, +0, denormals, ordinary values and
infinities, all 2,046 NaN codes, RGBA16 in all four channels, R11G11B10 with
a NaN source and with stored NaN fields, UNORM targets clamping a NaN source
to +0 first, and the saturate factor and disabled blending still giving NaN.
The bench patch points the bench at the copy's cases and adds 112 quads with
their fills to the specials case: 64 source and destination pairs in RGBA16
and 46 in R11G11B10, with the format's own stored NaN fields, each quad sent
twice so that both lanes blend it.

Runs
----

::

   cd build/wide_eco/src && python3 -m pytest -q model
   831 passed in 6.89s

   signoff run signoff/rop_wide_eco.toml --only lock,design,bench -j 4
   PASS  lock    2 of 2
   PASS  design  14 of 14
   PASS  bench   16 of 16 items passed, 31 s

On the release 1.1 model, 58 of the new model tests fail. The new bench and
cases on the release 1.1 RTL, which is release 1.4's function, gave ``FAIL
bench 11 of 16``: the specials, draws and random runs fail. The specials run
took 24,995 cycles against 24,613 before (median wall time 0.500 s against
0.465 s).

Faults
------

Six faults of the changed select were written as patches of the patched
copy (``tests/cases/minmax_*.patch``). Five fail the bench, first in the
draws run, or in the specials run for the quiet-only fault, and stand in
``signoff/rop_wide_eco.toml``:

=========================== ============================================
Fault                       What it does
=========================== ============================================
``minmax_release_1_4``      a NaN on either input gives 0x7E00
``minmax_destination_nan``  a NaN destination gives 0x7E00
``minmax_source_nan_kept``  a NaN source is returned
``minmax_quiet_only``       only quiet NaNs count as NaN
``minmax_swapped``          one NaN goes through the compare, with
                            minimum and maximum swapped
=========================== ============================================

The sixth, two NaNs returning an input, passed all 12 bench runs. The chosen
input goes through the adder, which turns any NaN into 0x7E00, so the ports
cannot show it. A side-by-side run of the correct and the faulted channel
over all 8,372,232 NaN pairs, for minimum and maximum, found no difference
in the result, while the same comparison caught the source-kept fault on
each of 4,096 inputs. It is not listed, and its patch was not kept.

The whole sign-offs of ``rop_wide_eco`` gave ``PASS faults 5 of 5``.

Not run
-------

The lane unit bench (``tb/unit/lane``) checks against its own reference,
which still follows the release 1.4 rule, and it was not patched or run on
the 1.5 copy.
