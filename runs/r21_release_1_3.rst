.. ======================================================================
.. r21_release_1_3.rst
.. Run r21: the bench at every seed; release 1.3
.. ======================================================================

=============================================
Run r21: the bench at every seed; release 1.3
=============================================

1. Purpose
==========

Release 1.2 left two items open: the bench's ``core_reset`` run failed
its own end guard at seeds other than 1, and the top's hold margin of
+5 ps was met only in the working folder (record of run r20, section 5).
This run makes the bench pass at every seed from 1 to 10, closes three
small gaps in the flow's reports, and builds release 1.3 from an empty
folder with the outlying clock pins' buffers placed after the closing
stage's skew step. The RTL is the RTL of release 1.2.

2. The bench at seeds 1 to 10
=============================

``make regress`` (``scripts/regress.py``) builds the bench on the RTL with
Verilator, with the files and runs of the top's design file, and runs
each of the eleven runs at seeds 1 to 10. A run passes when its last
line is ``BENCH PASS`` and no line holds a failure. On the bench of
release 1.2 five of the 110 runs failed::

    test=core_reset,seed=2     FAIL only 768 of 2048 stored values were known at the final read-out
    test=core_reset,seed=4     FAIL only 768 of 2048 stored values were known at the final read-out
    test=core_reset,seed=5     FAIL only 768 of 2048 stored values were known at the final read-out
    test=core_reset,seed=9     FAIL only 768 of 2048 stored values were known at the final read-out
    test=reset_ports,seed=5    FAIL stage 9 for reset 1 was never reached

Both causes lay in the bench, and the RTL is unchanged.

- ``core_reset`` ends with its reset sweeps, in which a reset may cut a
  drain or a zeroing read. The model then marks the tile unknown, and
  later traffic into it stays unknown, so at some seeds only three tiles
  were checked at the final read-out. The run now zeroes every row that a
  reset left unknown after the sweeps and writes every tile in
  three intervals of 16 steps. Its final read-out requires all
  2,048 stored values to be known, against 1,024 for the other runs.
- ``reset_ports`` looks for a stalled read-out (``rd_valid`` high,
  ``rd_ready`` low) to reset into. A row's read-out is four beats, and
  with a random ready of 30% all four passed unstalled at seed 5. The
  stage now holds ready low until the reset has fallen, and then returns
  to 30%.

After the changes (commit 1830e2a)::

    build: 78 s, 21 files, clk period 1.111 ns
    regression: 110 passed, 0 failed, 11 runs at seeds 1-10, 101 s

