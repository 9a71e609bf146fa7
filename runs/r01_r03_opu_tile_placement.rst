.. ======================================================================
.. r01_r03_opu_tile_placement.rst
.. Tile runs r01 and r03 through detailed placement
.. ======================================================================

=====================================
Runs r01 and r03: tile placement
=====================================

1. Purpose
==========

These runs took the MAC tile from RTL through synthesis, floorplan, power
grid, scan flop replacement and placement at 1.111 ns, to size the tile from
its real cell area and to judge its timing before routing. Figures are at SS
with 5% OCV, 35 ps uncertainty, ideal clocks and placement wire estimates.

2. Findings
===========

A trial synthesis with the stock ORFS settings rebuilt the 36-bit local
accumulator as a ripple chain, and the one-cycle accumulate loop failed by
739 ps. The stock adder map and ABC's area pass were therefore removed
(``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``), after which the loop has
about 450 ps of slack before placement.

The flow's synthesis of r03 gives 20,577 cells with 2,288 flip-flops. The
floorplan
sizes the core from the synthesized area at 60% and a 3:1 aspect, which gives
a die of 117.2 x 40.5 um instead of the planned 112 x 37 um. Run r03 repeated the
flow after the clock-gate enables of register groups without a reset lost
their reset term, which removed 33 OR terms from each tile.

The worst placed path of r03 runs from the ``drain_group`` input (600 ps
budget) through the 4:1 drain mux into the chain register. The accumulate
loop and the issue-register clock gate are not near the worst paths.

3. Results
==========

The figures of both runs are given below, from
``build/flow/opu_tile/reports/detail_place.rpt``.

==================  ========  ========
Figure              r01       r03
==================  ========  ========
WNS (ps)            +40.0     +35.6
TNS (ps)            0.0       0.0
Placed cells        20,451    19,911
Core area (um2)     4,537.1   4,409.9
Utilization         59.1%     59.6%
SLVT share          19.4%     16.7%
==================  ========  ========

The placed tile of r05, a repeat of r03 with the final scripts (+46.3 ps), is
shown below.

.. image:: img/r05_opu_tile_placed.png

4. Not checked
==============

Hold, clock tree, routing, congestion after global routing, DRC and IR drop
were not run. The floorplan check of CI passed on r03 (utilization 59.6%,
aspect 2.89, four chains of 572 flip-flops).
