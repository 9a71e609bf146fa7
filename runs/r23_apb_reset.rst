.. ======================================================================
.. r23_apb_reset.rst
.. Run r23: the APB response in reset, on a build from empty
.. ======================================================================

==========================================================
Run r23: the APB response in reset, on a build from empty
==========================================================

1. Purpose
==========

Release 1.3 can end an APB access inside the APB domain's reset. ECO 1's
RTL patch now mends this, its bench patch tests it, and the ECO's layout
scripts carry the change into the routed top. The run also checks the
moved crossing entry of ``config_overwrite`` on both tops. It was made on a
new machine in a clone whose build folder started empty, so release 1.3's
levels were built again from their committed files first.

2. Fault and mend
=================

``apb_pready`` and ``apb_pslverr`` were plain registers with a synchronous
reset. A completion computed in the last ``apb_clk`` cycle before the
internal reset asserts (``write_done``, ``status_done`` or
``local_access``) is loaded at the edge at which the reset asserts, so a
valid write or a counter read whose answer was due then ended OKAY in the
first cycle of the reset, and LENGTH returned to 0x80 at that same edge.

The patch ANDs both registers with the APB domain's internal reset in
``opu_control.sv``, and the slave still starts accesses from the registers
themselves, so an access that the master still holds after the reset is
served again. The gate sits outside ``opu_apb.sv`` so that the registers
keep their names in the routed top, which the ECO's plan matches by name.
``op_ready``, ``rd_req_ready`` and ``rd_valid`` were already ANDed with the
core domain's internal reset.

3. Bench
========

The bench has twelve runs, which is as many as ``signoff``'s ``design``
check allows (``13 runs (at most 12)`` with a thirteenth), so the new test
``apb_reset`` runs inside ``reset_ports`` and can also be chosen alone. Its
master keeps each access until the second ``apb_clk`` edge after the first
edge that samples ``apb_rst_n`` low, as a master with its own two-stage
synchronizer would, and ``apb_rst_n`` falls (k + q/4 + 1/8) periods after
the setup edge of a LENGTH write, a MODE write and a counter read, for
k = 0 to 7 and q = 0 to 3 (96 cases). An access that ends at or after that
second edge fails the run. The APB monitor of every run now checks both
outputs in every cycle of the two-stage internal reset, and the core
monitor checks ``op_ready``, ``rd_req_ready`` and ``rd_valid`` in the same
way; the earlier checks started at the fourth low edge.

On the previous RTL patch, ``reset_ports`` and ``apb_reset`` failed at
seeds 1 to 10 with 24 failed checks each, every kind of access failing
when the reset fell in cycle 2 of the access; ``reset_cross`` failed at
seeds 1 and 2 (the only ones run). Seed 1::

    FAIL cycle 2393 apb_cycle 663 time 2658.644 ns: APB write of 000 ended (psel, penable and pready high) in a cycle of the APB internal reset
    FAIL cycle 2393 apb_cycle 663 time 2658.644 ns: apb_pready high in a cycle of the APB internal reset
    APB reset case: LENGTH write of 000, apb_rst_n fell in cycle 2, quarter 0 of the access
    BENCH FAIL (24 failed checks)

On the mended patch ``apb_reset`` passed at seeds 1 to 10, and
``make regress-eco1`` passed 120 of 120 runs. Each seed's sweep had 12
accesses answered before the fall, 4 at the first low edge, 4 at the
second and 12 without a response, for each kind of access.

Sign-off's mutation draw on the changed top (section 7) then left a mutant
of the new gate alive::

    survivor 16 (all): rtl/opu_control.sv:106: u_control.apb_domain_rst_n stuck at 1
    in 'apb_response_error && apb_domain_rst_n', in the logic of u_control.apb_pslverr

None of the sweep's three kinds ends in an error, so ``apb_pslverr`` was
never due when the reset asserted. The sweep now has two more kinds: an
access refused at once (a LENGTH write of 0 or more than 128, a write to a
counter, or a read of an unlisted offset from 0x024), and a counter read
made while the core domain is held in reset, which ends with
``apb_pslverr`` after wait cycles. The slave loads the answer to a refused
access at the first edge after the setup edge, so with the fall after
``apb_psel`` rises that edge is at most the first low edge, and the answer
ends the access at the second. The refused kind's sweep therefore starts
one cycle before the setup edge, and the synchronizing master may start an
access at its first low sample of ``apb_rst_n``, since its own reset
asserts an edge later. The test has 160 cases, and each kind must still
reach every outcome. At seed 1:

