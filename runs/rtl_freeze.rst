RTL freeze
==========

The RTL is frozen at commit ``6090229``. The runs since the first layout
called for two RTL changes: the constant-base byte writes of the ring node
(``mutants_first.rst``) and the fill queue with its two-fill scheduler
(``fill_rate.rst``). The second whole sign-off then passed every check on the
layout of this RTL (``signoff_second.rst``), so no report, review or failing
test asks for another change. From here on an RTL change needs a reason from
a report, a review or a failing test, and it is made as an ECO.

The outline follows from the synthesized area of the frozen RTL at 54%
starting utilization and 1.5:1:

.. csv-table::
   :header: "Quantity", "Value"
   :widths: 50, 50

   "synthesized cell area, LANES = 2", "20,042.2 um2 (11,078.0 um2 standard cells)"
   "scan cell area (+0.0729 um2 a flop, 17,497 flops)", "12,353.6 um2"
   "SRAM area", "8,964.2 um2"
   "core, from (12,353.6 + 8,964.2) / 0.54", "162.216 x 243.270 um (39,462 um2 after snapping to 3,004 sites and 901 rows)"
   "die, 2.16 um margin on each side", "166.536 x 247.590 um, 41,232.6 um2"
   "starting utilization, aspect", "54.0%, 1.500"

The outline stands in ``flow/config.mk`` and is checked at every landing by
``make check-floorplan``.
