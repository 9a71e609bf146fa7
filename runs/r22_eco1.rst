.. ======================================================================
.. r22_eco1.rst
.. Run r22: ECO 1, the overflow counter on release 1.3's routed top
.. ======================================================================

================================================================
Run r22: ECO 1, the overflow counter on release 1.3's routed top
================================================================

1. Purpose
==========

ECO 1 adds the status counter OVERFLOWS at APB offset 0x020 (specification,
sections 2.5 and 11) as a functional change of release 1.3's routed top,
with release 1.3's RTL, bench, vectors, model, constraints and flow left as
they are. The run was made in a working folder that started as a copy of
run r21's build folder, so the release's levels were not built again: their
content keys matched and no stage of either level ran. The ECO's own stages
ran from the patched synthesis on. This is not release 1.4, which is to be
built from an empty folder in one ``make signoff``.

2. Patched sources and synthesis
================================

``make eco1-source`` applied the four patches (RTL, model, vectors, bench)
to the copy in ``build/eco1/src``. The model's 140 unit tests passed there,
and the bench's twelve runs passed ``signoff`` (``bench`` 16 of 16), as did
120 of 120 runs at seeds 1 to 10 (``scripts/regress.py`` on the ECO's design
file). The synthesis of the patched RTL with the release's settings took
2 min 21 s::

    release 1.3   22,072 cells   3,958 registers
    patched       21,811 cells   4,003 registers

ABC mapped the whole design again, so no internal net of the patched netlist
keeps a name of the routed one, and the 45 new registers are the only ones
that the routed netlist lacks.

3. Changed cones
================

The first comparison of ``eco/eco1_plan.py`` matched nets by 4,096 random
words alone and found only the 32 bits of ``status_value`` changed. The APB
side's changes show only when the word address is 0x008, 1 in 1,024 of the
random words, and none of them came out different. A second trial compared
small supports over every assignment and flagged 137 lane registers whose
routed cones held leaves that their function does not use. Comparisons are
now proved, by truth tables where the two supports are equal and hold at
most 16 leaves and by z3 otherwise::

    endpoints changed: u_control.u_apb.apb_pready, apb_pslverr, read_waiting, status_busy,
                       status_request, u_status_hold_gate.u_icg, u_control.u_core.status_value[*] (32)
    endpoints added:   g_lane[*].u_lane.out_overflow (4), s4_overflow (4), s5_overflow (4),
                       u_control.u_apb.status_index[2], u_control.u_core.overflow_count[*] (32),
                       u_control.u_core.u_overflow_gate.u_icg
    compared_by_truth_table    2863
    compared_by_z3             1264
    z3_undecided               0

No net of the patched netlist equals the release's 4:1 status select, since
ABC folded the 2:1 select into it, and the copy rebuilt the 5:1 select in
268 cells (443 in all). The plan now keeps the old select behind a NOR2 and
an AO21 per bit when z3 proves that the new input equals the old one while
the index's bit 2 is 0 and the counter bit while it is 1: 240 cells are
copied, 64 of them the selects.

4. Layout change
================

``eco/eco1_netlist.py`` applied the plan to run r21's routed top in 13 s::

    fill removed: 1041204 cells
    fanout: 33 new loads of _15660_ behind eco1_fanout_286
    clock: u_control.u_core.u_overflow_gate.u_icg on clknet_leaf_19_clk_regs_root_net, one
           BUFx12_ASAP7_75t_SL and 4 leaf buffers below it, as below u_control.u_core.g_counter[0].u_gate.u_icg
    cells added: 292
    cells removed: 15
    new nets: 292
    start nets whose pins changed: 185

The 45 new flops joined their clock's chains at 16 places, after the
nearest chain flop that is followed by another. Seven new registers on
existing gates lay 10 to 35 um from their leaf net's nearest flop and were
placed beside it; in an earlier trial the status index's new bit, pulled
towards its 64 loads, gave its leaf 117 ps of clock slew at SS where its
siblings had 31 ps. The legalization moved new cells by 1.8 um at the median
and 11.9 um at most, with every start cell locked.

