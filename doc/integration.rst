.. ======================================================================
.. integration.rst
.. OPU datasheet for core integration
.. ======================================================================

=====================================
OPU Integration Datasheet
=====================================

1. Design
=========

The OPU is placed once per core as the L-shaped partition ``opu_top``. It
wraps the core's vector register file, which sits in the notch, and holds
sixteen hardened MAC tiles (``opu_tile``), eight ``fakeram7_128x64`` SRAMs of
the ASAP7 kit and its own control logic. Its function, ports and registers
are given in the specification (OPU FP8 Outer-Product Unit: Specification)
and the interface document (OPU Interface). This datasheet gives what core
integration needs besides them.

Both levels are signed off in run r21, built from an empty folder at
the release commit of release 1.3, on which every project check passed,
the flat timing of both levels included (``SIGNOFF PASS`` for
``opu_tile`` with 28 checks passed and for ``opu_top`` with 30, and
``make signoff`` ending 12 passed, 0 failed).
Release 1.3 carries the clock trees that run r19 built at both levels,
with the top's buffers for outlying clock pins placed after the closing
stage's skew step. The tile is unchanged since run r19. Every figure
names the run that made it: r21 for both levels, and r19, r17, r11, r10
or r09 where a later run gave no figure of its own.

``make handoff`` writes the views of each level into
``build/handoff/opu_tile/`` and ``build/handoff/opu_top/``, as the table
below shows, and ``make handoff-readback`` reads them back as integration
reads them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout with fill, the top's with the tile's layout in it
   * - ``LEVEL.lef``
     - abstract of the routed level; its obstructions cover the outline
       only, so the top's notch is free
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT and FF (0.77 V, 25 C), written
       in mode func without the input drivers, one session a corner; the
       library is named after the level and the corner
       (``opu_tile_slow``); every input pin carries a
       ``max_transition`` of 160 ps, and its setup and hold values
       carry the level's 5% derates, setup at that slew and hold at a
       sharp edge (run r17)
   * - ``LEVEL.v``
     - netlist without fill, taps and decaps
   * - ``LEVEL.spef``
     - parasitics of the flow's extraction, one file for every corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - ``LEVEL.sdc``
     - functional constraints as the flow wrote them after routing

The SRAM's LEF and Liberty are taken from the kit
(``$FLOW_HOME/platforms/asap7``) and are not part of the hand-off.

The top after ECO 1, which adds the register OVERFLOWS (specification,
section 11), has views of its own. ``make opu_top_eco1-views`` writes them
into ``build/handoff_eco1/opu_top/`` under the same names as the table
above, with the tile's release 1.3 views beside them in
``build/handoff_eco1/opu_tile/``, and ``make eco1-handoff-readback`` reads
them back in both modes. The changed top keeps release 1.3's outline, pins,
pin order and every placed cell of release 1.3 but the 15 gates
that the change left without a load, so its LEF equals release 1.3's in
every pin. Its timing views differ only where the new logic reaches a port
register.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is an L in a bounding box of 775.008 x 209.520 um (162,380 um2,
r10). The notch is the north-east quarter, from x = 387.504 um and
y = 104.760 um to the box's corner, and the inner corner is at
(387.504, 104.760) um. The top routes signals on M2 to M7 and carries its
supply on M8 and M9.

2.2 Pin placement
-----------------

Pins are 0.4 um long, lie inside the outline and touch it. They follow each
other in the order of the table below, about 0.21 um apart on the notch
edges and about 0.44 um apart on the south edge, on the grid of their layer,
and alternate between the two layers of their edge. The placement is that
of the floorplan script, read back from the routed top of r21. The notch
edges' pins stand where they stood in run r10, and the south edge's pins
6.1 um further west.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Pins
     - Edge
     - Layers
     - Position (um)
   * - ``op_ready``, ``op_valid``, ``op_acc[2:0]``
     - west notch
     - M4, M6
     - x = 387.504, y = 105.76 to 106.62, nearest the inner corner
   * - ``op_a[127:0]``
     - west notch
     - M4, M6
     - y = 106.83 to 133.50
   * - ``op_scale[127:0]`` (row scales)
     - west notch
     - M4, M6
     - y = 133.71 to 160.38
   * - ``clk``, ``rst_n``
     - south notch
     - M5, M7
     - y = 104.760, x = 388.52 and 388.69
   * - ``op_b[127:0]``
     - south notch
     - M5, M7
     - x = 388.91 to 415.57
   * - ``op_scale[255:128]`` (column scales)
     - south notch
     - M5, M7
     - x = 415.79 to 442.45
   * - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - M5
     - y = 0, x = 259.21 to 274.72
   * - ``apb_clk``, ``apb_rst_n``
     - south
     - M5
     - x = 275.20 and 275.63
   * - ``apb_psel`` to ``apb_pslverr``
     - south
     - M5
     - x = 276.06 to 311.48
   * - ``rd_req_valid`` to ``rd_data[127:0]``
     - south
     - M5
     - x = 311.96 to 373.98

