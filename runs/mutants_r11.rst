.. ======================================================================
.. mutants_r11.rst
.. Bench and mutants after the scan wiring change
.. ======================================================================

=============================================
Run r11: bench and mutants on the changed RTL
=============================================

1. Purpose
==========

Commit d99d44b changed two RTL files after run r10. The top now wires each
tile's four scan chains (tile k takes ``{tile_scan_out[k][2:0], scan_in[k]}``
and drives ``scan_out[k]`` from its fourth chain), and the read-out state
machine keeps its encoding through synthesis. The bench was run on both
levels to show that the ports behave as before. The mutants check of the top
was repeated, because its last run had left two survivors, and the testbench
gained reset sweeps aimed at them.

2. Bench on the changed RTL
===========================

Both levels passed with the testbench of commit c883332::

    opu_top   PASS  bench        15 of 15 items passed, 186 s
    opu_tile  PASS  bench        14 of 14 items passed, 275 s
              figures: bench_issue_rate_pct=100 bench_cycles=7147

The tile is tested in place, as ``opu_tb.dut.u_tile_0`` to ``u_tile_15``.
The bench ties ``scan_en`` and ``test_mode`` low, so the new scan wiring is
not exercised by it, and the scan shift simulation was not run here.

3. Survivors
============

A fresh draw on the changed RTL gave the same two survivors as before::

    note: survivor 12 (all): rtl/opu_top.sv:124: tiles_released stuck at 1
    note: survivor 99 (control): rtl/opu_tile.sv:35: u_tile_11.rst_n_stage stuck at 1

``tiles_released`` holds ``op_ready`` low until the tiles' reset stages have
released. The configuration that the APB side sends again after a core reset
can only arrive once the core's internal reset has released, and it lowers
``op_ready`` for the cycle of its load, so ``tiles_released`` decides
``op_ready`` in one case only. When the configuration arrives in the first
cycle after the internal reset releases, the design raises ``op_ready`` 5 clk
cycles after ``rst_n`` is first sampled high, and the mutant 4 cycles after.
The specification lets ``op_ready`` rise once the two synchronizer stages and
the two tile reset stages have released, which is the fourth cycle, so both
behaviours meet it. The existing release sweeps reach this case, as the
bench's own summary line shows for the design and for the mutant::

    design      wait for op_ready after rst_n 5 to 18 cycles
    mutant 12   wait for op_ready after rst_n 4 to 18 cycles

The tile's reset stage clears registers that no port can see before they are
emptied or rewritten. The valid bits of the issue register and of M1 and M2
follow the top's accept registers, which the core reset clears two cycles
before the tile stage would and holds clear for its 16-cycle minimum. The
local sums and NaN flags restart on each interval's first operation, and each
interval end writes the shadow registers 5 cycles after its acceptance, before
the drain reads them. In test mode the tile stage is bypassed, so the mutant
does nothing there either.

4. Tests added
==============

The ``core_reset`` run gained two sweeps, and the bench's reset model gained
one rule of the specification that it did not check before: a drain or a
zeroing that has not written when the core reset takes effect is dropped, so
its tile keeps its values. The bench counts the reset as effective 3 cycles
after the fall, the limit that the specification gives for the ready outputs,
and restores the tile (or the row, for a zeroing) to its values before the
promotion. Where a write may have been cut, the tile is still left
unchecked.

The sweeps are listed below.

==============================  ==============================================
Sweep                           Stimulus and checks
==============================  ==============================================
Reset in a drain                an 8-step interval into one tile, with NaN
                                operands in every third case, meets the reset
                                in each cycle from 1 to 30 cycles after its
                                first operation, then every 6 cycles to 97,
                                past its last store write (42 cases). An
                                overwrite interval into another tile follows,
                                and both tiles are read back bit-exact. The
                                counters are read in every fourth case.
