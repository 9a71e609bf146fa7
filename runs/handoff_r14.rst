.. ======================================================================
.. handoff_r14.rst
.. Hand-off views of the released levels read back
.. ======================================================================

=====================================
Hand-off read-back for run r14
=====================================

1. Purpose
==========

The hand-off views of the tile of run r11 and the top of run r14 were
built by ``make signoff`` in a clone whose build folder started empty
(the release build of the README), completed by ``make handoff`` with the
constraints of each mode, and read back by ``make handoff-readback``
(``scripts/handoff_readback.tcl`` in OpenROAD at two threads), once with
the top's func constraints and once with its shift constraints. The
SRAM's LEF and Liberty came from the kit. The SRAM has a typical view
only, so every figure through it is an estimate.

2. Findings
===========

Every view was found and parsed, the top netlist linked on the tile's LEF
and Liberty and the kit, and both modes ended ``hand-off read-back func:
PASS`` and ``hand-off read-back shift: PASS``. The lines that judge the
connections read::

    hand-off and kit files     56 found, 0 missing                          PASS
    instances                  27449, 16 opu_tile, 8 fakeram7_128x64        PASS
    instances without Liberty  0                                            PASS
    input pins without a net   0                                            PASS
    nets without a driver      0                                            PASS
    output pins without a net  363                                          INFO
    ports without a cell pin   3 {apb_paddr[0]} {apb_paddr[1]} apb_penable  INFO
    SPEF annotation            0 loaded drivers without (at most 27),
                               395 without a load                           PASS

The open outputs are the clock tree's dummy loads and the outputs of
cells whose other outputs are used; the three ports are the APB inputs
that the sign-off configuration lists as unread. The top's LEF has 781
pins (M4 131, M5 389, M6 130, M7 129 shapes) and 85 shapes each of VDD
and VSS, and its Liberty views have the same pins at all three corners,
each with 589 setup, 587 hold and 183 clock-to-output arcs and the
clock-tree paths of both clocks. The seven pins without an arc are VDD
and VSS, the three unread APB inputs and ``scan_en``, which the views'
func constraints hold at 0.

The points of the r11 read-back stand: the top's LEF obstructs its whole
bounding box on M9 (and every layer), the three Liberty views of a level
share a library name, OpenSTA takes a macro's insertion delay from the
view read first, and in mode shift 8,281 endpoints (138 of them ports)
carry no check, because OpenSTA passes no rising edge through the kit's
clock gate once its test enable is a constant. In mode func two endpoints
carry none: the first stages of the reset synchronizers, which only a
``set_max_delay`` bounds.

3. Results
==========

The timing summary is reported, not judged, against the top's sign-off
of r14.

============================  ========================  ==============
Figure                        Read-back                 Sign-off, r14
============================  ========================  ==============
Setup, func, SS               +9.3 ps                   +9.6 ps
Hold, func, SS                +4.3 ps                   +4.3 ps
Hold, func, FF                +0.8 ps                   +3.1 ps
Setup, shift, SS              +1,354.7 ps               +1,354.7 ps
Hold, shift, SS               +29.2 ps                  +4.3 ps
Hold, shift, FF               +10.2 ps                  +3.1 ps
============================  ========================  ==============

The read-back holds all three corners in one session, so at FF it takes
the tiles' insertion delay from their slow view (section 2), which fits
its hold at FF being 2.3 ps below sign-off's; the 0.3 ps of setup at SS
was not traced. In mode shift its hold figures are higher than
sign-off's, which fits the unchecked endpoints behind the clock gates.

``make handoff-readback-selftest`` ran the read-back on four bad sets of
views. Each failed::

    selftest no_spef   hand-off and kit files  55 found, 1 missing .../opu_top.spef  FAIL
    selftest bad_lef   opu_tile LEF            not read: ODB-0292                    FAIL
    selftest bad_link  link opu_top            not read: ORD-2013                    FAIL
    selftest bad_lib   opu_top Liberty fast    not read: STA-0164                    FAIL