==============================  ======  =========  ==========  ===========
Kind                            before  first low  second low  no response
==============================  ======  =========  ==========  ===========
LENGTH write                    12      4          4           12
MODE write                      12      4          4           12
counter read                    12      4          4           12
refused access                  20      4          4           4
counter read in the core reset  12      4          4           12
==============================  ======  =========  ==========  ===========

In a scratch copy whose ``apb_pslverr`` was taken without the gate,
``apb_reset`` and ``reset_ports`` failed at seeds 1 to 3 with 8 failed
checks each, four from the refused access falling in the cycle before the
setup edge and four from the counter read in the core reset::

    FAIL cycle 17148 apb_cycle 4743 time 19051.892 ns: apb_pslverr high in a cycle of the APB internal reset
    APB reset case: refused access of cf8, apb_rst_n fell in cycle 0, quarter 0 of the sweep

On the ungated RTL patch both failed at seeds 1 to 3 with 48 failed checks
each. With the refused kind swept only from the setup edge on, the mutant
passed, as the reasoning above expects. On the present patch
``make regress-eco1`` passed 120 of 120 runs, and ``reset_ports`` took
5.8 s in ``signoff``'s build (37 us simulated, was 21 us).

4. ECO scripts
==============

``eco1_plan.py`` now compares every output port but the scan outputs, as
it compares register inputs and gate enables. Its plan on this build::

    endpoints changed: port/apb_pready, port/apb_pslverr, u_control.u_apb.apb_pready$_SDFF_PN0_, ... (40)
    compared_by_truth_table    3040
    compared_by_z3             1232
    z3_undecided               0
    cells_copied               236
    new_nets                   282

Each changed port takes one NOR2 of its response register and the
internal reset. ``eco1_netlist.py`` joins it to the input of the buffer
that drives the port, so that the buffer and the port's wires stay. Its
first run stopped on that buffer::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance output12145

The flow had left the port buffers dont_touch, as it leaves port nets. The
stage now lifts a start cell's flag while it joins the cell's pin, as it
does a net's. The second run added 288 cells and removed 17, the 15 of run
r22 and the two inverters that fed the port buffers (``_19018_``,
``_19019_``), which ``frozen`` now lists.

5. Release levels from empty
============================

The tile and the top were built from an empty folder at c6e7c11, whose
levels' inputs equal release 1.3's. The tile took 29 minutes and the top
205, against 167 for the whole of r21's ``make signoff`` on the earlier
machine. The top's last stage reported r21's figures::

    touch: setup 56.7 ps, hold 9.1 ps, 0 endpoints miss, 0 pins over the slew limit

