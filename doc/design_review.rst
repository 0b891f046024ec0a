Design review
=============

The plan was worked through case by case against the requirements before
design work began. Each row gives a case that broke it, the severity, the
fix now in the specification (``spec.rst``) and what covers it. Testbench
runs are named as in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``drain_ready`` registered, the block acts on the ready of the
       cycle before. A line offered as ready falls is lost, and the head
       line is sent twice after a stall. The ring output misframes every
       downstream slice the same way.
     - serious
     - ``drain_ready`` and ``ring_out_ready`` drive the load enable of their
       output registers through one logic level, within the port budget.
       Valid and data stay registered, and inputs use a two-entry skid
       buffer with a registered ready.
     - ``backpressure`` run
   * - DR-2
     - A fill waiting for quad P of its line is overtaken by a later quad Q
       of that line, which is blended against pre-fill data, and the fill
       then overwrites Q's result. A full-rate stream on the fill's banks
       starves it.
     - serious
     - A fill is ordered at its handshake, and its line is in flight until
       both words are written. A fill that stays unwritten 8 cycles after
       its line is free holds issue, which bounds it at 48 clocks.
     - ``fills`` run, which reports ``fill_wait_worst_clocks``, the Murphi
       cycle model, the Murphi message model
   * - DR-3
     - Four targets' lines in one bank, or one target streaming into one
       bank, give one quad in four clocks. A read-to-write offset of 14
       puts reads and writes in the same cycles, 1.88 blends a clock on
       round-robin banks.
     - serious
     - Word 0 goes to bank {0, b[0]} and word 1 to {1, b[0]}, at address
       {b[1], line}. Writes follow reads by 13 clocks, so reads are even and
       writes odd, and any bank sequence runs at the full rate.
     - ``one_bank`` and ``workload`` runs, the Murphi cycle model
   * - DR-4
     - A drain buffer sized to the quads in flight (8) gives 8 issues in
       the 18-clock credit loop, 1.78 blends a clock with the L2 ready.
     - moderate
     - The buffer covers the credit loop with one register stage to spare,
       10 entries.
     - ``workload`` run
   * - DR-5
     - The first draw uses the reset value of the active token. Its quads
       issue with reset state, the armed shadow is never copied, and the
       held ring stops all 48 slices. A ring reset alone followed by an arm
       of the active token does the same.
     - serious
     - The active state has a valid bit that the core reset clears, and a
       quad issues only while it is valid with a matching token. An arm of
       the active token is copied at once.
     - ``resets`` run
   * - DR-6
     - Emptying the lanes and a ring round trip at each draw switch cost
       about 28 clocks, 1.64 blends a clock at 64 quads a draw.
     - moderate
     - Each lane holds its quad's state from issue, and the core copies the
       shadow as soon as the head quad's token is armed. The switch costs at
       most one issue slot.
     - ``draws`` run, which reports ``draw_switch_clocks``
   * - DR-7
     - A clock gate enabled only by stage strobes stays closed during a
       synchronous reset, so in-flight entries keep power-up values. The
       first quad to a marked line waits forever, and ``quad_ready`` and
       ``drain_valid`` go unknown.
     - serious
     - Every gate over flops with a reset is also enabled while that reset
       is asserted. Each reset is held for four cycles of its clock.
     - ``resets`` run, four-state simulation of each reset alone
       (``make checks``)
   * - DR-8
     - Infinity times a zero factor, a sum of two negative zeros, min of
       signed zeros and UNORM pack of NaN have no answer in exact rational
       arithmetic. Repacking a masked NaN changes its payload.
     - serious
     - The interface states the special-value rules. The model keeps
       rationals for finite values only, and masked channels and uncovered
       pixels keep their stored bits.
     - ``specials`` run
   * - DR-9
     - About 1,230 ICGx1 gates, ungated input registers and the tree give
       idle power of 16 to 18.5% of full load at SS, above the 15% limit.
     - serious
     - ICGx4 or ICGx5 gates of about 40 flops, input registers gated by the
       port valid, ratios reported at SS with TT alongside.
     - power of the ``idle``, ``partial`` and ``workload`` runs on
       routed parasitics, with the ratio script (``make power``): idle
       6.6% and partial load 30.1% of full load at SS (run record
       ``power_second``)
   * - DR-10
     - Liberty already charges 3.03 mW for each SRAM clock pin, and
       ``macro_mw`` only adds, so a grid sized for 18 mW of SRAM power sees
       about 24 mW.
     - moderate
     - The grid and feed points are sized for Liberty power, the
       specification's figures act as a floor, and SRAM figures are marked
       as estimates.
     - sign-off IR run with the bump feed points (2.55%, run record
       ``signoff_second``), SRAM rows of the power report
       (``power_first``)
   * - DR-11
     - Single-port source buffers allow one quad in two clocks. One lane
       gives one blend a clock, and three lanes cannot reach three.
     - moderate
     - The specification states the buffer bound. ``LANES`` is set to
       2, and the first synthesis counts cells at 1, 2 and 3.
     - ``workload`` run, first-synthesis cell counts at 1, 2 and 3
       lanes (run record ``lane_counts``)
   * - DR-12
     - With R0 and MY alone, the read pins of the lower source buffer and
       lower banks sit 34 and 47 um further from the lanes, on 256 wires
       each.
     - minor
     - R0, MY, MX and R180 are all allowed, turned so that read pins face
       the lanes and mid-height.
     - floorplan check of macro orientations (``make check-floorplan``),
       sign-off timing of the SRAM read paths (``signoff_second``)
   * - DR-13
     - Quad P's drain waits in the drain buffer while the L2 reallocates
       its line and sends a fill. P's drain then carries old pixels into
       the new tile.
     - serious
     - Every quad with a nonzero coverage mask and a bound target gives
       exactly one drain, and the L2 fills a line only after the earlier
       quads of that line have drained.
     - ``fills`` run, the Murphi message model
   * - DR-14
     - An armed flag that stays set after a copy lets the core copy again
       while the ring writes the next draw, so it samples a changing token
       or shadow.
     - serious
     - A four-phase request and acknowledge gives one copy per request,
       and the ring takes no byte after an arm until it sees the
       acknowledge.
     - ``draws`` and ``resets`` runs, the sign-off crossing check, the
       Murphi message model
   * - DR-15
     - With one fill per quad, the only free bank slot of a pair is the
       odd-cycle bank that the lane does not write, so fills to lines that
       share bank bit 0 find no slot.
     - moderate
     - Fills take the free bank of a pair in odd cycles, with the
       starvation guard, and the two oldest fills are scheduled together,
       since a lone fill finds its two banks free in different odd cycles.
       Full rate holds when successive lines alternate bank bit 0.
     - ``fills`` run, whose fill stream reached 0.8885 blends a clock
       with one fill at a time and 2.0 with two (run record
       ``fill_rate``)
   * - DR-16
     - The read-issue-to-write bound of 14 clocks rests on the pipeline
       table alone. A write stage that slips by two clocks would keep the
       data and the rate right, so no run would show it.
     - moderate
     - The ``workload`` run ends with eight pairs of quads to one line on
       an idle block and turns their drain spacing into the word-1 latency
       (13 clocks). An own monitor counts every blended word at the bank
       wrappers on the RTL. A copy with two more stages behind each lane
       fails both.
     - ``workload`` run (goal ``bench_read_to_write_worst_clocks``), the
       check tests (run record ``read_to_write``)
   * - DR-17
     - Chains stitched by place before the clock tree join flops under
       different leaves, so 3,311 scan links took 3,649 hold buffers that
       also load the flops' outputs in the functional mode.
     - minor
     - The chains are stitched again after the tree in its own order, so
       neighbors share their leaf or a near branch. 25 buffers remain on
       scan links. The links are longer, and full-load power rose 0.8%.
     - ``make hold-buffers``, the scan flush, the third sign-off (run
       record ``scan_restitch``)
   * - DR-18
     - The ring node's wait for the acknowledge to fall before a new
       request is never run at the block's clocks, so a node that skipped
       it would pass every test while a slower core clock copies a
       changing shadow. Such clocks are outside the block's rule, since the
       ring clock period must be more than three core clock periods.
     - moderate
     - The ring unit bench gained eight runs with the core clock at 10.4
       to 18.3 ns and arms sent back to back. 334 of 640 arms waited, and
       each took effect once. No RTL change was needed.
     - ``tb/unit/ring/run.sh`` in CI, the check test with the node that
       does not wait (run record ``ring_wait``)
   * - DR-19
     - Release 1.0 clamps only at the pack. An RGBA8 UNORM target with
       factors source alpha and one minus source alpha, operation add,
       source red 2.0 with alpha 0.5 and stored red 0 blends to 1.0 and
       packs 255, where the graphics APIs give 0.5, which packs 128.
     - serious
     - Release 1.1 clamps source 0, source 1 and the constant color of a
       UNORM target to [0, 1] ahead of the factors and the operation, as
       an ECO on the routed 1.0 layout with no register added.
     - ``specials`` run (the failing case as a quad of its own), the model
       tests, the fault ``eco_no_clamp`` of the ECO sign-off (run record
       ``eco_clamp``)
   * - DR-20
     - A clamp behind an operand register must leave the scan link. In the
       1.0 layout an inverter pair drives both the next flop's scan input
       and functional loads of one source 1 bit, and moving the pair behind
       the clamp cut scan chain 6 (X at the scan output on 258 shifts).
     - serious
     - A buffer or inverter with loads of both kinds stays on the register's
       output for the scan link, and a copy of it behind the clamp takes its
       functional loads.
     - the scan flush of all eight chains on the ECO netlist (run record
       ``eco_clamp``)
   * - DR-21
     - A clamp that sends NaN to 1.0, or that also clamps RGBA16 float,
       passes a bench whose sources all lie in [0, 1] or whose float
       targets never see values above 1.
     - moderate
     - The ``specials`` run ends with NaN of both signs, infinities,
       denormals and values just above and below 1.0 in all four formats,
       through source 0, source 1 under dual source and the constant.
     - faults ``eco_nan_to_one`` and ``eco_clamp_rgba16`` of the ECO
       sign-off
   * - DR-22
     - A clamp that leaves -0 and negative denormals alone gives the same
       UNORM codes as one that takes them to +0, so no port can show it.
     - minor
     - None at the ports. The model tests check each row of the clamp
       table, and the equivalence checks prove the ECO netlist equal to the
       patched RTL.
     - model tests, the ECO sign-off's ``equiv`` and ``rtl`` checks
   * - DR-23
     - Release 1.2 clocks each SRAM ahead of its inputs. A step up the tree
       that only the write data's setup bounds leaves the read enable that
       the issue logic presents in the issue cycle short at SS: on
       ``u_source1_buffer`` the chip enable had 79.3 ps at SS before repair,
       and a second step costs about 40 ps more.
     - serious
     - Each step must leave every input of that clock pin, chip enable and
       shared address included, 20 ps of setup at SS, and the read paths the
       hold margin at FF. The source buffers stop one step up and keep hold
       strings on their write data.
     - the schedule's table in the clock-tree log and the sign-off's slack
       check at SS and FF (run record ``recovery_layout``)
   * - DR-24
     - Hold repair after the Vt swap can spend the setup slack that the swap
       left. In the first 1.2 layout an HB1 at global route took a path from
       about 40 ps to +7.1 ps, under the 20 ps goal, and a 4 ps hold margin
       left bank 2's chip enable at -2.4 ps once its clock had moved.
     - serious
     - Hold repair keeps 20 ps of setup slack, and the hold margin is 8 ps,
       above the 6.7 ps that the flow missed there.
     - second 1.2 layout's slack check, +24.3 ps setup and +3.5 ps hold
       (run record ``recovery_layout``)
   * - DR-25
     - The stock setup repair at global route moved 12,706 cells to another
       Vt in release 1.0, so it would undo a Vt swap made at the clock tree.
     - moderate
     - The global-route repair of release 1.2 runs with the Vt held, and only
       sizes and buffers.
     - SLVT share in ``make r12-checks`` (2.5% in the second layout)
   * - DR-P1
     - Goals set beyond what the fixes can give would fail the release on an
       estimate, and a total goal above the sum of the classes would not bind.
     - moderate
     - Every goal is the release 1.1 figure less half the estimated saving,
       class by class, and the total takes the lower of the classes' sum
       (4,686) and half of 7,269 (3,634).
     - run record ``recovery_causes`` (goals committed before the first 1.2
       run), ``scripts/check_recovery.py`` in ``make r12-checks``
   * - DR-P2
     - A release run with ``--release`` against a goal that is listed as
       open must report it and not hide it.
     - moderate
     - A goal that three attempts miss stays in ``tb/pending`` with its best
       figure, the release run reports it, and the README names it.
     - the release 1.2 run record lists every open row, none at its start
   * - DR-P3
     - A Vt swap that reads the slack without OCV or the 27 ps uncertainty,
       swaps clock cells, or runs after hold repair could break setup, skew
       or hold.
     - serious
     - ``flow/vt_swap.tcl`` times the slow corner with the flow's SDC (5% OCV,
       27 ps uncertainty), keeps 25 ps on every path through a swapped cell,
       leaves out every cell that drives a clock net, and runs before hold
       repair. Hold at FF and the port registers' window are judged after it.
     - the swap's summary in the clock-tree log, the sign-off's ``slack`` and
       ``clocks`` checks on the 1.2 layout
   * - DR-P4
     - An SRAM schedule set from one input group, or by hand in the SDC,
       would pass the tree builder and fail an issue-cycle read at SS, and
       would move the views' arcs and the latency that the chip balances.
     - serious
     - All eight SRAM clock pins are scheduled in the tree, each bounded by
       the setup at SS of every input. The 1.2 views are compared arc by
       arc with release 1.1, and the mean latency with 319 ps.
     - run record ``recovery_layout``, ``doc/integration.rst`` (release 1.2)
   * - DR-P5
     - A flow change for release 1.2 could move the release 1.0 or 1.1
       layout unseen, and a release clone without the locked files does not
       judge the lock.
     - serious
     - A clean clone of ``05a6936`` recorded both DEF hashes before any flow
       change. ``make release-1-2`` rebuilds both and checks them with
       ``sha256sum -c``, and the release clone lies beside a copy of the
       locked files.
     - run records ``rebuild_hashes`` and ``release_1_2``
   * - DR-S1
     - The bank schedule needs the write offset odd, so that writes fall on
       odd clocks and reads on even ones. One stage more inside the
       issue-to-write table gives 14, where a write meets the read of a
       later quad on one single-port bank and ``one_bank`` falls below 2.0;
       two give 15, over the limit. The locked bench also assumes the drain
       at 17 and the last in-flight clock at 15.
     - serious
     - The table stays: reads at issue and two clocks later, writes at t+13
       and t+15, the drain at t+17. No class needed an RTL change at 833 ps
       (run record ``speed_grade_paths``), so no stage was added anywhere.
     - every bench run of the sign-off at 2.0 blends a clock, one-bank
       included, and the read-to-write monitor at 13 clocks in
       ``make r13-checks``
   * - DR-S2
     - At 833 ps the SRAM inputs have less setup to trade, so a schedule,
       Vt floor and hold-repair bound kept at 20 and 25 ps leave the SRAM
       hold strings of 1.2's first layout, and a schedule run before setup
       repair is bound by inputs that repair would mend.
     - moderate
     - The three bounds are 14 ps, the 10 ps goal plus release 1.2's 3.3 ps
       of routing loss, and the schedule runs after setup repair. Hold
       buffers have a goal from the record's estimate, at most 3,000.
     - run records ``speed_grade_paths`` and ``speed_grade_layout``,
       ``make r13-checks`` (hold buffers)
   * - DR-S3
     - The chip's flat timing has read hold inside a block 4 to 6 ps worse
       than the block alone, and the chip balances 48 slices on the
       block's clock insertion at FF.
     - serious
     - ``hold_slack_ns`` at least 0.005 at FF in ``signoff/rop_1200.toml``,
       from a hold margin set on the first 833 ps layout's loss. The
       insertion at SS and FF is given against release 1.2 in the
       integration notes.
     - the sign-off's ``goals`` and ``clocks`` checks on the 1.3 layout
   * - DR-S4
     - The IR limit of 3% is shared with the chip, which keeps 0.45%, and
       the block's current rises with the clock, so the block's own drop
       can pass the limit and still take the chip's share.
     - serious
     - ``ir_drop_pct`` at most 2.55% as a goal of ``signoff/rop_1200.toml``.
       The header buffer, whose own straps set the worst drop, gets wider
       and closer M5 straps in the speed grade.
     - the sign-off's ``ir`` and ``goals`` checks on the 1.3 layout, the
       IR split in the integration notes
   * - DR-S5
     - A faster synthesis grows the netlist, and a larger start in the
       frozen core leaves less room for repair and hold buffers.
     - moderate
     - ``cell_area_um2`` at most 14,180 um2; the 1.3 netlist starts at 0.544
       of the frozen core, inside the floorplan check's 0.54 +- 0.01 and the
       speed grade's 0.56.
     - the sign-off's ``goals`` check, ``make r13-checks`` (floorplan check)
   * - DR-W1
     - A spare flop of the scan type created before the stitch joins a
       chain, a spare flop held by dont_touch stops the tree builder, and
       the chain, scan-enable and flush checks would count spare flops as
       missing from the chains.
     - serious
     - Spares are created after global placement, once the chains are
       stitched, and the spare flops get dont_touch only after the tree.
       The floorplan check, the scan listing and the flush count the
       functional scan flops alone (names without ``spare_``), and the
       spare check proves every spare input tied.
     - ``make ci-wide-place`` (the spare check fails on a copy with one
       spare input untied), ``make wide-checks``
   * - DR-W2
     - The ring runs along the row from slot to slot, so a ring input and
       its output at different heights would not join the neighbor's pins.
     - serious
     - ``ring_in_*``, ``ring_clk`` and ``ring_rst_n`` stand on the west
       edge and ``ring_out_*`` on the east edge, each input at the height of
       its output, 24.0 to 25.7 um, on M4.
     - the floorplan check (``FLOORPLAN_OUTLINE=wide``), the pin table of
       the integration notes
   * - DR-W3
     - The slot is not a whole number of 21.6 um bump pitches wide, so with
       the strap offsets of release 1.0 the last VDD column and the next
       slot's first VSS column would put 16 um pads 7.4 um apart, and an IR
       figure taken at bumps the chip can't place reads low.
     - serious
     - The sources of ``signoff/rop_wide.toml`` list strap pairs 0 to 10
       only, 44 bumps at 20, 60, 100 and 140 um, and the drop is judged
       there.
     - the sign-off's ``ir`` check on the wide layout
   * - DR-W4
     - ``release-1-2`` and ``release-1-3`` checked the whole hash file
       after building only the earlier layouts, so in a clean clone they
       failed on the DEF that they had not built yet.
     - moderate
     - ``layouts-1-2``, ``layouts-1-3`` and ``layouts-1-4`` check the
       earlier releases' hashes before their own build and their own DEF's
       hash after it, and each release target calls its own.
     - a clean clone of ``e2d0397`` passed ``make layouts-1-2`` and ``make
       layouts-1-3`` (run record ``release_1_4``)
   * - DR-W5
     - A square grid of spare groups leaves the 15 um bank channels, of
       which 11 um is free, and the pin strips without a group, so a fix
       there would need long wires.
     - moderate
     - Each bank channel gets a column of groups and the north strip a row,
       and a grid at 15 um fills the rest, so every register has a group
       within about 20 um (Manhattan).
     - the spare check on the routed wide layout (worst register-to-group
       distance)
   * - DR-W6
     - With the bank pairs centered on the core's quarters, each lane is
       placed around a pair in a C-shaped region, and its wide fanouts
       stretch: setup at global route was -24.4 ps, 36 ps worse than with
       the pairs against the core's edges.
     - serious
     - The pairs stand against the core's west and east edges, and the
       lanes fill the core between them.
     - run record ``wide_floorplan`` (trials A and B), the routed slack of
       the wide layout
   * - DR-W7
     - With the header buffer 2 um above the keep-out, the wires that pass
       over the keep-out's north edge and those into the header buffer's
       pins meet in one row of gcells, and global routing overflowed there.
     - moderate
     - The header buffer stands 8 um above the keep-out. About 33 gcell
       edges still exceed their adjusted capacity by one track, all with
       free tracks, and detailed routing ends clean.
     - run records ``wide_floorplan`` and ``wide_layout``, the sign-off's
       ``routing`` check
   * - DR-M1
     - The release 1.1 bench reads the cases that the 1.1 model writes, and
       its specials case already sends NaN sources through minimum and
       maximum, so on a correct 1.5 netlist it would expect the old results.
     - serious
     - The 1.5 bench patch points the bench at its own copy's cases, which
       the patched model writes, and adds NaN traffic in both float formats
       on both lanes. On the 1.1 RTL it fails 11 of 16 bench items; on the
       1.5 RTL it passes 16 of 16.
     - the ``bench`` check of ``rop_wide_eco``, the fault
       ``minmax_release_1_4``
   * - DR-M2
     - The recipe destroys the whole wire of every touched net, so the
       layers that change include the present wiring of tie nets and of nets
       whose loads or driver change, not only the new wires.
     - moderate
     - The plan lists the touched nets' present layers (M1 to M6, V1 to V5)
       as the ones that may change, and the route holds every other net as
       fixed metal. The frozen check held V6 to M9 on the first ECO run that
       produced a database.
     - run records ``wide_eco_plan`` and ``wide_eco_layout``, the ``frozen``
       check, the mask list of ``make wide-eco-checks``
   * - DR-M3
     - Random mutants will most likely miss the few changed gates of the
       select.
     - moderate
     - Five faults of the changed select stand in ``signoff/rop_wide_eco.toml``.
       A sixth, two NaNs returning an input, is not listed: the adder turns
       any NaN into 0x7E00, so no port can show it (all 8,372,232 NaN pairs
       compared equal at the channel's result).
     - the ``faults`` check of ``rop_wide_eco``
   * - DR-M4
     - A spare check that only asks for tied inputs passes a used gate whose
       constant sits on the wrong tie.
     - moderate
     - The spare check reads the gate map: every used pin on the named net,
       a constant on its own group's tie net driven by the stated tie cell,
       every unused input at its leakage level. It fails on a copy with one
       constant moved from tie-low to tie-high.
     - ``make wide-eco-checks``
   * - DR-M5
     - Goals taken loosely would pass an ECO that costs more power or drop
       than planned.
     - minor
     - The power, drop and wire goals are release 1.4's figures plus twice
       the plan's estimated change (0.03 mW, 0.001%, 1,550 um).
     - the ``goals`` check of ``rop_wide_eco``
   * - DR-M6
     - A spare gate on the select's path, with its wire to the nearest free
       group and back, costs 40 to 72 ps by placement estimate, where
       release 1.4 left 54.5 and 69.2 ps in the alpha channels, and no cell
       may be resized or added.
     - serious
     - Not closed in release 1.5. In six channels the comparison is held at
       a constant through its early inputs and the select is steered through
       the XOR gate's other input, so its path passes no spare gate. In the
       alpha channels the destination's NaN test is as late as the
       comparison, one AO21 stays on the path, and the sign-off finds lane 1
       channel 3 1.3 ps short (release 1.5's slack scorer said 14.6 ps), so
       release 1.5 is not signed off. Release 1.5.1 closes it (DR-R2, DR-R3).
     - run records ``wide_eco_plan``, ``wide_eco_layout`` and
       ``release_1_5``, the ``slack`` check of ``rop_wide_eco``
   * - DR-R1
     - The slack scorer that ranked release 1.5's maps read the changed
       registers about 13 ps worse than the sign-off's ``slack`` check, so a
       map could be kept or dropped on a figure that the verdict does not
       share.
     - serious
     - The cause was the flow's final-stage extraction (net capacitance a
       median 13.7% above the sign-off's) and, on some paths, the router's
       timer (5.2 ps on a path of release 1.5's run 1). The scorer now times
       the database copy and extraction of a ``signoff run --only slack`` in
       the sign-off's timer build, and maps are ranked on routed results.
     - run record ``wide_eco2_plan`` (agreement within 0.1 ps on the worst
       ends of 1.4, 1.5 and 1.5 run 1), ``make wide-eco-slacks``
   * - DR-R2
     - The mapper gave each channel two whole groups of its own, so nearer
       single gates and the cells that the change itself leaves without loads
       were never offered.
     - moderate
     - ``scripts/eco_minmax2_map.py`` takes single spare gates from any of
       the 137 groups, shared with the other channels, and the released NaN
       test driver, rewired in place. The gate map lists each reused cell
       with its new pins, and the edit script checks each gate (free spare or
       released cell) instead of whole groups.
     - the gate map of release 1.5.1, the spare check against it, with its
       wrong-reuse bad copy (``make wide-eco2-checks``)
   * - DR-R3
     - In the alpha channels "neither NaN" passed two levels and an x1
       inverter before the comparison's AO21.
     - serious
     - The mapper offers the destination's NaN test in both polarities from
       its x2 driver, its exponent and fraction tests, and one-level forms
       (NOR2 on the comparison, AO32 that form "input and neither NaN").
       Lane 1 channel 3 now holds the comparison's last gate through its
       early inputs from the fraction test, which settles 60 ps before the
       NaN test, and lane 0 channel 3 passes one NOR2x1.
     - run record ``wide_eco2_layout``, the ``slack`` check of
       ``rop_wide_eco2``
   * - DR-R4
     - Documents quoted the scorer's 14.6 ps as release 1.5's miss, and the
       pending rows weighed a scorer figure against a cost.
     - minor
     - DR-M6, the specification's ECO section and ``tb/pending`` give the
       sign-off's figures and name any scorer figure as the scorer's.
     - review of those files against ``runs/release_1_5.rst``
   * - DR-R5
     - The lane unit bench predates release 1.1: no source clamp in its
       reference or its build, and the old NaN rule, so it never ran on the
       1.1 or the 1.5 copy.
     - moderate
     - ``eco_minmax/lane_bench.patch`` builds the clamp, follows the 1.1
       clamp and the 1.5 rule in the reference, and reports by group.
     - ``make wide-eco-lane``: passes on the patched copy and fails on the
       release 1.4 channel in the NaN minimum and maximum group alone (run
       record ``wide_eco_lane``)
   * - DR-F1
     - The lane bench must run the clamp and both rules, and show that it
       can fail.
     - moderate
     - As DR-R5.
     - ``make wide-eco-lane``, also in CI
   * - DR-F2
     - A map between 0 and 10 ps by the sign-off would pass ``slack`` and
       still fail the goal, and open rows must not be confused with release
       1.5's.
     - minor
     - ``rop_wide_eco2`` keeps the 0.010 ns setup goal, and any open row of
       release 1.5.1 is keyed ``rop_wide_eco2``. The trial with a NOR2x1 on
       lane 1 channel 3 gave +7.1 ps and was not taken.
     - the ``goals`` check of ``rop_wide_eco2``, run record
       ``wide_eco2_layout``
   * - DR-F3
     - Views could be compared with the wrong release.
     - minor
     - ``[[rebuilt]]`` compares release 1.5.1's committed views with their
       own rebuild. The comparison with release 1.4 is an own check.
     - the ``rebuilt`` check of ``rop_wide_eco2``, ``make wide-eco2-checks``
   * - DR-F4
     - Placement estimates could be read as results.
     - minor
     - The plan names its figures as placement estimates with their error
       against two routed maps, and the maps were ranked on routed results.
     - run records ``wide_eco2_plan`` and ``wide_eco2_layout``
   * - DR-F5
     - A figure could come from the wrong file or tool.
     - minor
     - As DR-R4. Every setup figure of release 1.5.1 comes from the
       ``slack`` check or from the scorer timed as the sign-off times.
     - run record ``wide_eco2_layout``
   * - DR-F6
     - The mapper and the edit script must take single gates from any
       group.
     - moderate
     - As DR-R2. The 1.5.1 map takes gates from groups g060, g061, g062,
       g066, g067 and g080, beside release 1.5's.
     - the gate map, the edit log of ``make wide-eco2``
   * - DR-Q1
     - A thirteenth bench run for the held queue: the sign-off takes twelve
       at most and release 1.5's design lists twelve, so the design check
       would fail before any simulation.
     - moderate
     - The held-queue sequence goes into the ``draws`` run and the
       full-queue resets into ``resets``. ``deep/design.json`` lists the
       same twelve runs.
     - the ``design`` and ``bench`` checks of ``rop_deep`` (14 of 14, 16 of
       16; run record ``deep_bench``)
   * - DR-Q2
     - A held-quads goal that a short queue passes: the input buffer's two
       entries make a correct design report 258 and a queue full one entry
       early 257, above the locked floor of 256.
     - moderate
     - The interface document gives 258, the testbench fails on any other
       count, and ``rop_deep.toml`` sets 258 as minimum and maximum.
     - the ``deep_full_early`` fault of ``rop_deep`` (caught by ``draws`` and
       ``resets``), the ``goals`` check, ``make deep-held-queue-check``
   * - DR-Q3
     - The header fetch ran in odd cycles beside the queue's writes, which a
       single-port buffer cannot serve, and moving it could change the
       latency from handshake to issue that the fill cases assume.
     - major
     - The header buffer is read ahead in even cycles into a next register
       in front of the head register, which keeps the issue at 6 or 7
       clocks after the handshake. The specification's header read-ahead
       section gives the cycles. The fill cases need no change.
     - the ``fills`` run and the ``deep_read_ahead_odd`` fault of
       ``rop_deep``
   * - DR-Q4
     - A burst at one quad a clock: the queue is written in odd cycles only,
       so after the first two or three quads ``quad_ready`` falls every
       other cycle at any depth.
     - minor
     - The interface and integration documents give the port's rate, and
       the testbench offers the held burst at one quad every two clocks.
     - the ``draws`` run of ``rop_deep``
   * - DR-Q5
     - Pins from release 1.0's die: ``flow/config_1_2.mk`` places every pin
       at release 1.0's coordinates, inside the derivative's larger die.
     - minor
     - ``flow/config_deep.mk`` sets that hook to ``flow/pins_deep.tcl``,
       which places every pin from the derivative's own outline and placed
       macros before the I/O placement step.
     - the floorplan check of the derivative (pin sides, layers and the
       color pins at their write pins), also in CI
   * - DR-Q6
     - CI time: the derivative's mutants, coverage, synthesis and placement
       add several minutes to about 14.
     - minor
     - One timed CI run with all of them decides what stays in CI, and the
       README says where the rest runs.
     - the timed CI runs of release 1.6: 1,179 to 1,352 s alone, the
       derivative's stages 362 s, all kept in CI (``runs/release_1_6.rst``)
   * - DR-Q7
     - When every pin is placed at the floorplan, the stock flow skips its
       first global placement, so the scan stitch that follows it finds the
       cells unplaced. Release 1.4's log reads ``All pins are placed.
       Skipping global placement without IOs``, and its chains followed
       the database's order until the stitch after the clock tree.
     - minor
     - The derivative places its pins before the I/O placement step, so its
       first global placement runs. Release 1.4's flow stays as released.
     - run record ``deep_floorplan``; the floorplan check of the derivative
       (chains)
   * - DR-Q8
     - Hold at the input ports depends on the reference pin that the
       constraints take at the mean clock arrival. The flow keeps the pin
       chosen at the clock tree, the sign-off takes one on the final layout,
       and the port paths moved by 8.7 ps in the first trial.
     - moderate
     - The derivative's hold margin is 12 ps, the 5 ps goal plus the largest
       loss measured, 6.7 ps. Reading the constraints again before hold
       repair at global route was not tried.
     - the ``slack`` check of ``rop_deep`` (+5.9 ps at FF); run record
       ``deep_floorplan``
   * - DR-Q9
     - The flow's final extraction read net capacitance 10.4% above the
       sign-off's, and its timer reads some paths apart from the sign-off's
       on the same parasitics.
     - moderate
     - The derivative's final stage extracts again with OpenRCX, which gives
       the sign-off's SPEF. One of the ten worst setup ends still reads
       8.72 ps low in the router's timer on the same files.
     - ``make deep-correlation``; run records ``deep_extraction`` and
       ``deep_layout``
   * - DR-C1
     - A core reset alone while the last byte of an arm is held upstream:
       the arm reaches the core after the release window, waits for a quad
       of its token, which the reset dropped, and keeps ``ring_in_ready``
       low, so the next draw's arm is never taken and the ring stops.
     - serious
     - From releases 1.5.2 and 1.6.1 on, the core also releases a waiting
       arm while ``active_valid`` is low and the head quad carries another
       token (specification, resets).
     - the ``resets`` run of ``rop_1_5_2`` and ``rop_1_6_1``, which begins
       with that input; ``make r152-late-arm-r151`` and
       ``r161-late-arm-r16``, in which it stops on releases 1.5.1 and 1.6;
       the fault ``core_reset_no_stale_release``
   * - DR-C2
     - A release rule that also frees an arm which a later quad still
       needs would drop that draw's state.
     - serious
     - The rule holds only from a core reset to the first copy, and only
       for an arm whose token differs from the head quad's. Draws are
       armed in the order of their quads, so such an arm has no quad left
       (specification, resets).
     - the twelve runs of both releases, among them ``draws`` and
       ``resets``, in which arms wait for their quads and quads for their
       arms
   * - DR-C3
     - ``scan_en`` is held by case analysis in both modes, so no path
       through its enable tree is timed and the timing models give it no
       arc.
     - serious
     - The shift constraints of releases 1.5.2 and 1.6.1 time it with the
       shift mode's 4 ns input budget and 0 ps hold budget, and the timing
       models are written without its case analysis.
     - the ``slack`` check of ``rop_1_5_2`` and ``rop_1_6_1`` in the shift
       mode at SS, TT and FF; ``compare_views.py --added-pin scan_en`` in
       ``make r152-checks`` and ``r161-checks``
   * - DR-C4
     - Freed, ``scan_en`` starts at ``clk`` and falls under the
       acknowledge synchronizer's 888 ps bound from ``clk``, which missed
       by 3.58 ns at FF on the release 1.6 layout.
     - serious
     - Both exceptions of that crossing name the first stage's data pin.
     - the ``slack`` and ``exceptions`` checks of ``rop_1_5_2`` and
       ``rop_1_6_1``
   * - DR-C5
     - Hold at the scan input ports depends on the sign-off's reference pin
       for the mean clock arrival. Release 1.5.2's first layout, with
       release 1.4's 11 ps margin, read +2.7 ps at FF from ``scan_in[2]``.
     - moderate
     - Release 1.5.2 lays out with a 15 ps hold margin.
     - the ``slack`` and ``goals`` checks of ``rop_1_5_2``; run record
       ``core_reset_mend``
