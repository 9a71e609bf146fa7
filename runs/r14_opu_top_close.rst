.. ======================================================================
.. r14_opu_top_close.rst
.. Run r14, closing stages on the routed top
.. ======================================================================

=======================================
Run r14: closing stages on the routed top
=======================================

1. Purpose
==========

Run r13 routed the top cleanly, but its sign-off left 38 hold endpoints
(worst -25.4 ps, in shift mode at SS), 83 data pins over the slew limit
at SS, 8 clock pins over the 60 ps limit at TT and a skew across the
hierarchy of 116.7 ps at SS. Run r14 traces each to its cause on r13's
routed database and adds two stages after the ECO stage, ``close`` and
``touch`` (``flow/scripts/close.tcl`` and ``touch.tcl``). The stages
before them are unchanged, and a clean checkout at 59c575a rebuilt r13
with the same ECO database (its SPEF equal but for the date line), so
the trials below started from the database that the final run starts
from.

2. Causes on the r13 database
=============================

The figures in this section come from OpenSTA sessions that read
sign-off's parasitics and Liberty and the committed constraints, one
corner a session (the script was run, not committed); on r13 they gave
sign-off's figures (hold -17.9 ps at FF on 36 endpoints, 8 clock pins up
to 113.1 ps at TT).

- Slew: the ECO stage buffers the pins over the limit and then routes
  the whole level again from a new global route. Its own report after the
  route shows the same 83 pins as sign-off, so the flow's extraction
  agrees with sign-off's; the wires that the ECO judged were simply
  moved. The worst pins are the issue bus's last inverters at the inner
  corner (``INVx3`` driving 266 um to tile 14, 401.7 ps) and two
  broadcast buffers whose 89 and 33 loads spread over 40 um of M2 and
  M3 (8 kOhm of wire).
- Clock slew and the FF hold misses: one leaf of lane 1's stage-2 clock
  gate had its driver 35 um from its eight registers, on a wire that gave
  37 ps of delay and 118.5 ps of slew at SS (113.1 ps at TT). Those eight
  registers were the latest of the top (706.8 ps midway at SS) and every
  hold miss at FF and TT ended on them.
- Shift-mode hold: in shift mode the tester drives ``rst_n`` with its
  clock, and the constraints of that mode time it into the core reset
  synchronizer's first stage. The flow repairs the functional
  constraints, which drop the reset's hold check, so that path was never
  repaired (-25.4 ps at SS).
- Skew: the top's registers spread from 590.1 to 706.8 ps at SS. The
  early end is the small tree of far registers beside the west tiles and
  the drain sequencer's registers behind repair's long-wire buffers on it
  (590 to 599 ps), the late end the leaf above.

3. Trials on r13's ECO database
===============================

Each trial ran the stage's script in a folder of its own at 7 threads.

==========================================  ==========  ==========  ==========  ==========
Figure (trial sessions as in section 2)     r13         T1          T2          T2 + last
                                                                                repair
==========================================  ==========  ==========  ==========  ==========
setup, SS, top only                         +35.0 ps    +21.7 ps    -5.9 ps     +10.9 ps
hold, worst corner and mode                 -25.4 ps    +3.2 ps     +3.3 ps     +3.3 ps
data pins over 320 ps at SS                 83          6           5           0
clock pins over 60 ps at TT                 8           0           0           0
top registers, SS midway                    590-707     601-695     613-696     613-696
skew across the hierarchy, SS / FF (flat)   116.7/99.6  --          86.7/86.8   86.7/86.8
flat setup, SS                              +11.9 ps    --          -5.9 ps     -5.8 ps
==========================================  ==========  ==========  ==========  ==========

