.. ======================================================================
.. r11_clock_distribution.rst
.. Run r11, balanced trees at both levels
.. ======================================================================

=======================================
Run r11: clock distribution
=======================================

1. Purpose
==========

Run r10 left the top with 1,223 hold misses at SS and 334.8 ps of skew
across the hierarchy, because the stock tree builder balanced the top's
registers to the tiles' pins branch by branch. Run r11 rebuilt both levels
with a clock distribution designed from the floorplan, and with the RTL
changes of the specification's freeze section. The tile was routed and
signed off again. The top was judged at the clock-tree stage over several
attempts before it was routed.

2. Tile
=======

The tile's stock tree spread its registers over 79 ps at SS on the placed
tile, with gated branches balanced coarsely against free ones. The shared
balancing script (``clock_balance.tcl``) now adds delay buffers at the
branch points, as high in the tree as each branch allows, until every
register reaches the latest one. On the placed tile::

    balance: 2288 sinks from 290.9 to 370.3 ps against 370.3 ps, 76 delay buffers at 35.0 ps a stage
    balance: 2288 sinks from 326.6 to 369.3 ps against 370.3 ps, 62 delay buffers at 36.0 ps a stage

The routed tile was signed off with these figures.

=============================  ================  ================
Figure (sign-off, SS)          r09               r11
=============================  ================  ================
Verdict                        PASS              PASS
Setup / hold slack             +23.9 / +11.2 ps  +14.9 / +11.7 ps
Clock skew                     71.4 ps           39.9 ps
Mean clock latency             293.5 ps          340.2 ps
Port-register spread           46.4 ps           19.4 ps
Liberty clock-tree paths, SS   243.7 to 325.7    293.9 to 347.8
Liberty clock-tree paths, FF   131.1 to 182.4    157.4 to 185.5
Power (workload)               5.57 mW           5.81 mW
Cells                          21,235            21,581
=============================  ================  ================

With the 138 delay buffers, power rose by 0.24 mW and setup slack fell by
9 ps. The spread inside the tile, which is most of the skew across the
hierarchy, fell from 82 to 54 ps at SS in its Liberty view.

3. Top clock tree
=================

3.1 Structure
-------------

The ``clk`` port drives three root buffers at the inner corner. The first
feeds the top's register tree, which the tree builder builds net by net
with every gated net named. The second feeds a trunk along the two
channels between the tile rows, with a repeater every 50 um and one tap
buffer for each pair of tiles whose pins face each other across a channel
(8 taps, 17 repeaters). The third feeds a small tree for the 25 registers
that placement puts beside far tiles. The SRAM clock pins hang on the
register tree one buffer above a leaf.

The balancing script then brings every sink to one arrival at SS, a tile
pin counted with the tile's insertion delay (the midpoint of its Liberty
clock-tree paths) and an SRAM pin 20 ps ahead of the registers. The tap
buffers are sized last to put their tiles nearest the target.

3.2 Attempts
------------

Every attempt below was judged at the clock-tree stage on the r11
placement, with placement parasitics and clock wires estimated on M5. The
latencies are SS late arrivals, and the skew figure joins the top's
registers with the tile registers that the tile's Liberty paths imply.

=====  ========================================  ==========  ==========  ==========  ==========  =============
Try    Change                                    Tile pins   Registers   Skew SS/FF  Setup       Hold buffers
=====  ========================================  ==========  ==========  ==========  ==========  =============
a      stock tree, registers only (r10 place)    --          438-613     --          --          --
b      three roots, RVT trunk, balancing         494-507     788-845     67 / 73     -39.9 ps    1,737 (cap 5%)
c      hold cap 12%, margin 8 ps                 same        same        same        --          4,168, not legal
d      a hold chain after each input buffer      same        same        same        --          4,238, not legal
e      kit hold buffers (HB), cap 7%             same        same        same        -39.0 ps    1,879, 3 not legal
f      SLVT trunk and taps                       327-346     622-687     73 / 95     -58.8 ps    1,806
g      gates balanced below first                326-346     620-682     74 / 93     -87.6 ps    1,855
h      gates moved to their registers            326-346     620-672     74 / 97     -27.6 ps    1,644
i      gates cloned by 64 registers              326-346     621-672     74 / 95     +13.5 ps    1,166
=====  ========================================  ==========  ==========  ==========  ==========  =============

