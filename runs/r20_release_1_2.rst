.. ======================================================================
.. r20_release_1_2.rst
.. Run r20: further attempts on the clock trees' missed targets; release 1.2
.. ======================================================================

=========================================================================
Run r20: further attempts on the clock trees' missed targets; release 1.2
=========================================================================

1. Purpose
==========

Run r19 met the trees' targets for insertion delay, setup and power,
and missed three: skew across the hierarchy at SS (93.0 ps against
70 ps), the top's hold buffers (1,934 against 1,200) and the top's hold
margin (+3.3 ps against +5 ps). This run makes further attempts on each,
the tree's judged, as r19's were, from a latency table before detailed
routing, and builds release 1.2 from an empty folder.

2. Trials on the top's tree, judged at global route
===================================================

Each trial ran the top's tree stage and global route in a scratch folder
on r19's placed top (``detail_place.odb``) with r19's tile views, at four
threads, and wrote the latency table on the global route's parasitics
(section 7 of the r19 record found that table close to the routed one,
and the tree stage's far from it). None of the trial scripts is
committed. The table of r19's own tree on the same placement, from that
record, is the reference::

    global route               top registers, SS late   spread SS / FF    hold buffers      setup
    r19                        419.6 to 488.1 ps        75.8 / 73.5 ps    1,037             +14.1 ps
    A  regions                 419.5 to 491.0 ps        71.6 / 85.1 ps      810 (536)       -16.8 ps
    B  regions, early capture  398.3 to 510.2 ps       122.1 / 110.0 ps     866 (534)        -2.9 ps
    C  regions, rebalanced     458.4 to 526.5 ps        68.1 / 77.8 ps      900 (537)       +14.5 ps
    D  r19, rebalanced         442.8 to 548.1 ps       105.3 / 93.7 ps    1,182 (530)       +10.9 ps

Spread is over all registers, the tiles' included; hold buffers are all
of the top's at the end of global route, with those on input port nets
in brackets; setup is the flow's at SS after global route's repair.

A. Regions. In r19 one register tree, rooted at the clock port, served
every register and clock gate within 200 um of it, and the builder's
nets above its leaves crossed the SRAM columns: the latest registers
hung on one with 13 loads over 60 x 70 um and 310 um of routed wire.
The trial split those sinks into regions that no column crosses (the
columns divide the band of y that they span, split at each column's
centre, and the sinks above and below the band form a region each),
each with its own root at its sinks' centroid, fed from the register
root along the channel with repeaters as on the trunk. Four regions
formed (12, 68, 32 and 65 sinks, gates counting as one). The spread at
SS fell by 4 ps and at FF rose by 12 ps; hold buffers at global route
fell from 1,037 to 810; setup fell to -16.8 ps. The latest registers at
SS, traced on the global route's parasitics, were those of the issue's
context gate: the builder had put that gate on a leaf buffer 72 um away,
42 ps of wire at SS.

B. Early capture. 600 of r19's hold buffers stood on op_a, op_b and
op_scale, one or two a bit, whose registers stand behind clock gates of
their own. The trial clocked a gate 40 ps early at SS when three
quarters of its registers capture an input port through buffers only,
and a gate whose registers copy such registers straight 15 ps earlier
than its sources (op_scale passes two more 256-bit stages): 21 gates,
40 to 70 ps early. The balancing target rose by 40 ps, the port nets'
hold buffers did not fall (534), and the spread, which counts the early
gates, rose to 122 ps. This way of saving hold buffers works against the
skew target, and was left.

C. Regions, rebalanced on global route. The tree stage of trial A was
routed globally after its placement-based balancing, and balanced once
more on those parasitics against the latest sink. The spread at SS met
the target at global route (68.1 ps) and at FF did not (77.8 ps); the
mean arrival of the top's registers rose by 34 ps.

D. r19's tree, rebalanced on global route. The same second balancing on
r19's tree gave a spread of 105.3 ps at global route: the global route
of the tree stage, before timing repair, and that of the global-route
stage, after it (1,047 hold buffers in between), differ enough that
balancing on the first does not hold for the second. With regions
(trial C) the difference was smaller.

At FF the tile pins spread more than at SS in every trial (33 to 45 ps
against 18 to 25 ps in trials A and C): the far tiles are reached over
100 um stretches of trunk, whose wire delay changes little from SS to
FF, and the near ones through delay buffers, whose delay falls by about
half. Balancing at SS alone cannot hold both corners under 70 ps while
the trunk's stretches and the delay chains differ so in their share of
wire. None of the trials met the table, so none was routed.

.. image:: img/r20_trial_c_cts.png

The picture shows trial C's top at the tree stage (scratch folder), with
the clock nets above the registers: the trunk as in r19, and the four
regions' feeds from the register root beside the port.

3. The top's hold margin
========================

r19's top signed off with +3.3 ps of hold at FF, against the target of
+5 ps. The path is a scan hop, ``u_issue.issue_b[93]`` (QN) straight to
``u_drain_seq.drain_group[11]`` (SI), whose capture clock arrives 50 ps
after its launch clock at FF. Two changes of the last stage
(``flow/scripts/touch.tcl``) were tried in the working folder, on r19's
closing database.

Second attempt (89a7176, reverted in 57a1393): the stage repaired hold
to +8 ps whenever the worst was under it, where it had repaired with a
5 ps margin only once hold had missed. It placed 12 hold buffers (the
repair reported +8.4 ps), and its route ended::

    touch: setup 14.0 ps, hold 3.3 ps, 0 endpoints miss, 0 pins over the slew limit

One of the new buffers, an HB4xp67 of 110 ps at SS, stood on a lane
path, ``g_lane[3].u_lane.s5_far_fraction[8]`` to ``out_value[26]``,
whose setup fell from +53.2 ps to +14.0 ps, below r18's +38.2 ps. The
hold path was not among those repaired: it had +17.0 ps at the start of
the stage (``report_checks`` on the closing database with its SPEF), and
lost 13.6 ps of required time when the stage's own buffer for outlying
clock pins, placed before the repair but timed on no wire, delayed
``drain_group``'s leaf once routed and extracted.

Third attempt (7d938e5): the buffers for outlying clock pins moved to
the closing stage, ahead of its route and its own repairs, so that the
last stage times them on extracted wires; the last stage then repairs
hold to +8 ps (``hold_goal``) where no setup slack falls below 30 ps
(``repair_timing -setup_margin``). On r19's routed top in the working
folder the closing stage placed 16 such buffers (r19's last stage: 4, on
its routed state), moved three leaf drivers and delayed 23 registers on
four buffers, and its route left setup at -22.0 ps and hold at -10.1 ps
on seven endpoints (r19: -26.0 and -6.6 ps on nine). The last stage
then placed 8 hold buffers and ended::

    touch: setup 44.8 ps, hold 9.8 ps, 0 endpoints miss, 0 pins over the slew limit

with no router marker and no second session. The routed level's
latency table (``reports/final_latency.rpt``) showed the cost::

    group            pins   SS late: least most mean  FF early: least most mean
    register         3887    394.9    526.1    444.5    217.6    297.7    250.4
    register spread                   137.6                       80.1
    hold buffers          1981, 539 on input port nets

Ten registers of the drain sequencer stood at 526 ps, 38 ps after any
other, on ``clkskew_1``, a delay buffer of the closing stage's skew step
(a register more than 90 ps ahead of the latest tile register gets one).
Placed ahead of that step, the new outlier buffers had made their
registers look early, since their nets had no wire yet, so the step
delayed them as well; routed, they were late. The top's register spread
at SS rose from 102.7 to 137.6 ps, which the flat check's 100 ps limit
would not pass, so this change was not built from empty. A fourth
attempt, with the outlier buffers placed after the skew step, is in
section 5.

4. The release build
====================

``make signoff`` was started at 51a6bce in a fresh clone whose build
folder was an empty folder under ``/var/cache``, at 8 threads. It was
stopped by hand twice while other runs of this record shared the
machine: once in the top's detailed route, and once in its ECO stage
when the third attempt of section 3 looked like the release candidate
(that candidate's own build from empty was stopped too, once its skew
was seen). Each time ``make signoff`` was started again in the same
folder; the stopped stage had written no database, so it was redone
from its inputs, and no other stage was. The tile's sign-off ran each
time and passed each time.

Up to the top's global route, this build and r19's working folder gave
the same files: the tile's ``final.def`` and its slow and fast views,
and the top's ``detail_place.odb`` and ``cts.odb``, byte for byte, and
the same global-route report. Its last stage ended as r19's did, after
the same second routing session::

    touch: setup 53.2 ps, hold 3.3 ps, 0 endpoints miss, 0 pins over the slew limit

``make signoff`` then ended::

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    11 passed, 0 failed

with ``record`` passing at both levels on r19's recorded figures (top:
setup 0.053178 ns, hold 0.003289 ns, 121.75 mW; tile: setup 0.023269 ns,
hold 0.009179 ns, 4.6861 mW). The project checks gave the figures of
r19's record: SLVT 17.1% in the tile, 12.9% in the top and 16.7% in the
unit of 355,396 placed cells; tile utilization 60.5%; IR drop VDD 1.01%
and VSS 1.84%; and the flat check::

    setup WNS                      53.2 ps                                  >= 0                   PASS
    hold WNS                       18.0 ps                                  >= 0                   PASS
    apb_clk skew, registers        27.9 ps (79.2 to 107.1), 71 pins         <= 100.0 ps            PASS
    clk skew, registers            93.0 ps (360.2 to 453.1), 40495 pins     <= 100.0 ps            PASS
    hold WNS (FF)                  3.3 ps                                   >= 0                   PASS
    clk skew, registers (FF)       70.8 ps (238.9 to 309.8), 40495 pins     <= 100.0 ps            PASS

