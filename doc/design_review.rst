.. ======================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ======================================================================

===================
OPU Design Review
===================

1. Scope
========

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan against the requirements found five more cases (C1 to C5). Each fault
is listed below with its failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

2. Findings
===========

The findings of the first review are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Intervals of length 1 to 5 with ``op_valid`` held high. The
       occupancy counter was loaded at capture, five cycles after the
       end was accepted, so the next ends were accepted while it still
       read zero and each capture overwrote a shadow not yet drained.
     - serious
     - The counter is loaded when the end is accepted (specification
       section 5.1).
     - run ``short``
   * - R2
     - A zeroing read of a row starts inside a drain into the same tile.
       The core receives V while the store keeps V+x, so V is counted
       twice. Other timings lose x or tear the row under ``rd_ready``
       back-pressure.
     - serious
     - Row operations are atomic through a row buffer in a fixed store
       window, wait for earlier promotions into the tile, and hold later
       ends into it (specification sections 5.2 and 5.3).
     - run ``readout``
   * - R3
     - A core reset in mid-interval. Registers behind closed clock gates
       keep old sums and NaN flags into the first interval after reset.
     - serious
     - Every clock gate is open while its domain's reset is asserted
       (specification section 6.3).
     - run ``core_reset``; in the MAC cells the hazard cannot arise,
       because every interval after a reset restarts the local sums, so
       no port shows whether their gates are open during reset (run
       record, tile mutants, section 4)
   * - R4
     - ``rst_n`` falls with ``op_valid`` and ``op_ready`` high. The core
       counts the operation as accepted while R0 is cleared. The other
       ready outputs behave alike.
     - serious
     - Ready outputs are low in every cycle in which their domain's
       internal reset is asserted, and ``op_ready`` stays low until the
       tiles' reset stages release (specification section 6.3). Release
       1.3 misses this on ``apb_pready`` and ``apb_pslverr``, which can end
       an access in the first cycle of the APB reset; ECO 1 gates both with
       that reset.
     - run ``reset_ports``, which on ECO 1 also lets ``apb_rst_n`` fall
       in each quarter of each cycle of a held write, counter read or
       refused access, and of a counter read answered with an error
   * - R5
     - A core reset alone after an odd number of configuration writes
       gives a phantom write, and after an even number leaves the core
       at its default while APB reads back the written value.
     - serious
     - The receiver loads its toggle state from the synchronized request
       while in reset, and the configuration is sent again after a reset
       (specification section 6.3).
     - run ``reset_cross``
   * - R6
     - Holding a read-out request by its tile makes ``rd_req_tile`` reach
       ``rd_req_ready``: 1,111 - 560 - 560 - 35 = -44 ps before any
       logic.
     - serious
     - ``rd_req_ready`` comes from the one-entry request register only.
     - setup at SS in mode func on the ``rd_`` ports
   * - R7
     - Eight SRAMs at 2 mW in about 9,600 um2 give about 1.7 W/mm2. With
       one feed point per bump the drop exceeds the top's 2% share.
     - serious
     - Each bump is modelled as several feed points across its pad, and
       the straps over the top region are denser (specification
       section 8.3).
     - IR analysis of the placed top, then the ``ir`` check at the top.
       In run r10 VDD stays within 2% and VSS fails (11.8%, worst at the
       inner corner), because pdngen had dropped the 50 via stacks of the
       notch-edge VSS rail over the top region. The r11 grid restores them,
       and on a copy of r10 with sign-off's inputs VSS drops 1.09%. On
       the routed top of r13 the ``ir`` check passes, and the project's
       check with workload power gives VDD 1.02% and VSS 1.86%. Closed
       in r13; in r14 sign-off's ``ir`` gives 1.70% and the project's
       check the same drops as r13.
   * - R8
     - The IR clock gates driven by a copy of ``op_ready`` reload the
       stale operation from R0 after a core bubble.
     - minor
     - A separate accept register, replicated per quadrant, holds
       ``op_valid`` and ``op_ready`` (specification section 4.1).
     - run ``bubbles``
   * - R9
     - Widths above 16 do not fit the SRAMs, 12 leaves two empty, and
       widths that are not a multiple of 4 leave partial groups.
     - minor
     - ``COLUMNS`` is 16 (specification section 1).
     - cell count of the first synthesis
   * - R10
     - Read-out input budgets, drivers and loads were not bound by the
       limits.
     - minor
     - The top's limits hold them.
     - ``sdc`` check at the top
   * - R11
     - The issue input budget was overstated at about 600 ps.
     - minor
     - About 560 ps for data to R0 and 450 ps for ``op_valid`` to the
       accept registers (specification section 9).
     - setup at SS on the ``op_`` inputs: met at sign-off in r14
       (+9.6 ps on ``op_valid`` to the issue context gate's fourth
       clone), in r16 (worst setup +27.5 ps), in r17 (+29.0 ps) and
       in r18 (+38.2 ps);
       the flat check,
       which counts the budget from the mean arrival over every
       register, tiles included, had -10.0 ps there in r14 and passes
       from r15 on
   * - R12
     - The 517 issue inputs do not fit one 6 um margin of about 386
       tracks.
     - minor
     - About 260 pins on each notch edge, on two layers each
       (specification section 8.2).
     - floorplan check in CI, global route overflow at the top. Run r11
       stopped with 16,821 of overflow, mostly from the drain chains,
       which crossed a tile's length at each hop, and r12 with 3,941 in
       the 6 um margin beside the west notch edge, where those pins and
       the north-west drain bus run down together. With serpentine
       chains and a 12 um inner margin, r13 routes without overflow.