The register file must therefore drive the issue pins on both notch edges,
within about 56 um of the inner corner. The south edge pins lie below the
top logic region, in the eastern column of the south-west quadrant.

2.3 Tile
--------

The tile is 117.18 x 40.50 um (r11) and routes on M1 to M5. Its issue,
drain-select, clock, reset and test pins are on the south edge on M5. The
drain chain and the scan chains enter on the west edge and leave on the
east edge on M4, as drawn. VDD and VSS are M5 straps at a pitch of 5.4 um.
In the top, south-row tiles are mirrored about x and north-row tiles about y,
never rotated (specification, section 8.2); their port budgets are given in
the specification (section 9.1).

3. Clocks
=========

``clk`` enters on the south notch edge next to the inner corner, and
``apb_clk`` on the south edge below the top logic region. The top's tree
clocks each tile pin early by the tile's own insertion delay, so that the
registers of both levels see one arrival. Insertion delay is taken here as
the arrival of a clock at its registers from the port, midway between the
early and the late arrival with 5% OCV, and skew as the spread of those
arrivals across the hierarchy, whose limit is 100 ps. The top's figures
are those of the project's flat check on both netlists with their
parasitics, and the tile's those of its sign-off and its Liberty views.
The figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - Item
     - SS
     - FF
     - Run
   * - Top ``clk`` insertion delay, registers of both levels, routed top
     - 397.7 ps mean, 369.7 to 455.2 ps
     - 273.1 ps mean, 238.6 to 311.6 ps
     - r21
   * - Top ``clk`` skew, both levels, routed top
     - 85.5 ps
     - 73.0 ps
     - r21
   * - Top ``apb_clk`` insertion delay
     - 101.9 ps mean, 78.6 to 107.0 ps
     - 62.9 ps mean, 45.7 to 66.4 ps
     - r21
   * - Top ``apb_clk`` skew
     - 28.4 ps
     - 20.7 ps
     - r21
   * - Tile ``clk`` insertion delay, mean
     - 124.8 ps
     - 84.8 ps
     - r21
   * - Tile ``clk`` pin to registers, as its Liberty gives it
     - 104.5 to 139.5 ps
     - 72.8 to 96.5 ps
     - r21
   * - Tile port-register spread
     - 10.2 ps
     - 8.5 ps
     - r21

4. Port budgets
===============

Budgets count from the mean clock arrival at the top's registers, so an
input budget of 440 ps means that data arrive at most 440 ps after the
clock edge reaches those registers. These are the top's own registers,
not those inside the tiles. Counted over every register, the tiles'
included, the mean lies 16.9 ps earlier at SS (397.7 against 414.6 ps in
run r21), and the project's flat check times the inputs from that earlier
mean, so an input path has that much more setup margin and that much less
hold margin there than against the budget as given. In r21 the flat check
passes every input path at both corners. In run r14, before run r19
rebuilt the trees of both levels, that mean lay 19.4 ps later. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. The uncertainty is
35 ps for setup and 8 ps for hold, on-chip variation is 5%, and the SRAM's
own delays carry a derate of 10% each way. The budgets of each mode are
given below, as the top's constraints and sign-off configuration set them.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - func, max / min
     - shift, max / min
   * - ``op_valid``, ``op_a``, ``op_b``, ``op_acc``, ``op_scale``
     - ``clk``
     - in 440 / 0 ps
     - in 4.0 / 0 ns
   * - ``op_ready``
     - ``clk``
     - out 500 / 0 ps
     - out 4.0 / 0 ns
   * - ``rd_req_valid``, ``rd_req_tile``, ``rd_req_row``, ``rd_req_zero``,
       ``rd_ready``
     - ``clk``
     - in 560 / 0 ps
     - in 4.0 / 0 ns
   * - ``rd_req_ready``, ``rd_valid``, ``rd_data``, ``rd_last``
     - ``clk``
     - out 560 / 0 ps
     - out 4.0 / 0 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_clk``
     - in 1.6 / 0 ns
     - in 4.0 / 0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - out 1.6 / 0 ns
     - out 4.0 / 0 ns
   * - ``scan_in[15:0]``
     - ``clk``
     - in 440 / 0 ps
     - in 4.0 / 0 ns
   * - ``scan_out[15:0]``
     - ``clk``
     - out 500 / 0 ps
     - out 4.0 / 0 ns
   * - ``scan_in[16]``
     - ``apb_clk``
     - in 440 / 0 ps
     - in 4.0 / 0 ns
   * - ``scan_out[16]``
     - ``apb_clk``
     - out 500 / 0 ps
     - out 4.0 / 0 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - held at 0, in 200 / 0 ps
     - held at 1, in 4.0 / 0 ns
   * - ``rst_n``
     - ``clk``
     - 1,111 ps to the first stage
     - in 4.0 / 0 ns
   * - ``apb_rst_n``
     - ``apb_clk``
     - 4,000 ps to the first stage
     - in 4.0 / 0 ns

