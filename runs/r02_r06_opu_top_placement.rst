.. ======================================================================
.. r02_r06_opu_top_placement.rst
.. Top runs r02, r04 and r06 through detailed placement
.. ======================================================================

=========================================
Runs r02, r04 and r06: top placement
=========================================

1. Purpose
==========

These runs placed the L-shaped top with the sixteen tiles as hardened blocks
and the eight SRAMs, to check the floorplan of the specification against real
sizes and to judge the top's own timing before the clock tree. Figures are at
SS with 5% OCV, 35 ps uncertainty, ideal clocks and placement wire estimates.
The tiles are timed by an abstract written from the placed tile, so paths
inside and between tiles are estimates.

2. Findings
===========

The outline follows the real tile (117.18 x 40.50 um). With 12 um channels and
6 um margins snapped to the site and row grid, a quadrant is 387.5 x 104.8 um
and the bounding box 775.0 x 209.5 um. The eight SRAMs stand in two stacks of
four in the top region, facing each other, with a 40 um strip beside the notch
for R0 and the arbiter. The drain chains visit each quadrant's columns toward
the corner, so tiles 5, 9 and 15 sit next to it.

Run r02 was the first placement, on the first RTL, and missed by 39.7 ps. Only
its summary was kept, since later runs in the same folder replaced its path
reports. Run r04 followed the clock-gate clean-up of the RTL and met timing
with +48.2 ps. In r04 global placement left one repair buffer over the notch;
the CI floorplan check found it (``FAIL instance place10598 lies in the
notch``), and the check now runs on the legalized database, where no cell lies
in the notch. Run r06 is the same flow on the tile abstract of r05.

The worst paths of r06 are a tile's ``scan_in`` and a lane register
(+53 and +60 ps). The ``op_`` inputs to the ready register keep +172 ps and
``op_ready`` +166 ps. At the tile pins the broadcast arrives at 489 ps
(``issue_en``, farthest tile) and 567 ps (``issue_b``, tile 0), inside the
tile's 600 ps input budget but with only 33 ps left for skew.

3. Results
==========

The figures are given below, from ``build/flow/opu_top/reports/detail_place.rpt``.

==================  ==========  ==========  ==========
Figure              r02         r04         r06
==================  ==========  ==========  ==========
WNS (ps)            -39.7       +48.2       +53.2
TNS (ps)            -39.7       0.0         0.0
Placed cells        23,327      21,979      22,019
Utilization         71.5%       72.6%       72.6%
SLVT share          9.5%        8.7%        8.7%
==================  ==========  ==========  ==========

The placed top of r06 is shown below.

.. image:: img/r06_opu_top_placed.png

4. Not checked
==============

The clock tree, hold, routing, IR drop, DRC and LVS were not run. The tile
abstract has no clock tree, and ``chain_in`` shows an arrival of -166 ps at
the top, so the abstract's ``chain_out`` arcs are suspect until the routed
tile replaces it.
