.. ======================================================================
.. handoff_r11.rst
.. Hand-off views read back ahead of run r11
.. ======================================================================

=====================================
Hand-off read-back for run r11
=====================================

1. Purpose
==========

The hand-off views were read back as core integration reads them, with
``scripts/handoff_readback.tcl`` in OpenROAD at two threads, once with the
top's func constraints and once with its shift constraints. The top
databases were being rebuilt for run r11, so ``make handoff`` was not run.
The views that stood were copied into ``build/handoff/`` by the same copies
that the views targets make: the signed-off tile of run r09 and the routed
top of run r10, with the mode constraints of this checkout beside them. The
SRAM's LEF and Liberty came from the kit. Every figure below is therefore of
r09 and r10, not of r11.

2. Findings
===========

Every view was found and parsed, and the top netlist linked on the tile's
LEF and Liberty and the kit. Both modes ended ``hand-off read-back func:
PASS`` and ``hand-off read-back shift: PASS``. The lines that judge the
connections read::

    instances                  25823, 16 opu_tile, 8 fakeram7_128x64   PASS
    input pins without a net   0                                        PASS
    nets without a driver      0                                        PASS
    output pins without a net  275                                      INFO
    ports without a cell pin   3 {apb_paddr[0]} {apb_paddr[1]} apb_penable INFO
    SPEF annotation            0 loaded drivers without (at most 25),
                               278 without a load                       PASS

The 275 open outputs are the clock tree's dummy loads (``clkload*``), and
the three ports are the APB inputs that the sign-off configuration lists as
unread. The same 278 drivers are the ones without parasitics, so the SPEF
fits the netlist.

The top's LEF has 781 pins, the netlist's 779 ports and VDD and VSS, and its
Liberty views have the same pins at all three corners. Each view holds 589
setup, 587 hold and 183 clock-to-output arcs and the clock-tree paths of
both clocks. Seven pins have no arc: VDD and VSS, which the views declare as
plain input pins, the three unread APB inputs, and ``scan_en``, which the
func constraints of the views hold at 0.

Four points were found that the read-back reports but does not fail on.
The first two are faults of the views and need a change of the abstract
step. The other two are OpenSTA behaviours that integration meets when it
reads the views.

1. The top's LEF obstructs every layer over the whole 775.008 x 209.520 um
   bounding box (``opu_top LEF M9 obstruction 100.0% of the bounding box``),
   so the notch is blocked for the register file. The obstructions must be
   written over the L only.
2. The three Liberty views of a level share one library name, which OpenSTA
   reports as ``[WARNING STA-1140] ... library opu_top already exists``.
3. OpenSTA takes a macro's insertion delay from the Liberty view read first
   at every corner. With the tile's views read fast first, the slow corner
   showed ``-131.1 macro clock tree delay`` instead of ``-243.7``, and the
   clock-to-output arc at ``u_tile_3/chain_out[144]`` 228.0 ps instead of
   84.7 ps. The flow and the read-back read slow first, so their figures at
   FF across a tile pin are estimates.
4. In mode shift 8,281 endpoints have no check: 142 ports (``rd_data``,
   ``scan_out``), 2,208 tile issue inputs, and 2,194 D and 3,737 SI pins of
   the top's flip-flops. OpenSTA disables the rising ``CLK -> GCLK`` arc of
   the kit's clock gate once ``SE`` is a constant, so the registers behind
   the gates get no rising edge::

       CLK -> GCLK combinational
         Disabled by constant
         ^ -> ^ 24.72:27.43

   Sign-off's own timing of r10 reports no unconstrained endpoint in mode
   shift, so it sets up the mode differently. The cause was not traced
   further.

3. Results
==========

The timing summary of the read-back is given below against the sign-off
figures of r10. It is reported, not judged.

============================  ========================  ==============
Figure                        Read-back                 Sign-off, r10
============================  ========================  ==============
Setup, func, SS               -2.5 ps, 1 endpoint       -2.5 ps
Hold, func, SS                -274.9 ps, 1,236          -274.9 ps
                              endpoints
Hold, func, FF                -159.2 ps, 1,630          -161.3 ps
                              endpoints
Setup, shift, SS              +1,558.0 ps               +1,558.0 ps
Hold, shift, SS               -105.7 ps, 8 endpoints    -274.9 ps
Hold, shift, FF               -42.7 ps, 12 endpoints    -161.3 ps
============================  ========================  ==============

The hold figures of mode shift differ, which fits the unchecked endpoints
of the fourth point above, and the FF hold of mode func differs by 2.1 ps.
Neither difference was traced further.

``make handoff-readback-selftest`` ran the read-back on four bad sets of
views, each of which links to the good views and replaces one. Every run
failed, as the table below shows.

==================================  ===========================================
Bad view                            Failing line
==================================  ===========================================
top SPEF missing                    ``hand-off and kit files 55 found, 1
                                    missing .../opu_top.spef FAIL``
tile LEF with a syntax error        ``[ERROR ODB-0292] LEF data from
                                    .../opu_tile.lef is discarded due to
                                    errors``
one tile of the netlist renamed     ``[ERROR ORD-2013] instance u_tile_0 LEF
                                    master opu_tile_unknown not found.``
top fast Liberty cut short          ``[ERROR STA-0164]
                                    .../opu_top_fast.lib line 7680, syntax
                                    error``
==================================  ===========================================

4. Not checked
==============

The GDS files were held to their header record only, and the tile's netlist
and SPEF and the flow's written ``opu_top.sdc`` were not read. The typical
corner was not timed, only its Liberty view inspected. ``make handoff``
itself was not run, and the views of r11 do not exist yet.