Both clocks run at 10 ns in mode shift. The resets are asynchronous to
their clocks and pass a two-stage synchronizer, so in mode func they are
bounded by one period of their domain to the first stage and have no hold
check. Paths between ``clk`` and ``apb_clk`` are bounded by 1,111 ps in mode
func and 10 ns in mode shift, with no hold check.

The mode constraints find the mean arrival through the SDC helper of the
installed ``signoff`` command (``sdc.tcl``), which they source, so a tool
that reads them needs it. ``opu_top.sdc`` holds the same functional budgets
with the reference registers written out, but leaves ``scan_en`` and
``test_mode`` free, as the flow times them.

5. Power
========

5.1 Supply pins
---------------

VDD and VSS are the top's M9 straps, 1.6 um wide at a pitch of 10.8 um for
each net. They run north and south across the whole outline and stop at
the notch. There are 85 straps of each net, and every VSS strap lies 3.2 um
west of a VDD strap (r21). The tiles are fed through M6 straps over their
M5 pins, and the SRAMs through M5 straps over their M4 bars.

5.2 Bumps and IR drop
---------------------

The static IR-drop limit of 3% per rail is shared as 1% for the tile and 2%
for the top, because the drops add. The top is analysed with the chip's
bumps modelled as a micro-bump array of 50 um pitch for each rail, with
25 um round pads and the VSS array offset from the VDD array by half a pitch
in x and y. Each bump feeds the M9 straps under its pad at points 5 um apart
along each strap, which gives 48 VDD bumps with 475 feed points and 46 VSS
bumps with 442 on the grid of r21. The chip's bump array must be at least
as dense over the top. The drops and the power are given below, with each
SRAM counted at 2 mW.