The bench at seed 1 passed the sign-off groups ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` at both levels, with the
survivors of release 1.2 and no others. No run at another seed was added
to the design files, since each added run is repeated by the gate-level
simulations of the top's netlist.

The regression builds with ``-O0``, since the bench's tables make one
C++ file of 34 MB that took 576 s to compile at ``-O1`` and 78 s at
``-O0``. It runs in CI and in ``make signoff``.

3. Reports of the flow
======================

Three gaps in the flow's reports were closed, none of them changing a
database.

- The global-route stage writes the latency table
  (``reports/global_route_latency.rpt``) after it has saved its database.
  The trials of run r20 found that table close to the routed one. The
  tile's global route with it, run from r19's tree stage at 4 threads,
  wrote a database equal byte for byte to r19's.
- The latency table makes its own folder, so the tree stage, whose first
  table comes before its first report, runs alone in a fresh folder.
- ``make compare-abstract`` takes a tile port's slack from the worst path
  through the port's leaf pins instead of from the pins' slack property,
  whose required time can carry another path's clock reconvergence
  credit (record of run r19, section 5). This came after the release
  commit, and section 5 gives its figures.

4. The release build
====================

``make signoff`` was started at 1830e2a in a fresh clone whose build
folder was an empty folder under ``/var/cache``, at the flow's 8 threads,
and ran once without a stop (167 minutes). The tile's files and
the top's up to its tree stage equal those of the working folder
(r19's): the tile's ``final.def``, and the top's ``cts.odb`` byte for
byte. The top's global route gave the same report; its database differs
in some bytes, as the r20 build's did, and the ECO stage's and the
closing stage's reports equal the working folder's. The new table of
the global route reads::

    group            pins   SS late: least most mean  FF early: least most mean
    tile_register      32    412.3    473.3    440.3    248.8    309.3    279.7
    register         3887    419.6    488.1    450.0    237.8    311.3    256.8
    register spread                    75.8                       73.5
    hold buffers          1037, 537 on input port nets

The last stage ended as the fourth attempt of run r20 had in the
working folder (record of run r20, section 5)::

    touch: setup 56.7 ps, hold 9.1 ps, 0 endpoints miss, 0 pins over the slew limit

and the routed level's latency table equals that of the working folder:
register spread 98.9 ps at SS and 66.8 ps at FF, 1,945 hold buffers, 539
of them on input port nets. ``make signoff`` then ended::

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    12 passed, 0 failed

with ``record`` passing at both levels on the recorded figures of r19
(top setup 0.053178 ns, hold 0.003289 ns, 121.75 mW). The top's run
gave::

    figures: ... cell_area_um2=4102.2 wire_length_um=4.9855e+05 power_mw=121.76 ... setup_slack_ns=0.056717 hold_slack_ns=0.006315

The tile's figures equal r19's. The project checks gave SLVT 17.1% in the
tile, 12.9% in the top and 16.7% in the unit of 355,409 placed cells,
tile utilization 60.5%, IR drop VDD 1.01% and VSS 1.84%, and the flat
check::

    setup WNS                      56.7 ps                                  >= 0                   PASS
    hold WNS                       18.3 ps                                  >= 0                   PASS
    apb_clk skew, registers        28.4 ps (78.6 to 107.0), 71 pins         <= 100.0 ps            PASS
    clk skew, registers            85.5 ps (369.7 to 455.2), 40495 pins     <= 100.0 ps            PASS
    hold WNS (FF)                  6.3 ps                                   >= 0                   PASS
    clk skew, registers (FF)       73.0 ps (238.6 to 311.6), 40495 pins     <= 100.0 ps            PASS

with a mean insertion of 397.7 ps at SS over all 40,495 registers.
The scan shift passed through every chain of both final netlists (the
tile's 4 chains of 572 flops and the top's 17 chains through all sixteen
tiles), the four-state check passed with 0 errors, and ``make regress``
passed 110 of 110 runs.

``signoff run --release`` was run on each level in a folder of its own,
the tile's once the make's tile sign-off had passed and the top's beside
the make's own top sign-off::

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first attempt at the tile's release run with ``--record`` stopped at
once (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``) and was run again without it. The top's
figures were then written to the record in a run of their own
(``signoff run signoff/opu_top.toml --record``, folder of its own)::

    SIGNOFF PASS opu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

which changed the top's rows of ``runs/signoff.csv`` to release 1.3's
setup 0.056717 ns, hold 0.006315 ns, 121.762 mW, 4,102.16 um2 of cell
area and 498,547 um of wire; the tile's figures equal the recorded
ones.

``make handoff`` and ``make handoff-readback`` then passed in both modes::

    hand-off read-back func: PASS     setup slow WNS 56.7 ps, hold slow 17.0 ps, hold fast 6.0 ps
    hand-off read-back shift: PASS    8,281 endpoints without a check in plain OpenSTA, as before

The table sets release 1.3 beside release 1.2.

==============================  ==================  ==================
Item                            Release 1.2 (r20)   Release 1.3 (r21)
==============================  ==================  ==================
Setup slack, sign-off, top      +53.2 ps            +56.7 ps
Hold slack, sign-off, top       +3.3 ps             +6.3 ps
Power, workload, TT             121.75 mW           121.76 mW
Top's own clock network         3.29 mW             3.30 mW
Placed cells (top)              29,348              29,361
Hold buffers (top)              1,934               1,945
Flat setup, SS                  +53.2 ps            +56.7 ps
Flat hold, SS and FF            +18.0, +3.3 ps      +18.3, +6.3 ps
Skew across the hierarchy       93.0, 70.8 ps       85.5, 73.0 ps
Mean insertion, flat, SS        396.9 ps            397.7 ps
IR drop, VDD and VSS            1.01%, 1.84%        1.01%, 1.84%
Whole unit, placed cells        355,396             355,409
==============================  ==================  ==================

.. image:: img/r21_opu_top_routed.png

The picture shows the routed top of release 1.3 (``make
build/flow/opu_top/final.png`` in the release build).

5. Port slack as path slack
===========================

From commit a1f36b5, which came after the release commit,
``scripts/port_slack.tcl`` takes a tile port's slack from the worst path
through the port's leaf pins over every path group. One search a port
took about 165 ms flat, about 40 minutes a corner, so the ports are
shared out between searches in which no two ports reach a common
endpoint (5 searches flat, 3 through the views); each endpoint's worst
path then belongs to one port. In the working folder, whose routed top
gives the release build's figures, every one of the 7,184 ports through
the views, and every 20th port flat, gave the same slack as a search of
its own at SS. A flat session takes about 146 s instead of 139 s. The pins'
properties are still written beside the paths.

``make check-flat-timing`` and ``make compare-abstract`` were run at
that commit on the release build (``runs/r21_abstract_ports_slow.rpt``
and ``runs/r21_abstract_ports_fast.rpt``), and the make's own run at the
release commit gives the property figures. The table gives, for the
groups whose figures moved, the most optimistic difference (flat minus
view) by either method.

===========================  ================  ================
Group and check              Pin property      Worst path
===========================  ================  ================
``chain_in``, setup SS       -29.2 ps          +0.6 ps
``chain_out``, setup SS      -29.2 ps          -0.8 ps
``drain_group``, setup SS    -24.1 ps          -1.3 ps
``drain_sel``, setup SS      -11.4 ps          +4.6 ps
``chain_in``, hold SS        -19.5 ps          -19.7 ps
``issue_en``, hold SS        +7.5 ps           +0.3 ps
``chain_in``, hold FF        -14.0 ps          -11.5 ps
``issue_en``, hold FF        +3.1 ps           -0.7 ps
===========================  ================  ================

The chain's setup optimism of the property figures was the
reconvergence credit of a path from the drain sequencer (record of run
r19, section 5), and on the paths the views are within 0.8 ps at setup
on the chain. For hold, the views stay optimistic on the chain by up to
19.7 ps at SS and 11.5 ps at FF on the paths (``u_tile_1/chain_out[122]``
to ``u_tile_2``: 182.0 ps flat, 201.7 ps through the views), from the
views' single clock-to-output arc, and by 21.1 ps on ``u_tile_2/scan_in[0]``.
The ``u_tile_12/chain_out[89]`` path of that record reads 705.2 ps flat on
the path, against 672.6 ps as the pin's property, and 701.8 ps through the
views; ``report_checks -through`` on the same leaf pin, in a session of
the working folder set up as the flat check, gave the same 705.2 ps.

A port file with a slack that does not parse (``INF``) makes
``compare_ports.py`` fail, and ``make check-selftest`` holds that case.
Of the new errors of ``port_slack.tcl``, only the one for a path that
ends outside the traced fanout was seen to fire, in a scratch session
that dropped one endpoint a port; the errors for a path that passes no
leaf pin of its port and for a slack that is not a finite number were
never triggered.

6. Open items and what was not run
==================================

- Two targets of the clock-tree work stay missed, each after three
  attempts in release 1.2: skew across the hierarchy at SS (85.5 ps
  against 70 ps) and the top's hold buffers (1,945 against 1,200). No
  further attempt was made in this run.
- The tiles' views stay optimistic for hold on the drain chain (section
  5); the flat check times those paths as built and passes.
- The regression runs the bench on the RTL only; the gate-level
  simulations of sign-off run seed 1.
- The difference between machines seen at c2d4241 is not traced (record
  of run r20, section 6).
