.. ======================================================================
.. mutants_tile.rst
.. Survivors of the tile's own mutant draw
.. ======================================================================

==========================================
Tile mutants: survivors of the tile's draw
==========================================

1. Purpose
==========

The tile's own draw (``signoff run signoff/opu_tile.toml --only mutants``)
passes its bars but leaves four survivors, which the run records had not
listed. This record gives each survivor, the tests tried against it and
the reason why no port of the tile or of the top can see it. The RTL and
the bench are unchanged by it.

2. Draws
========

The draws were run on the RTL and bench of commit c2d4241. Their summary
lines and survivors are given below::

    opu_tile  mutants  all      90 % (at least 85), 27 of 30 caught (1 set aside)   198 s
                       control  95 % (at least 70), 19 of 20 caught
    survivor 3 (all): rtl/opu_mac_cell.sv:161: bit 30 of a constant inverted in 'if (!rst_n) begin', in the logic of g_column[4].u_cell.shadow_sum
    survivor 10 (all): rtl/opu_mac_cell.sv:138: bit 12 of a constant inverted in 'if (!rst_n) begin', in the logic of g_column[8].u_cell.accumulator
    survivor 14 (all): rtl/opu_mac_cell.sv:128: '~rst_n' stuck at 0, in the logic of g_column[9].u_cell.accumulator_enable
    survivor 98 (control): rtl/opu_tile.sv:35: rst_n_stage stuck at 1

    opu_top   mutants  all      96.7 %, 29 of 30 caught (1 proved equivalent, 1 set aside)   421 s
                       control  95 %, 19 of 20 caught
    survivor 12 (all): rtl/opu_top.sv:124: tiles_released stuck at 1
    survivor 99 (control): rtl/opu_tile.sv:35: u_tile_11.rst_n_stage stuck at 1
    mutant 23 (equivalent): rtl/opu_mac_cell.sv:151: '~rst_n' stuck at 0, in the logic of u_tile_0.g_column[8].u_cell.shadow_enable

The tile's draw runs the top's bench with the tile in place
(``dut.u_tile_0``). The top's draw proved mutant 23 equivalent: a shadow
gate that the reset no longer opens changes no output of the top, which
is the mechanism of survivor 14 on the local sum's gate.

3. What each survivor changes
=============================

Each survivor was rebuilt by hand in a scratch copy of the RTL, limited
to the column that the draw names, and every run of the bench passed on
each copy from zero, all-ones and random initial states. A probe that
drives one tile alone, outside the top, shows that each change is live:

=========  ================================================================
Survivor   Seen at the tile's ports when
=========  ================================================================
3          the tile is drained before any capture: column 4 reads 2^30
10         the first operation after reset has ``issue_first`` low:
           column 8 starts from 4096
14         the same, after a reset that lands with a sum held: column 9
           keeps its sum from before the reset
98         the same for every column, since no tile register is reset
=========  ================================================================

The tile's own draw leaves its inputs free, which is why these changes
survive its proof. The top never drives a tile in either way.

4. Why no port of the top sees them
===================================

Survivors 10 and 14. The local sum and its NaN flag are read only by an
operation that does not start an interval (``sum_base`` and ``sum_nan``
in ``rtl/opu_mac_cell.sv``). The first operation after every core reset
starts one: the core reset clears the interval counter (specification,
section 6.3), the start flag is the counter at zero, and ``op_ready``
stays low until the tiles' reset stages have released (specification,
section 3.2, condition 1). An interval's first operation replaces the
old sum with zero (specification, sections 3.1 and 4.1). The reset value
of these registers, and whether their gate is open during reset, is
therefore overwritten before anything reads it. The hazard of design
review finding R3, old sums and flags carried into the first interval
after a reset, cannot arise for this register group, and the
``core_reset`` run cannot tell the forced-open gate from a closed one
there.

Survivor 3. The shadow registers reach a port only through the drain
multiplexer, when the drain sequencer selects the tile. The sequencer
starts only from an accepted interval end and is cleared by the core
reset, which drops a drain that has not yet written (specification,
section 6.3). Its first select follows that interval's capture, which
writes all 256 shadow registers through one enable (specification,
sections 4.1 and 4.2), and the shadow-space rule keeps the next capture
from landing before the drain has read (specification, section 5.1). The
shadows' reset value is never read.

Survivor 98, the tile's draw's copy of the top's survivor 99, is given in
run record r11 (mutants), section 3: the registers behind the tile's
reset stage are flushed by the top's core reset or rewritten before a
port can see them, and in test mode the stage is bypassed.

5. Tests tried
==============

A run was written in a scratch copy of the bench for the cases above, 16
cases in about 0.7 s. An interval is left open with NaN operands, the
clock gates close, and the core reset lands while ``op_valid`` is high
with random operands. An interval of 1, 2, 3 or 128 steps follows at once,
in overwrite or accumulate mode, and the tile is read back bit-exact. It
passed on the design and on all four survivors over seeds 1 to 6, so it
was not added to the bench. To show that it reaches the state in
question, it was also run on copies whose first operation after reset
skips the restart of the local sum. On those, survivors 10, 14 and 98
failed at once (survivor 14 read ``7fc00000`` where ``40e00000`` was
expected), so the restart rule alone hides them.

6. Open items and what was not run
==================================

The four survivors stand, with the reasons above. The draws pass their
bars, so no row goes into ``signoff/pending``.

In the same scratch builds, the ``core_reset`` run failed on the
unchanged RTL and bench with ``+seed=2``, ``4`` and ``5``, though not with
seed 1, which the design files use. The failure is the bench's own guard
at the end of the run, not a wrong value::

    FAIL cycle 53573 apb_cycle 14924 time 59519.603 ns: only 768 of 2048 stored values were known at the final read-out

With those seeds too many tiles are left unchecked after the resets for
the guard's bound. It is listed as a weakness of the bench in the README.

Coverage, the gate-level simulations and the bench at other seeds than
1 to 6 were not run for this record.