The new registers' clocks before routing, with every wire estimated from
placement (``reports/eco_clocks_slow.rpt``)::

    group                registers     count   min ps   max ps  slew ps
    OVERFLOWS counter    new              32    497.2    500.4     19.9
    OVERFLOWS counter    start           128    488.4    490.6     15.7
    lane flags           new              12    461.8    489.8     17.5
    lane flags           start           384    459.5    490.8     17.4
    status index         new               1     89.0     89.0     33.3
    top registers (clk)  start          3887    409.9    548.4

In a first trial the new gate stood at the mean of its connections, 46 um
from ``g_counter[0]``'s gate on their shared clock net, and one buffer drove
all 32 registers: 489 to 501 ps with 52 ps of slew at SS (46 ps at TT).
With the gate beside its neighbour and the neighbour's root and four leaf
buffers copied, the counter comes 7 to 10 ps after the release's counters
under this estimate, and well before the latest register of the top. At TT
the new registers' clock pins see at most 20.3 ps of slew.

The repair and route ran into four stops before it routed cleanly, each
fixed in the stage's script:

=====  ==========================================  ==========================================
Trial  What stopped                                Fix
=====  ==========================================  ==========================================
1      hold repair on a new counter flop whose     hold repair runs with the start cells free,
       scan output feeds a start flop's scan       since it only inserts buffers; the stage
       input (``RSZ-3009``: a buffer ahead of a    then stops if any start cell has changed
       dont_touch load)
2      the second round's slew repair on the       a start net with eight new loads or more
       core reset's net, which gained 33 loads     drives them through a buffer of their own
       (``RSZ-3006``, the start load               (``eco1_netlist.py``)
       ``_33678_/B`` dont_touch)
3      sign-off's ``lvs``: 306 of 32,833 nets      the new and changed nets are made again
       open; the incremental global route had      after the incremental global route starts;
       routed only nets changed in its own         joining their pins again (trial 4) still
       session, so 280 of the 292 new nets had     left 280 without a guide
       no guide