Reset in a row operation        a zeroing request meets the reset in each of
                                the 16 cycles after its acceptance, through
                                its store window and beats, with ``rd_ready``
                                always high or at 40%. The row and the next
                                are read back.
Reset behind a drain            the same, with the request accepted right
                                after an interval end into its tile, so that
                                it waits for the drain (16 offsets from 2 to
                                90 cycles).
==============================  ==============================================

On the design the extended run passes, with 18 drains dropped and checked.
In a private build of the same bench it took 6.3 s of the 25.5 s of all
eleven runs, up from 2.8 s. On a private copy of the RTL whose drain
sequencer ignores the core reset (``running`` and ``count`` without their
reset), the same run fails with 7,964 failed checks, the first at the
read-back of the first drain-sweep case (tile 3 is its overwritten tile),
while its earlier sections pass::

    FAIL cycle 20707 ... tile 3 row 0 column 0: read 40d71c12, expected c0919948

Neither survivor is caught. Both mutants pass the extended ``core_reset`` and
``reset_cross`` runs.

5. Results
==========

The sign-off summaries before and after the new tests are given below.

==================  ====================================  ====================================
Check               Before (testbench of c883332)         After (sweeps added)
==================  ====================================  ====================================
bench, top          PASS, 15 of 15 items, 186 s           PASS, 15 of 15 items, 219 s
bench, tile         PASS, 14 of 14 items, 275 s           PASS, 14 of 14 items, 314 s
mutants, all        29 of 30 caught (96.7%, bar 85%)      29 of 30 caught (96.7%, bar 85%)
mutants, control    19 of 20 caught (95%, bar 70%)        19 of 20 caught (95%, bar 70%)
survivors           12 and 99                             12 and 99
coverage, lines     99.773%, 440 of 441 (r10)             99.775%, 444 of 445
coverage, branches  95%, 171 of 180 (r10)                 95%, 171 of 180
==================  ====================================  ====================================

The mutants check passes in both runs, since its bars allow for survivors.
Coverage was not run on the changed RTL with the old testbench, so its
"before" column is the sign-off of run r10, on the RTL before commit
d99d44b, and the count of lines rose from 441 to 445 with that change. The one
line and nine branches not reached are the read-out state machine's default
item, the test-mode arms of the reset bypasses (the bench holds
``test_mode`` low) and three arms of the lane's rounding carry, as in r10::

    PASS  coverage     3 of 3 items passed, 201 s
    lines    | 99.775 % (at least 90), 444 of 445 covered; not rtl/opu_readout.sv:115
    branches | 95 % (at least 90), 171 of 180 covered

6. Open items and what was not run
==================================

The survivors were to stand as open items in a ``tb/pending`` list. The
command refuses a second list next to ``signoff/pending``::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and
      signoff/pending; keep one

The file was therefore removed, and the two rows below are to go into
``signoff/pending``. Their keys have no colon, because the mutants check
passes and a row under a passing check must not stand::

    mutants_tiles_released       survivor "tiles_released stuck at 1" (rtl/opu_top.sv:124) raises op_ready 4 instead of 5 clk cycles after rst_n is sampled high, and only when the resent configuration arrives in the first cycle after the internal reset releases. The specification allows op_ready in that cycle, so no check at the ports separates the two (r11)
    mutants_tile_reset_stage     survivor "u_tile_11.rst_n_stage stuck at 1" (rtl/opu_tile.sv:35) changes no port. The registers behind the tile's reset stage are flushed by the top's reset or rewritten before a port can see them, and the reset sweeps of the core_reset run show no difference (r11)

If the specification is meant to fix the earliest cycle of ``op_ready`` after
``rst_n`` at the fifth, the bench's bound can follow it and survivor 12 will
be caught. As written, the rule's wording (the tile reset stages "have
released") also reads as the fourth cycle, one earlier than the design.

Not run here: the tile's own mutants and coverage, the gate-level
simulations, and the scan shift simulation through the newly wired chains.