with a mean insertion of 396.9 ps at SS over all 40,495 registers.

``signoff run --release`` was run on each level in a folder of its own
(``build/signoff_runs/opu_*_release``), the top's beside the make's own
top sign-off, once the tile's report was written::

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` and ``make handoff-readback`` then passed in both modes::

    hand-off read-back func: PASS     setup slow WNS 53.2 ps, hold slow 16.7 ps, hold fast 1.4 ps
    hand-off read-back shift: PASS    8,281 endpoints without a check in plain OpenSTA, as before

All figures of this build equal r19's record, which therefore stands for
release 1.2's layout, pictures and latency tables (``runs/r19_clock_trees.rst``,
sections 2 to 5).

5. Fourth attempt on the top's hold margin
==========================================

Commit dfa6828 places the buffers for outlying clock pins after the
closing stage's skew step, so that the step judges the arrivals that the
extracted wires give and the new buffers' registers are not delayed on
an estimate. On r19's routed top in the working folder, the closing
stage moved twelve leaf drivers, delayed no register and placed six
outlier buffers; the last stage placed 13 hold buffers and ended::

    touch: setup 56.7 ps, hold 9.1 ps, 0 endpoints miss, 0 pins over the slew limit

The routed level's latency table::

    group            pins   SS late: least most mean  FF early: least most mean
    tile_pin           16    283.9    308.0    294.1    164.2    185.2    174.0
    tile_register      32    388.5    447.4    416.1    236.9    281.7    258.6
    clock_gate         85     57.9    405.3    342.2     29.8    244.3    199.6
    register         3887    393.2    487.4    443.9    217.8    284.6    250.2
    sram_pin            8    404.3    415.3    409.2    225.0    231.8    228.1
    register spread                    98.9                       66.8
    hold buffers          1945, 539 on input port nets

The flat check of that working folder (``make check-flat-timing``)::

    setup WNS                      56.7 ps                                  >= 0                   PASS
    hold WNS                       18.3 ps                                  >= 0                   PASS
    clk skew, registers            85.5 ps (369.7 to 455.2), 40495 pins     <= 100.0 ps            PASS
    hold WNS (FF)                  6.3 ps                                   >= 0                   PASS
    clk skew, registers (FF)       73.0 ps (238.6 to 311.6), 40495 pins     <= 100.0 ps            PASS

with a mean insertion of 397.7 ps at SS over all registers. The top's
hold margin is met there, at the last stage (+9.1 ps) and flat (+6.3 ps
at FF), and the skew at SS falls from 93.0 to 85.5 ps, still over the
70 ps target. This attempt came after the release build had started; it
was not built from an empty folder, and neither level was signed off on
it, since the tile's GDS had been made again in that folder and would
have needed its own sign-off first. It is not part of release 1.2.

6. A build of release 1.2 on a second machine
=============================================

Release 1.2 was also built from an empty folder on a second host (AMD
EPYC, 15 CPUs, glibc 2.41), in a fresh clone at 51a6bce with
``make signoff`` at the flow's 8 threads. Its files are not at hand
here, so its figures below are those that its reports gave. The table
sets them beside this record's.

=================================  ============================  ============
Figure                             This record                   Second machine
=================================  ============================  ============
Tile sign-off: setup, hold, power  +23.3 ps, +9.2 ps, 4.6861 mW  the same, SIGNOFF PASS (28)
Top global route: setup, cells     +14.1 ps (r19, section 7)     +14.1 ps, 28,300
Top tree stage latency table       59.3, 64.3 ps; 814 buffers    the same (532 of the buffers on input port nets), given there as the global route's table
Top closing stage                  setup -26.0, hold -6.6 ps     the same, 9 endpoints
Top last stage                     setup +53.2, hold +3.3 ps     the same stop at ``u_readout.section[184]``, 22 more nets removed, setup +53.2, hold +3.3 ps
``make signoff``                   11 passed, 0 failed           11 passed, 0 failed in 168 minutes, SIGNOFF PASS opu_top (30), 121.75 mW, flat setup +53.2, hold +18.0 SS and +3.3 FF, skew 93.0 SS and 70.8 FF, IR VDD 1.01% and VSS 1.84%
``signoff run --release``          passed on both levels         SIGNOFF PASS opu_tile (28), SIGNOFF PASS opu_top (30), each level in its own folder
=================================  ============================  ============

Release 1.2 therefore rebuilt as recorded on a second machine. The
difference between machines that the record of run r18 found (section 3
there: a build from empty of c2d4241 on another machine matched up to
the top's tree and differed from its global route on) was not seen at
51a6bce. Its cause stays untraced: no stage log of the c2d4241 build on
the other machine is at hand, and nothing in this run explains why the
two commits behave differently.

7. Open items and what was not run
==================================

- Release 1.2 misses three of the clock-tree targets, each after three
  attempts: skew across the hierarchy at SS, the top's hold buffers and
  the top's hold margin (sections 2 and 3; the README states the figures
  and what limits them).
- The fourth attempt on the hold margin (section 5) is committed
  (dfa6828) but not built from an empty folder, not signed off and not
  released; a build of it from empty, with the figures recorded, is the
  next step.
- Trials A to D (section 2) ran as scratch scripts; their scripts are
  not committed. The FF spread of the tile pins (far tiles over 100 um
  stretches of trunk, near ones through delay buffers) was reasoned from
  the tables and not traced path by path.
- The hold buffers on the input port nets (539) stay: early capture of
  the ports (trial B) did not lower them and worked against the skew
  target.
- The global route's latency table is written only in the trials'
  scratch folders; ``flow/scripts/global_route.tcl`` does not write one.