- T1: drivers of clock leaves with more than 60 ps of slew at SS moved to
  their sinks' centroid (three leaves), one delay buffer ahead of every
  register more than 94 ps before the latest tile register at SS, slew
  repair with a 10% margin, hold with 8 ps, the reset's shift-mode hold
  check added. Detailed route of only the 637 touched nets, beside the
  wires of the others, stopped with a broken port net (``op_scale[222]``,
  ``DRT-0206``). With every wire removed and the level routed along its
  guides (16 minutes, no violation), the figures in the table followed;
  the earliest registers (600.8 ps) had been judged 605 ps from the late
  arrival, and the FF corner had not been looked at (top registers from
  312.2 ps against tile registers to 412.6 ps: 100.4 ps).
- T2: the window judged at SS and FF, with 10 ps of margin, slew repair
  with 25% and hold with 12 ps. It delayed 616 registers on 91 buffers,
  the APB registers among them by mistake (their clock has no tile to
  match; the committed script takes only registers of ``clk``). The route
  along the guides moved one path from +23.9 to -5.9 ps and left five
  hold buffers' and repair buffers' outputs over the slew limit.
- Last repair (``touch``): slew and setup repaired on T2's routed level
  with every other cell locked, 12 nets' wires removed and routed again
  beside the others (no violation). Nothing missed in the top's own
  timing at any corner, but the project's flat check failed by 5.8 ps
  on ``op_valid`` to the issue context gate's fourth clone
  (``u_issue.u_context_gate.u_icg_clone3/ENA``): the flat check counts
  input budgets from the mean clock arrival over the tiles' registers as
  well (707.1 ps at SS), 19.4 ps later than over the top's own, where the
  path had +13.7 ps.

4. The committed stages
=======================

``close`` (on the ECO database): clock leaves over 60 ps of slew at SS
get their driver moved to their sinks; registers of ``clk`` whose midway
arrival, estimated from the late arrival at SS (x 0.936) or the early
one at FF (/ 0.95), lies more than 90 ps before the latest tile
register's (the tile pin's arrival plus the tile Liberty's
``max_clock_tree_path``) get one ``BUFx4`` ahead of them, one for each
leaf; slew is repaired with a 25% margin before and after hold, setup to
15 ps and hold to 12 ps; new, resized and moved cells are legalized with
all others locked; global route gives new guides to the touched nets,
and the level is routed again along its guides. ``touch`` (on the
closing stage's database): slew with a 10% margin and setup to 30 ps,
hold only if it misses, then only the changed nets routed again; a cell
swapped only for its twin of another threshold voltage keeps its wires.
If that detailed route stops, every wire is removed and the level routed
along its guides.

In the run of the committed stages (at 3a617ca for ``close``; ``touch``
at 3a617ca repaired to 25 ps, at be7e741 to 30 ps, with the same
result)::

    routed: setup 34.7 ps, hold -25.2 ps, 38 endpoints miss, 83 pins over the slew limit
    clock leaves: 3 drivers moved, 545 registers on 81 delay buffers
    close: setup -6.1 ps, hold 3.1 ps, 1 endpoints miss, 5 pins over the slew limit
    touch: 24 nets routed again
    touch: setup 9.3 ps, hold 3.1 ps, 0 endpoints miss, 0 pins over the slew limit

The setup repair of ``touch`` reported +33.3 ps, and the route of its
changed nets gave +9.3 ps: the one path left below 30 ps is the input
path of section 3, whose first wire (the input buffer's, 58 ps at SS) the
repair estimates from placement.

5. Sign-off
===========

Sign-off of the routed top, built by ``make opu_top-gds`` on the r13
stages with the two closing stages of be7e741
(``signoff run signoff/opu_top.toml --record``, figures written to
``runs/signoff.csv``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS opu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================  ==================
Figure                          r13                 r14
==============================  ==================  ==================
setup, SS                       +35.0 ps            +9.6 ps
hold, worst (FF)                -25.4 ps (SS shift) +3.1 ps
data pins over 320 ps           83 (SS)             0
clock pins over 60 ps, TT       8, up to 113.1 ps   0, up to 52.2 ps
placed cells (top)              26,507              27,425
wire length                     497,598 um          498,653 um
power, workload                 139.0 mW            139.1 mW
==============================  ==================  ==================

The project's checks on the same build (``make check-flat-timing
check-ir``)::

    setup WNS              -10.0 ps                                 >= 0        FAIL   (SS)
    hold WNS                 4.3 ps                                 >= 0        PASS   (SS)
    clk skew, registers     87.2 ps (612.6 to 699.8), 40495 pins    <= 100.0 ps PASS   (SS)
    hold WNS                 2.3 ps                                 >= 0        PASS   (FF)
    clk skew, registers     87.1 ps (324.6 to 411.7), 40495 pins    <= 100.0 ps PASS   (FF)

    net       drop_mv       drop      limit   result
    VDD          7.16      1.02%      2.00%   PASS
    VSS         13.00      1.86%      2.00%   PASS

The flat check's one miss is the input path of section 3 (``op_valid``
to ``u_issue.u_context_gate.u_icg_clone3/ENA``), at +9.6 ps in the top's
own timing, which counts from the mean arrival over the top's registers
as the integration notes give the budgets; the flat check counts from
the mean over every register, tiles included, 19.4 ps later. It stays
in ``signoff/pending`` as ``flat_timing``. The input buffer drives a
58 ps wire to the path's enable logic, 136 um from the input and 180 um
from the gate's fourth clone, which stands at its 64 registers'
centroid, three repair buffers away.

6. After the release: the clock gate's enable check
===================================================

The release was built with the stages of be7e741. After it, the last
stage gives a clock gate whose enable check misses its 30 ps setup
margin one delay buffer ahead of its clock pin, if the gate's registers
then stay ahead of the top's latest register, so that the spread of the
top's registers stays as it is. On the r14 closing database (the script
run on its own, at 8 threads, as in section 3) it delayed the fourth
clone, whose 64 registers were at up to 697.3 ps of late arrival against
the top's latest 741.6 ps, inserted 15 hold buffers, and routed 54 nets
again without violation::

    clock gate u_issue.u_context_gate.u_icg_clone3: enable slack 18.5 ps, registers up to 697.3 ps against 741.6, clock delayed
    touch: setup 32.5 ps, hold 3.1 ps, 0 endpoints miss, 0 pins over the slew limit