Try e legalized once the last placement after hold repair could move
cells up to 100 um, and tries f to i used that setting.

The setup miss of tries b to h was the enable check of the issue context
gate. Its enable comes from ``op_valid`` (440 ps of the 1,111 ps budget)
through three gates, and its clock pin stood 340 to 400 ps ahead of its
registers, because the gate stood near its enable logic 160 to 220 um from
its 256 registers and the balancing delay of that long branch sat below
it::

    Startpoint: op_valid (input port clocked by clk)
    Endpoint: u_issue.u_context_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
    ...
                          -87.6   slack (VIOLATED)

Cloning each gate of more than 64 registers, one clone at the centroid of
each group of 64 along the longer side of their spread, made 38 clones and
left every branch below a gate short.

The hold buffers of every try are for the input ports. An input's minimum
delay of 0 counts from the registers' mean arrival, and with 5% OCV on
about 310 ps of latency at FF each input path needs some 45 ps ahead of its
registers, about two hold buffers for each input register. The limits hold
the minimum input delay at 0, so this is the floor of the method.

Try i was routed. After its hold repair, 84 hold endpoints were left at FF
(worst -21.9 ps, 62 of them scan inputs) and 37 at SS (worst -29.5 ps),
which global route and the ECO stage repair.

.. image:: img/r11_opu_top_cts.png

4. The tile's input arcs
========================

At the trial netlist the top saw ``chain_in`` arrive at -166 ps, which
suggested a wrong arc in the tile's abstract. The r11 abstract gives
``chain_in[0]`` a setup arc of -167.7 ps and a hold arc of 201.3 ps at SS
(-88.6 and 106.6 ps at FF). Both count from the tile's clock pin, so they
hold the tile's insertion delay (294 to 348 ps at SS) less the path from the
pin to the first register. A negative setup value is therefore expected:
data may reach the pin after the pin's clock edge and still meet the
register's edge, which comes one insertion delay later. This was read from
the Liberty view only. The comparison with flat timing of the same paths
waits for the project's flat timing check on the routed top of r11.

5. Global route
===============

Try i was taken to global route, which did not converge. After 50
congestion iterations it stopped::

    M4             1129987        409649           36.25%             6 /  0 / 3275
    M5             1081801        208754           19.30%             0 /  9 / 9232
    M6             1081385        272650           25.21%             3 /  0 / 1226
    M7             1999287        200995           10.05%             0 /  5 / 3012
    Total          7621602       1482006           19.44%            11 / 18 / 16821
    [ERROR GRT-0116] Global routing finished with congestion.

The r11 placement alone, before the tree, gave 18,391 of overflow after
three iterations, against 19,183 after the tree, so the tree is not the
cause. The overflow lies between x = 375 and 475 um and y = 50 and 125 um,
over the corner tile (``u_tile_15``) and in the strip between it and the
notch edge, where placement packed the input buffers of the notch-edge
ports (276), the issue and drain scale registers (315) and the B
broadcast register (99). The nets named most in the congestion report are
the B broadcast (``issue_b``, 208 regions), buffered nets (601) and the
tiles' drain chain (124). Lowering the global-route layer adjustments from
0.25 to 0.1 (M2 from 0.45 to 0.3) left the overflow unchanged (19,893 after
three iterations), so the congestion is local, not a shortage of tracks.
The routed top of r10 came from a placement of the same floorplan. Three of
the r11 changes were placed again, each undone on its own, and routed for
three iterations:

===========================================  =======================
Placement                                    Overflow, 3 iterations
===========================================  =======================
r11                                          18,391
r11 with the r10 grid (region at the edge)   19,077
r11 with the SRAMs abutted as in r10         18,096
r11 with the r10 RTL (tile chains tied)      18,059
===========================================  =======================

None of them explains it. The new tile abstract and the r10 placement
itself were not tried, and r10's own overflow after three
iterations was not recorded, so whether r10 started from the same overflow
and converged within its 50 iterations is not known. The top is not routed
in r11, and the next step is to trace this congestion at placement.
