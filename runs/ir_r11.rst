.. ======================================================================
.. ir_r11.rst
.. VSS drop at the inner corner of the r10 top
.. ======================================================================

=============================================
Run r11: VSS drop at the inner corner
=============================================

1. Purpose
==========

Sign-off's ``ir`` check of the routed top of run r10 found VSS over the
top's 2% share of the static drop, while VDD stayed within it. Its logs
read, for VSS and then VDD::

    Net              : VSS
    Worstcase IR drop: 8.23e-02 V
    Percentage drop  : 11.76 %

    Worstcase IR drop: 6.68e-03 V
    Percentage drop  : 0.95 %

The worst VSS pin was ``u_issue.issue_b[2]$_DFF_P_`` at (385.6, 104.8) um,
next to the inner corner. This record gives the cause, the change to the
grid script, the drop of the old and new grid measured in one way, and the
change to the project's own IR check.

2. Cause
========

In sign-off's VSS voltages the drop rises almost linearly along one row edge
(y = 104.76 um), from 16 mV at x = 255 um to 82 mV at the east end of the
row near x = 386 um. Everywhere else VSS stays under 8 mV. The row edge at
y = 104.76 um is the notch edge, and it carries a VSS rail on M1 and M2
from x = 1.08 to 386.42 um that the last row of the south arm shares with
the first row of the north arm.

The top logic region (``top_region``), which has a grid of its own, ended
exactly on that rail. The region's M5 straps stopped at y = 104.779 um,
4 nm short of the top of the M4 to M5 via on the rail, and the core grid has
no M5 straps over the region. pdngen therefore dropped every via stack from
the rail to M5 between x = 252.6 and 384.9 um, 50 in all, each with a line
such as::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at
      (384.9480 um, 104.7560 um) for VSS

Every other rail has a stack every 2.7 um. The 134 um of rail over the
region was fed only from the core grid's stacks west of x = 252 um,
through two 18 nm rails of about 28 ohm/um together. The 2,348 cells on
that rail drew 24.2 uW on the workload, mostly the issue registers by the
corner, which gives the 80 mV seen.

VDD is not affected, because the rail on that row edge is a ground rail.
The nearest VDD rails (y = 104.49 um in the region and 105.03 um in the
core) keep all their stacks. The M6 to M9 straps and their vias near the
corner are complete on both nets, and the bump model gives the same feed
points on the old and the new grid (477 on VDD and 432 on VSS), so neither
is the cause.

3. Fix
======

``flow/opu_top/pdn.tcl`` now ends the region half a row (0.135 um) above
the notch edge, so that the rail lies inside the region and its stacks are
the region grid's. Built in a scratch folder from the floorplan database
with the flow's settings, the new grid has all 50 stacks on the rail and no
PDN-0195 warning between M2 and M5. Both nets pass ``check_power_grid``, and
no supply shape lies in the notch. A comparison of every supply shape of the
two grids finds no other change, except that the old grid held two copies of
the stacks on this rail west of the region (93 positions) and the new grid
holds one.

The remaining 66 PDN-0195 warnings are between M5 and M6 at y = 150.058 um,
where the lowest core M6 VSS strap crosses the north ends of the tiles'
M5 pins in the mirrored tiles (``u_tile_1``, ``u_tile_3`` and ``u_tile_5``)
without room for a full via. Each of those pins keeps its other M6
crossings, and the drop over the tiles stays near 1 mV, so these were left
as they are. The bump model (``scripts/bumps.py``, ``make bumps``) is
unchanged.

4. Drop of the old and new grid
===============================

Each grid was put into a copy of the routed r10 database, replacing the
special wiring of VDD and VSS. Two methods were run on both copies with
``analyze_power_grid`` at four threads:

1. A scratch session with sign-off's inputs: the instance power of r10's
   sign-off (workload activity, each SRAM 2 mW above its Liberty power, each
   tile at its own sign-off figure of 5.566 mW), the same sheet resistances,
   and the bump feed points as sources. On the old grid it gave sign-off's
   figures to within 0.01 mV, at the same pins.