The cases of the second reading are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 64-step intervals stream into tile 0 and a read of tile 0 is
       accepted. Since ends were held only once the row operation had
       begun, one promotion into the tile was always accepted but not
       written, so the read never started, blocked reads of every other
       tile, and once the stream paused returned promotions accepted
       after it.
     - serious
     - Ends into the tile are held from the second cycle after the
       request is accepted, and length-1 intervals whenever a request is
       pending. A request is ordered after ends accepted up to the cycle
       after it (specification sections 3.3 and 5.3).
     - run ``readout``
   * - C2
     - After a core reset alone, ``op_ready`` rose before the resent
       configuration arrived, so the first interval ran with the reset
       length and merged several intervals.
     - serious
     - ``op_ready`` stays low until the resent configuration has been
       loaded (specification section 6.3).
     - run ``core_reset``
   * - C3
     - The completion of a configuration write was undefined. Completing
       at once lets the core issue before the new length arrives, and
       completing when the open interval closes can hang.
     - serious
     - A write completes once the core domain has stored it as pending.
       The pending values apply to the next interval (specification
       section 6.1).
     - run ``config``
   * - C4
     - An APB reset alone resets the request toggle. After an odd number
       of transfers the core sees a phantom request, and after an even
       number it keeps the old length while APB reads the default.
     - serious
     - The receiver follows the request toggle while the sender is in
       reset, and the configuration is sent again after either reset
       (specification section 6.3).
     - runs ``config`` and ``reset_cross``
   * - C5
     - Ready outputs gated by the asynchronously asserted reset fall
       inside the setup window of a neighbour that is still running.
     - serious
     - Reset assertion is synchronized too, so ready outputs change only
       at clock edges (specification section 6.3).
     - run ``reset_ports``

3. Changes after the review
===========================

One change to the plan was made while the specification was written. It is
given below with the case that justifies it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - Item
     - Case
     - Severity
     - Change
     - Covered by
   * - D1
     - A drain that waits for bank phase 0 makes the hold decision of
       the arbiter depend on the phase, up to 3 cycles, which the core
       cannot see.
     - minor
     - The drain starts in any phase and reads a row's column groups in
       the order the phase gives. The schedule stays free of bank
       collisions for any start (specification section 4.3).
     - run ``short``

4. Review of ECO 1
==================