A first ``signoff`` run on the tile was started before its GDS was written,
and ``drc`` and ``lvs`` failed for the missing file. Run again once the GDS
was there, it passed with r21's recorded figures (setup +23.3 ps, hold
+9.2 ps, 4.686 mW)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/opu_top.toml`` on the rebuilt top, at 6 cores and
beside the ECO's runs, took 108 minutes and gave
r21's figures (setup +56.7 ps, hold +6.3 ps, 121.76 mW)::

    PASS  drc          3 of 3 items passed, 6462 s
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` and ``make handoff-readback`` passed in both modes (func
and shift), with hold at the fast corner +6.0 ps on the views.

6. Crossings
============

With ``config_overwrite`` in the ``qualified`` entry and
``u_control.u_core.cfg_overwrite`` among its endpoints::

    opu_top       PASS  crossings    7 of 7 items passed, 73 s

On the changed top of section 7, in a run of its own::

    opu_top_eco1  PASS  crossings    7 of 7 items passed, 112 s

7. ECO layout
=============

The ECO's stages ran on the rebuilt top after the fix of section 4. The
new registers' clocks before routing equal run r22's (OVERFLOWS counter
497.1 to 500.1 ps at SS against the release's counters at 488.4 to
490.6 ps). The first round added 3 slew buffers and 19 hold buffers, and
its detailed route of 489 nets stopped at
``g_lane[2].u_lane.s4_big_exponent[3]/SE`` (``DRT-1231``) and then at
``g_lane[2].u_lane.s5_far_round_up/D``, as in run r22, each time going on
in a new session with the nets of the cell and its neighbours removed (29,
then 60). The machine stopped during the second of those sessions. That
session was started again by hand in the same folder, with the command
that ``touch_route.tcl`` gives itself (``TOUCH_ATTEMPT=2``, the saved
unrouted database and the 89 listed nets), so it repeated the stopped
session from its start. It routed in 30 minutes with no marker left::

    touch: setup 53.8 ps, hold 1.1 ps, 0 endpoints miss, 0 pins over the slew limit

The second round added one hold buffer, routed its 2 nets, stopped once at
``g_lane[0].u_lane.s5_far_fraction[14]/SE`` and went on with 57 more nets
removed, in 2 minutes::

    touch: setup 53.8 ps, hold 9.0 ps, 0 endpoints miss, 0 pins over the slew limit

The new cells and the worst new path at SS (``g_lane[3].u_lane.out_overflow``
to ``overflow_count[31]``, 114.2 ps of slack) are drawn below, with start
cells grey, new logic red, new buffers yellow and new clock cells green.

.. image:: img/r23_eco1_changes.png

The project's checks on the changed top::

    flat SS   setup +53.8 ps, hold +15.5 ps, clk skew 86.9 ps (369.7 to 456.6), apb_clk 25.6 ps
    flat FF   hold +5.5 ps, clk skew 77.2 ps (238.6 to 315.8), apb_clk 19.2 ps
    targets   SLVT top 13.0% of 29,655, unit 16.7% of 355,703; channels unchanged: PASS
    scan      17 chains, clk chains 2,530 to 2,562 flip-flops, apb_clk 72: PASS
    IR        VDD 1.01%, VSS 1.84%: PASS
    xprop     four-state check: PASS
    regress   120 of 120 runs at seeds 1-10 on the patched copy

The four-state check ran before the bench change of section 3, which
leaves the four-state bench's lines in the patch as they were.
``make opu_top_eco1-views`` wrote the changed top's views, and
``make eco1-handoff-readback`` passed in both modes, with hold at the fast
corner +5.3 ps on the views.

The first ``signoff`` run on the changed top was stopped after ``ir``, once
the mutant of section 3 had survived, with every check up to then passed.
The second, with the extended bench, killed it and ended::

    PASS  drc          3 of 3 items passed, 4343 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail pending/hold_slack_ns: nothing fails under the pending row opu_top_eco1:goals:hold_slack_ns: remove the row
    SIGNOFF FAIL opu_top_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

Hold at FF is +5.5 ps at sign-off against the goal of +5 ps, so the goal
that run r22 missed is met, and the row went from ``signoff/pending``, as
did the flat check's hold row. The third run, with that list,
ended::

    PASS  frozen       6 of 6 items passed, 345 s
    PASS  drc          3 of 3 items passed, 4564 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS opu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures were written to ``runs/signoff.csv``. The frozen figures are
311 cells added (288 of the change and 23 from the repairs), 17 removed,
none moved or resized, and 844 nets routed again. Coverage on the patched
copy is 99.8% of lines and 96.8% of branches.

The table sets the changed top against release 1.3 and run r22.

==============================  ==================  ==================  ==================
Figure                          r21 (release 1.3)   r22 (OVERFLOWS)     r23 (both changes)
==============================  ==================  ==================  ==================
placed cells of the top         29,361              29,660              29,655
setup at sign-off, SS           +56.7 ps            +54.1 ps            +53.8 ps
hold at sign-off (worse corner) +6.3 ps             +4.6 ps             +5.5 ps
flat hold, SS / FF              +18.3 / +6.3 ps     +13.8 / +4.6 ps     +15.5 / +5.5 ps
flat skew, SS / FF              85.5 / 73.0 ps      89.6 / 79.1 ps      86.9 / 77.2 ps
latest register at SS (flat)    455.3 ps            459.4 ps            456.6 ps
workload power at TT            121.76 mW           121.76 mW           121.76 mW
IR drop, VDD / VSS              1.01 / 1.84%        1.01 / 1.84%        1.01 / 1.84%
DRC, LVS                        clean               clean               clean
==============================  ==================  ==================  ==================

Skew at FF stays 1.2 ps over the ECO's allowance of 73.0 + 3 ps, and its
row stays in ``signoff/pending``. Which registers set the spread was not
read in this run.

8. Not checked, and open
========================

- Skew across the hierarchy at FF after ECO 1: 77.2 ps against 76.0 ps.
- Release 1.4, the ECO built from an empty folder in one ``make signoff``,
  was not made. Here the release levels were built from empty and the
  ECO's stages ran after them in the same folder, with the one session
  started again by hand (section 7).
- The APB reset sweep checks the end of an access at the second low edge
  and later; it does not check ``apb_prdata``.