.. list-table::
   :header-rows: 1
   :widths: 46 12 28 14

   * - Item
     - Share
     - Measured
     - Run
   * - Tile IR drop
     - 1%
     - 0.26% (1.83 mV, VDD)
     - r21
   * - Top IR drop, VDD
     - 2%
     - 1.01% (7.08 mV, project check with the tiles' workload power)
     - r21
   * - Top IR drop, VSS
     - 2%
     - 1.84% (12.90 mV, project check with the tiles' workload power)
     - r21
   * - Tile power, workload
     -
     - 4.69 mW
     - r21
   * - Top power with the tiles and SRAMs, workload
     -
     - 121.76 mW
     - r21

6. Resets
=========

Both resets are active low, may be asserted and released asynchronously,
and are taken into their domain by a two-stage synchronizer. Both clocks
must run during either reset. At power-up both resets must be low from the
start until each has met its minimum length. The minimum lengths and the
first access after each reset are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low
     - First access after release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - A read-out request is taken once ``rd_req_ready`` rises, at most 4
       ``clk`` cycles after ``rst_n`` rises. An operation is taken once
       ``op_ready`` rises, at most 64 ``clk`` cycles after, when the APB
       domain is running and out of reset.
   * - ``apb_rst_n``
     - 8 ``apb_clk`` cycles
     - An access started in the first cycle after release is served within
       the access times of the interface document (section 3).

Every ready output is low in every cycle in which its domain's internal
reset is asserted, from the second edge of its clock that samples its reset
port low, and no port accepts a transfer while the logic behind it is in
reset. A reset of the APB domain alone lowers ``op_ready`` for one cycle,
when the resent configuration reaches the core domain. In test mode the
internal resets follow the reset ports directly. The full behaviour is
given in the specification (section 6.3) and the interface document
(section 4.4).

7. Registers
============

The APB slave decodes a 4 KB window (``apb_paddr[11:0]``, bits 1:0 ignored).
The registers, their reset values and their access times are given in the
interface document (OPU Interface, section 3), and the outcome of a write
while an interval is in flight in its section 4.2. Software need not write
LENGTH and MODE again after a core reset, because the APB side then sends
the whole configuration to the core domain again. An APB reset returns
LENGTH and MODE to their reset values. The status counters are cleared by
the core reset only. OVERFLOWS (0x020) exists only in the top after ECO 1;
release 1.3 answers that offset with ``apb_pslverr``.

8. Scan
=======

The top has 17 scan chains. ``scan_en`` = 1 shifts them and holds every
clock gate open, and ``test_mode`` = 1 lets the reset ports drive the
internal resets directly. The chains are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 58 20

   * - Chain
     - Clock
     - Path from ``scan_in[i]`` to ``scan_out[i]``
     - Flip-flops
   * - 0 to 15
     - ``clk``
     - the four chains of ``u_tile_i`` in order (572 flip-flops each, r09),
       then band i of the top's own ``clk`` flip-flops (242 or 243)
     - 2,530 or 2,531 (r21)
   * - 16
     - ``apb_clk``
     - the top's own ``apb_clk`` flip-flops
     - 71 (r10)

In the top after ECO 1 the 45 new flip-flops join the chains of their clock
beside the flip-flops nearest to them, so the ``clk`` chains hold 2,530 to
2,562 flip-flops (chain 2 takes the counter's 32) and chain 16 holds 72
(runs r22 and r23).

The top's own flip-flops of a clock are split by height into bands of equal
count, one per chain, so the lengths follow from the register count. Each
link runs from a flip-flop's QN to the next SI, so the shifted value
inverts at every flip-flop, and the last flip-flop of each chain drives its
``scan_out`` directly. The stitch keeps a synchronizer's first stage off the
end of a chain. The tile has four chains on ``clk``, with ``scan_in[3:0]``
on its west edge and ``scan_out[3:0]`` on its east edge. Only shift is
constrained, at 10 ns, and capture has no mode of its own.

9. Estimates and open items
===========================

The table below lists what rests on estimates and what the hand-off does not
check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - SRAM timing
     - The kit has a typical view only, used at SS and FF with a 10% derate,
       so the top's Liberty views and every path through an SRAM are
       estimates.
   * - SRAM layout
     - Empty in the kit, and therefore in the top's GDS.
   * - Notch in the top LEF
     - An abstract cannot draw the L. Its obstructions are cut back to the
       outline (two boxes a layer), and the read-back fails on any
       obstruction or pin shape in the north-east quarter. Views written
       before run r16 obstruct the whole bounding box.
   * - Liberty views
     - Written in mode func only, so ``scan_en`` has no arc. VDD and VSS are
       plain input pins without arcs. Setup and hold values are scalars.
       ``write_timing_model`` writes them nominal and for a sharp edge;
       since run r17 each is moved by the port's slack with the level's
       derates, setup at the 160 ps limit, so that they err on the safe
       side at the pin. Compared port by port with flat timing, each
       port's slack taken from its worst path, the tile's views on r21
       are optimistic by at most 6.2 ps of setup (``scan_out``) and
       1.3 ps elsewhere. For hold they are optimistic by up to 21.1 ps
       at SS (``scan_in``, and 19.7 ps on the drain chain between two
       tiles) and 11.5 ps at FF (the drain chain), where those ports
       have at least 95.0 ps at SS and 49.3 ps at FF flat (record of run
       r21, section 5). A view's clock-to-output table serves both the early
       and the late path, and is written from the max analysis. The
       views are written at 20 ps of clock slew at the tile's pin, where
       the top's trunk delivers up to 47.7 ps at SS (run r19). The
       project's flat check times these paths and judges the slew at
       every leaf pin.
   * - Hold at FF across a tile pin
     - OpenSTA takes the tile's insertion delay from the Liberty view read
       first (slow) at every corner, so these figures are estimates in any
       session that reads several corners.
   * - Shift timing on the views
     - In every read-back from r10 to r20, 8,281 endpoints carry
       no check in mode shift, because OpenSTA passes no rising edge
       through the kit's clock gate once its test enable is a constant.
       Sign-off's own timing reports none.
   * - GDS
     - Not read back. The read-back checks its header record only.
   * - Tile netlist and SPEF
     - Not read back. The tile is read through its LEF and Liberty.

The read-back of release 1.2's views is recorded in the record of run r20
(section 4), and that of release 1.3's views in the record of run r21
(section 4).