2. The project's check (``scripts/ir_top.tcl``) as changed in section 5.

The results are listed below. Both grids use the same placement and routing,
the same power and the same feed points.

=================  ========  =================  ===============  ====================
Method             Grid      VSS                VDD              Worst VSS pin
=================  ========  =================  ===============  ====================
Sign-off inputs    r10       82.29 mV, 11.76%   6.67 mV, 0.95%   issue register,
                                                                 (385.6, 104.8)
Sign-off inputs    new       7.65 mV, 1.09%     6.67 mV, 0.95%   SRAM bank 0,
                                                                 (272.7, 19.6)
Project check      r10       37.70 mV, 5.38%    7.19 mV, 1.03%   issue register,
                                                                 (385.6, 104.8)
Project check      new       8.35 mV, 1.19%     7.19 mV, 1.03%   SRAM bank 0,
                                                                 (272.7, 19.6)
=================  ========  =================  ===============  ====================

``make check-ir`` on the r10 database ended::

    VDD          7.19      1.03%      2.00%   PASS   u_store.g_bank[5].u_sram.u_sram at (333.2, 41.6)
    VSS         37.70      5.38%      2.00%   FAIL   u_issue.issue_b[2]$_DFF_P_ at (385.6, 104.8)
    IR drop of the top: FAIL

The VSS maps of the first method are shown below, r10 above and the new
grid beneath. The colour runs from white at 0 through yellow to orange at
14 mV (2% of 0.7 V), then red up to 28 mV and purple above. Grey marks the
tiles and SRAMs, which have no pin in the map.

.. image:: img/ir_r11_vss.png

5. Project check against sign-off
=================================

The check of run r10 read 5.44% on VSS and 1.40% on VDD from 318.9 mW,
against sign-off's 134.5 mW. It now takes each tile's power from the tile's
sign-off report (``CHECK_TILE_REPORT``, the report that the top's sign-off
configuration names for the tile), which is 5.57 mW on the workload against
16.5 mW at the tool's default activity. M8 and M9 now get M7's sheet
resistance of 0.401 ohm/sq, as in sign-off, in place of 0.336 and
0.356 ohm/sq from the earlier per-length figures. The SRAMs and the feed
points were already counted in the same way.

One difference remains. The top's own cells still use the tool's default
activity, because only sign-off runs the workload on the top's netlist.
That gives them 18.3 mW in total, against 8.8 mW on the workload, so the
check reads a little high on a sound grid (1.19% against 1.09% on VSS).
Locally it can read low. The 2,348 cells on the broken rail drew 11.0 uW at
default activity and 24.2 uW on the workload, because the issue registers
load every cycle, and this is why the check gave 5.38% where sign-off gave
11.76%. The check still failed on that grid.

The changed check was seen to fail on bad inputs, run by hand on the new
grid with one VDD feed point, as ``make check-selftest`` sets up, and with a
broken tile report. The results are listed below.

==============================  ==============================================
Bad input                       Failing line
==============================  ==============================================
one feed point, tile report     ``VDD 1680.00 240.21% 2.00% FAIL``
one feed point, tile figure     ``VDD 3310.00 472.99% 2.00% FAIL``
of ``tile_power.tcl``
tile report without power       ``no tile power in .../report.json``
tile report missing             ``.../missing.json not found``
==============================  ==============================================

6. Not run
==========

Sign-off's ``ir`` check was not run on the new grid, because it needs a
routed top. The rebuild of the top for run r11, which was under way in the
build folder, started after ``pdn.tcl`` had been changed and took the change
up. Its grid database is identical, shape for shape, to the scratch grid
measured here, so its sign-off will be the first to judge the fix. The
50 added stacks were not checked for DRC or routing congestion, and no
timing was run. The full ``make check-selftest`` was not run. Only the cases
in section 5 were run, by hand. The map was drawn from the voltage files of
the first method with a scratch script that is not part of the repository.