5      the second round's slew repair after hold   the repair after hold reports its stop and
       (``RSZ-0074`` on ``_12037_``, a global      leaves the slew to the stage's report and
       route that misses a new buffer's pin)       to sign-off
6      sign-off's ``lvs`` and ``routing``: 26      a start net that a new pin joins without a
       nets open, and ``parasitics``: 26 nets      plan entry (a clock leaf, a scan enable
       with partial parasitics; the new flops'     branch, the clock net of the new gate) is
       clock and scan enable pins had joined       listed as changed too, so it is made again
       start nets that were not listed as          and routed
       changed, so they kept their old wires
=====  ==========================================  ==========================================

Trial 6's sign-off passed every other check: ``equiv`` (the changed layout
against the patched synthesis), ``rtl``, ``bench``, ``gatesim``,
``coverage``, ``crossings``, ``frozen`` with the 15 removed gates listed,
``placement``, ``grid``, ``slack``, ``electrical``, ``clocks``, ``power``,
``ir`` and ``macros``.

The detailed route of the first round stopped each time at
``g_lane[2].u_lane.s4_big_exponent[3]/SE`` (``DRT-1231``), a start flop
whose scan enable net took new loads, and went on in a new session with
29 more nets removed, as the release's last stage does.


5. Results
==========

The seventh trial routed every net: the first round routed 511 nets and,
after stops at ``s4_big_exponent[3]/SE`` and ``s5_far_round_up/D``, 89 more
in two further sessions; the second round added two hold buffers and
routed 4 nets after one more stop. The stage's own report::

    touch: setup 54.1 ps, hold 8.5 ps, 0 endpoints miss, 0 pins over the slew limit

``signoff run signoff/opu_top_eco1.toml --record`` ended::

    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: 0.004629 (at least 0.005)
    SIGNOFF FAIL opu_top_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

Every check passed, ``equiv``, ``rtl``, ``frozen``, ``lvs``, ``drc``,
``routing``, ``parasitics``, ``slack``, ``clocks``, ``electrical``,
``power``, ``ir``, ``bench``, ``gatesim``, ``coverage`` and ``mutants``
among them, and one goal failed: hold at FF is +4.6 ps against the ECO's
+5 ps. The repairs aimed at +8 ps in the flow's timing, which read +8.5 ps.
The item stands in ``signoff/pending``, and the figures were written to
``runs/signoff.csv``.

The project's checks on the changed top::

    flat SS   setup +54.1 ps, hold +13.8 ps, clk skew 89.6 ps (369.7 to 459.4), apb_clk 24.9 ps
    flat FF   hold +4.6 ps, clk skew 79.1 ps (238.6 to 317.8)
    targets   SLVT top 13.0%, unit 16.7% of 355,708; channels unchanged: PASS
    scan      17 chains, clk chains 2,530 to 2,562 flops, apb_clk 72: PASS
    IR        VDD 1.01%, VSS 1.84%: PASS
    xprop     four-state check with OVERFLOWS: PASS
    regress   120 of 120 runs at seeds 1-10 on the patched copy

The table sets the changed top against release 1.3 (run r21).

==============================  ==================  ==================
Figure                          r21 (release 1.3)   r22 (ECO 1)
==============================  ==================  ==================
placed cells of the top         29,361              29,660
registers (synthesis)           3,958               4,003
setup at sign-off, SS           +56.7 ps            +54.1 ps
hold at sign-off, SS / FF       +18.3 / +6.3 ps     +13.8 / +4.6 ps
flat skew, SS / FF              85.5 / 73.0 ps      89.6 / 79.1 ps
latest register at SS (flat)    455.3 ps            459.4 ps
workload power at TT            121.76 mW           121.76 mW
IR drop, VDD / VSS              1.01 / 1.84%        1.01 / 1.84%
DRC, LVS                        clean               clean
==============================  ==================  ==================

The frozen figures were 314 cells added (292 of the change and 22 from the
repairs), 15 removed, none moved or resized, and 854 nets routed again.
The worst new path at SS runs from ``g_lane[3].u_lane.out_overflow`` to
``overflow_count[31]``, with 150.2 ps of slack; it is drawn
in the picture below, where start cells are grey, new logic red, new
buffers yellow and new clock cells green.

.. image:: img/r22_eco1_changes.png

The skew grew because the latest register of the top moved from 455.3 to
459.4 ps at SS. Which register that is was not read in this run. The
counter's registers already came about 9 ps after the release's counters
under the placement estimate, with their leaf buffers 20 um from the root
buffer, and the lanes' clock leaves took new loads; either may be the
cause. Neither the skew nor the hold miss was attempted again in this run.


6. Not checked, and open
========================

- Release 1.4 was not built: the release's levels were taken from run
  r21's build folder by their content keys, and were not built, signed
  off or compared with r21 again in this run.
- ``signoff`` drew no mutant inside the new RTL in three draws (the default
  and seeds 2 and 3). Twenty mutants of the new lines were made by hand in
  a scratch copy, not committed: 19 failed the ``overflows`` run, and the
  near-path mask taken out of the lane's far-path overflow flag survived.
  It was judged equivalent by reading (with no special operand both
  exponents lie between 1 and 254, so the near path cannot overflow), not
  proved.
- The bench's new checks were each seen to fail once on a bad input: a
  hand mutant that holds the status index on a read of 0x020 (finding E6)
  failed ``overflows`` with ``counter 020 read 210, expected 0 to 0``, one
  flipped line of ``promotion_overflows.hex`` failed ``arith``, one count
  added to ``scenario_overflow_overflows.hex`` failed ``scenario``, and the
  four-state bench on the patched synthesis failed with the clock of
  ``overflow_count[0]`` cut (``APB read of 020 gave 0000000X``).
- The gate-level runs of ``signoff`` use seed 1 only; ``regress-eco1`` runs
  the patched RTL at seeds 1 to 10.
- The second round's slew repair after hold stopped on ``RSZ-0074`` each
  time; the stage's report and sign-off judged the slew.
- The new registers' clocks before routing rest on placement estimates for
  every net.