ECO 1 adds the status counter OVERFLOWS at APB offset 0x020 as a functional
change on the routed top of release 1.3. Its plan was reviewed once, against
the requirements, the architecture plan and release 1.3's files, by a reviewer
who had no part in it, and was then corrected. A start cell or start net below
is one of release 1.3's routed top, against which ``frozen`` compares the
changed layout. The findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The counter's clock gate, an ICGx1 hung below a register leaf,
       drives 32 SDFHx1 clock pins with about 135 to 175 ps of rise slew
       at TT against the 60 ps limit. Below a leaf whose registers are
       already balanced it adds about 150 ps at SS, so the new registers
       arrive near 550 ps against 369.7 to 455.2 ps for the others, about
       180 ps of skew against 100 ps.
     - serious
     - ``u_overflow_gate`` hangs on the net that drives an existing
       counter gate's clock pin, after that gate's delay buffers, with one
       buffer level below it as that gate has. The ECO reports the new
       registers' insertion and slew at each corner before routing.
     - the ECO's clock report before routing
       (``build/flow/opu_top_eco1/reports/eco_clocks_{slow,fast,typical}.rpt``,
       written by ``eco/eco1_clocks.tcl``), sign-off ``clocks`` of
       ``opu_top_eco1``, and the skew of ``make check-flat-timing-eco1``
   * - E2
     - ``nets_rerouted`` counts every net whose wiring differs, new nets
       included. About 400 to 600 new nets and about 380 start nets whose
       pins change (128 from a rebuilt 5:1 status mux, about 200 from lane
       flag cones rebuilt from their registers, about 55 on the APB side)
       give 800 to 1,000 against a target of 300.
     - serious
     - A changed cone stops at an existing net that ``equiv`` proves, so
       the 4:1 status mux stays and a 2:1 mux follows it. The counts on
       the patched synthesis are stated before layout, and the target is
       900.
     - the counts on the patched synthesis in the specification's section
       on ECO 1, and the ``frozen`` figures against the targets in
       ``signoff/opu_top_eco1.toml``
   * - E3
     - Fill has no signal pins, so its removal is no change, and an
       ``except`` entry that matches no change fails ``frozen``. With the
       removed fill listed, the ECO could not pass.
     - serious
     - Only removed start cells with signal pins are listed under
       ``except``, with the table's one reason.
     - ``frozen``, which must pass with only the removed dead gates under
       ``except``
   * - E4
     - A change to the ECO's bench patch that no longer exercises the
       counter's reset clear passes CI, and fails hours later in ``make
       signoff``.
     - moderate
     - CI runs the lock, design, bench, mutants and coverage of the
       patched copy. The frozen top's mutants and coverage move to ``make
       signoff``.
     - ``.ci/run``, which runs ``make eco1-function`` (lock, design,
       bench, mutants and coverage of the patched copy)
   * - E5
     - Accumulate mode with +infinity stored from an earlier overflow, and
       a promotion whose scaling overflows to +infinity. One reading of
       the rule (a finite result overflowed) counts the write-back, and
       the other (an infinity from the stored value) does not.
     - minor
     - A write-back counts when its promotion's scaling or addition
       overflowed and the value written is infinity (specification
       section 2.5).
     - run ``overflows`` and the scenario ``overflow`` of run
       ``scenario``, with both signs, against the model
   * - E6
     - The enable of ``u_status_hold_gate`` changes once 0x020 is a
       counter. With only register cones copied, a read of 0x020 right
       after one of 0x014 keeps index 1 and returns HOLDS.
     - minor
     - The cones of changed clock-gate enables are copied from the
       patched synthesis, as the register cones are.
     - ``equiv`` of ``opu_top_eco1``, and the reads of 0x014 then 0x020
       in run ``overflows``
   * - E7
     - Setup repair resizes a start driver. If the cell is LOCKED, it then
       overlaps its neighbour. If it is PLACED, it moves and the
       ``placement`` item of ``frozen`` fails.
     - minor
     - Start cells are ``dont_touch`` in the ECO's repairs. Buffers may
       go on start nets.
     - the ``dont_touch`` start cells of ``eco/eco1_route.tcl``, whose
       stage stops if a start cell was resized or moved, and
       ``cells_moved`` 0 in ``frozen``
   * - E8
     - With four lanes overflowing every cycle, OVERFLOWS rises by 4 a
       cycle, and the bench cannot see the cycle in which the request
       reaches the core domain. A check that allows one count before or
       after fails correct RTL.
     - minor
     - Each read is checked inside the window from the count at its
       request to the count at its completion, as for the other counters
       (interface document, section 4.3).
     - the bench's window check on every read of OVERFLOWS

A ninth finding, on how the plan worded what is locked, was corrected in the
plan's text, and no test follows from it.