The trial sessions of section 2 gave setup +31.8 ps at SS, hold +3.5 ps
at FF, no pin over a slew limit and clock pins within 52.3 ps at TT; the
project's flat check on the trial's netlist and SPEF passed setup
(+14.0 ps), hold and skew (87.2 ps at SS, 87.1 ps at FF).

The stage then ran in the working build folder (``make opu_top-gds``,
which redid only the last stage and the final one; recorded as run r15
in ``runs/runs.csv``), with the same result as the trial. On that build,
``make check-flat-timing`` passed at both corners (setup +14.0 ps, hold
+13.3 ps at SS and +2.3 ps at FF, skew 87.2 and 87.1 ps), and
``signoff run signoff/opu_top.toml --record`` ended::

    SIGNOFF PASS opu_top

with setup +31.8 ps at SS, hold +3.5 ps at FF, 139.1 mW, 27441 placed cells
and clock pins within 52.3 ps at TT; its figures are now those of
``runs/signoff.csv``.

``make signoff`` then ran from an empty build folder in a clone at
563a7d7, which holds this change, and ended ``10 passed, 0 failed``::

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal the working folder's (setup 0.031839 ns, hold
0.003466 ns, 27,441 placed cells, 139.14 mW, and ``record`` passed), and
the project's checks passed with the same figures: flat setup +14.0 ps,
hold +13.3 ps at SS and +2.3 ps at FF, skew 87.2 and 87.1 ps, IR 1.02%
and 1.86%.

.. image:: img/r14_opu_top_routed.png
