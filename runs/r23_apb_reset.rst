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

``signoff`` was not run on the rebuilt top as a whole, only its crossing
check (section 6).

6. Crossings
============

With ``config_overwrite`` in the ``qualified`` entry and
``u_control.u_core.cfg_overwrite`` among its endpoints::

    opu_top       PASS  crossings    7 of 7 items passed, 73 s

The crossing check of ``opu_top_eco1`` needs the changed top's database,
which this run did not reach (section 7).

7. ECO layout
=============

The ECO's stages ran on the rebuilt top after the fix of section 4. The
new registers' clocks before routing equal run r22's (OVERFLOWS counter
497.1 to 500.1 ps at SS against the release's counters at 488.4 to
490.6 ps). The first repair and route round inserted 19 hold buffers, and
its detailed route of 489 nets stopped at
``g_lane[2].u_lane.s4_big_exponent[3]/SE`` (``DRT-1231``) and then at
``g_lane[2].u_lane.s5_far_round_up/D``, as in run r22, each time going on
in a new session with the nets of the cell and its neighbours removed
(29, then 60). The second of those sessions was still routing 90 minutes
after the round started, and the layout was not finished when this record
was written, so the changed top was not signed off, and no view or project
check was made of it.

8. Not checked, and open
========================

- The changed top with the APB gate: layout, ``signoff``, views, flat
  timing, scan, four-state check, IR and targets.
- ``crossings`` on ``opu_top_eco1``.
- ``signoff`` on the rebuilt release top as a whole, ``make handoff`` and
  the read-backs.
- The APB reset sweep checks the end of an access at the second low edge
  and later; it does not check ``apb_prdata``.
