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
       tiles' reset stages release (specification section 6.3).
     - run ``reset_ports``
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
