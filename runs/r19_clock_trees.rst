.. ======================================================================
.. r19_clock_trees.rst
.. Run r19, clock trees of both levels built from the floorplan
.. ======================================================================

======================================================
Run r19: clock trees of both levels from the floorplan
======================================================

1. Purpose
==========

In release 1.1 (run r18) the clock reached the registers about 650 ps
after the top's ``clk`` pin at SS, on a 1,111 ps period. The tile's own
insertion was 300 to 355 ps, its tree being the stock builder with a
buffer every 30 um and delay buffers at the branch points, and the top
delayed its own registers by as much again to meet the tiles. With 5%
OCV on about 650 ps at each end of a path between the levels, the top
needed 2,130 hold buffers (cells named ``hold*``; 2,120 of them
HB4xp67), and skew across the hierarchy was 79.7 ps at SS and 81.7 ps
at FF.

This run replaces both trees with structures built by query from the
floorplan. The RTL, the testbench and every limit are unchanged.

2. The tile's tree
==================

The tile is 117 x 40.5 um, with its clock pin in the middle of the south
edge. Synthesis leaves 65 clock gates (four in each MAC cell and the
issue register's gate) and 182 free registers on the pin; the gates hold
2,106 registers.

``flow/opu_tile/cts.tcl`` builds the tree as follows:

- each gate moves to the centroid of its registers and drives them
  itself, as ICGx5 above 20 registers and ICGx2 below; the issue
  register's gate, whose 138 registers run along the whole south edge,
  is cloned into four gates of at most 40 registers, each at its group's
  centroid;
- a root buffer at the pin drives eight taps on the tile's long axis,
  one an eighth of the core's length apart;
- each gate hangs on its nearest tap, and the free registers of each tap
  on leaf buffers of their own (groups of at most 24 along the longer
  side of their spread), so that every register is three cells below
  the root;
- delay buffers (BUFx2, SLVT) then go ahead of gates and leaves, never
  ahead of a single register, to bring every register to the latest.

Every clock cell is SLVT. The trials at the tree stage, each judged from
the arrivals at SS before the delay buffers, were these:

=========================================================  ==============  ==================================
Tree                                                       Before delays   Delay buffers, registers after
=========================================================  ==============  ==================================
RVT, four taps, issue gate on leaves from the root         175 to 330 ps   214 (BUFx4), 297 to 369 ps
RVT, eight taps, MAC gates ICGx5                           141 to 222 ps   not balanced
SLVT, eight taps, issue gate on leaves from the root       94 to 150 ps    110 (BUFx4), 124 to 181 ps
SLVT, issue gate cloned, chains also ahead of registers    104 to 144 ps   360 (BUFx2), 130 to 160 ps
SLVT, issue gate cloned, chains ahead of nodes only        104 to 144 ps   61 (BUFx2), 129 to 154 ps
=========================================================  ==============  ==================================

Arrivals are late ones at SS, at the tree stage. With RVT the taps'
slew reached 85 ps and each MAC cell's gate took about 95 ps. The issue
register's gate, a single gate driving six leaf buffers over 100 um,
clocked its registers up to 95 ps after the MAC cells' and set the
balancing target. A BUFx4 delay stage (45 ps at SS) left the registers
57 ps apart, and BUFx2 chains ahead of single registers took 360 delay
buffers. The tree stage's table of the kept tree
(``reports/cts_latency_tree.rpt``, before timing repair) and the routed
tile's (``reports/final_latency.rpt``) are::

    tree stage     pins   SS late: least most mean  FF early: least most mean
    clock_gate       68     83.4    114.3     96.8     49.8     66.2     57.5
    register       2288    129.1    153.7    140.2     72.4     85.4     78.8

    routed         pins   SS late: least most mean  FF early: least most mean
    clock_gate       68     80.1    112.7     93.7     44.9     61.4     52.4
    register       2288    124.2    151.8    137.0     65.2     79.7     72.3
    hold buffers          374, 142 on input port nets

The tile's Liberty views now give clock-tree paths of 104.5 to 139.5 ps
at SS and 72.8 to 96.5 ps at FF (r18: 301.2 to 355.1 and 163.4 to
191.6 ps). Its sign-off, run with ``--record`` since its figures moved,
gave::

    SIGNOFF PASS opu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2652.8 wire_length_um=87314 power_mw=4.6861 ... setup_slack_ns=0.023269 hold_slack_ns=0.009179

=============================  ==============  ==============
Tile                           r18             r19
=============================  ==============  ==============
Insertion, pin to registers    301 to 355 ps   124 to 152 ps
Setup slack, sign-off          +14.9 ps        +23.3 ps
Hold slack, sign-off           +11.7 ps        +9.2 ps
Hold buffers                   967             374
Placed cells                   21,581          20,378
Cell area                      2,801.9 um2     2,652.8 um2
Workload power at TT           5.814 mW        4.686 mW
=============================  ==============  ==============

.. image:: img/r19_opu_tile_cts.png

The picture shows the tile at the tree stage, with the clock nets above
the registers drawn from driver to loads: the root at the pin, the taps
on the long axis and the gates at their registers.

3. The top's tree
=================

The top's clock port stands at the L's inner corner. Its 16 tile pins
face each other in pairs across the two channels between tile rows,
and the far pairs of the three arms (west and east along the lower
channel, west along the upper one) lie about 375 um from the port.

``flow/opu_top/cts.tcl`` builds:

- a root at the port, and a trunk from it to the point of each channel
  nearest the port, with a repeater of its own at the start of each arm
  and then one every 100 um along the channel's centre line (SLVT
  BUFx24, moved along the path out of any macro); each tile pin joins
  the stretch of the trunk nearest it;
- gates of more than 64 registers cloned, each clone at its group's
  centroid (as in r18);
- one register root on the trunk's root for the registers and gates
  within 200 um of the port, whose delay they share; registers further
  out join the trunk beside their tiles under leaf buffers (seven groups);
- the builder's clustering below the register root, each gate and each
  leaf, with SLVT buffers, and nothing above them;
- a buffer of its own for each SRAM clock pin, on the net two levels
  above its nearest ungated register leaf;
- delay buffers ahead of tiles, gates, leaves and SRAMs (BUFx2, SLVT),
  with each tile pin counted at the tile's mean clock-tree path and each
  SRAM 20 ps ahead of the registers.

The trials at the tree stage were these:

- With repeaters every 100 um but restarted at each tile pair, the root's
  net held about 420 um of wire, and the builder's net repair put five
  buffers into the trunk. The registers' tree reached 530 ps at SS, and
  the balancing delayed the tiles' pins to 402 to 432 ps with chains
  placed in the trunk itself.
- Keeping the trunk from that repair (``setDoNotTouch``) stopped the
  builder (``[ERROR RSZ-3006] Failed to insert buffer before loads for
  net clk_root_net``), so the builder now runs without its net repair,
  and the trunk is kept from the later repairs once the delay buffers
  stand.
- With each arm started by its own repeater, the far pairs were reached
  at 305 ps at SS before balancing (r18's trunk, BUFx16f every 50 um,
  reached the tile pins at 321 to 334 ps after its own balancing).
  Three SRAM pins then shared a register leaf's input net at 100 ps of
  slew and were clocked up to 80 ps after the registers, setting the
  balancing target at 482 ps; with a buffer each, two levels up, the
  target fell to 427 ps.

The tree stage's tables of the kept tree, as built, after balancing and
after timing repair, are::

    built          pins   SS late: least most mean  FF early: least most mean
    tile_pin         16    105.1    304.6    209.7     68.4    215.4    146.5
    register       3887    261.8    380.2    322.4    157.7    255.5    186.2
    sram_pin          8    278.7    297.9    288.4    161.3    175.1    168.2

    balanced       pins   SS late: least most mean  FF early: least most mean
    tile_pin         16    291.6    316.0    299.1    165.9    192.3    180.5
    tile_register    32    396.2    455.4    421.1    238.7    288.8    265.2
    register       3887    398.7    433.0    422.3    224.5    276.1    237.7
    sram_pin          8    404.2    408.5    406.1    226.2    231.9    228.9
    register spread                  59.3                       64.3

    repaired, with 814 hold buffers, 532 of them on input port nets

A tile register's row is its pin's arrival plus the tile view's shortest
and longest clock-tree path, nominal values without derate. Balancing
placed 454 delay buffers (r18: 492 and 16 skew buffers).

.. image:: img/r19_opu_top_cts.png

The picture shows the top at the tree stage: the trunk along the two
channels, the register tree round the port and the SRAM columns, and the
far registers' leaves beside the lower-west tiles.

4. The routed top
=================

The top was routed through the project's stages in the working folder,
whose tile and earlier top stages were r18's where their inputs had not
changed (``make`` redoes a stage only when the content of its inputs
changes). The stages gave:

================  ==================  ====================
Stage             r18                 r19
================  ==================  ====================
cts               +13.3 ps, 28,502    +34.8 ps, 28,037
global_route      -6.4 ps, 28,773     +14.1 ps, 28,300
detail_route      +25.3 ps, 28,773    +28.7 ps, 28,300
eco               +27.1 ps, 28,968    +51.6 ps, 28,501
close             +27.0 ps, 29,575    -26.0 ps, 29,319
touch             +37.5 ps, 29,617    +53.2 ps, 29,348
================  ==================  ====================

Figures are the flow's setup slack at SS and the placed cells; the close
row is read at the start of the next stage. The closing stage's route
left setup at -26.0 ps and hold at -6.6 ps on nine endpoints, which the
last stage repaired (five threshold-voltage swaps and nine hold
buffers). Its route stopped once on ``[ERROR DRT-1231] Pin
u_readout.section\[184\]$_DFF_P_/SE does not have access point`` and
went on in a new session with 22 more nets removed, which ended with no
marker; this is the first time that continuation is seen to finish on
this design since r16.

The first sign-off of this build failed ``clocks`` alone::

    fail slew/func/TT: 77.733 ps (at most 60), u_drain_seq.group_corner[9]$_SDFF_PN0_/CLK; 2 of 3958 pins over

The tree builder had put two registers of the drain sequencer at
x = 196 um on a leaf whose driver and other twelve registers stand near
x = 310 um (84.7 ps of slew at SS). The last stage
(``flow/scripts/touch.tcl``) now gives a register whose clock pin sees
more than 58 ps at SS and stands more than 30 um from its leaf's driver a
buffer at its place, on the driver's input net; on this build it placed
four (two registers at x = 196 um and three single ones), and the stage
was run again from the closing database::

    clock leaf clknet_3_2_0_clk_regs_root_net_regs: 2 registers over 58 ps at SS on clk_outlier_2 at (196.3, 103.7)
    touch: 4 buffers for outlying clock pins
    touch: 0 router markers remain
    touch: setup 53.2 ps, hold 3.3 ps, 0 endpoints miss, 0 pins over the slew limit

The hold buffers of the top, by the stage that added them (cells named
``hold*``; the second figure those on an input port's net):

================  ===============  ===============
Stage             r18              r19
================  ===============  ===============
cts               1,198 (535)      814 (532)
global_route      +241             +223
eco               +189             +192
close             +482             +696
touch             +20              +9
total             2,130 (542)      1,934 (539)
================  ===============  ===============

The closing stage's 696 stand mostly on short paths between registers of
the drain sequencer and the lanes (a register's QN through one inverter
to the next register's D) and on SRAM write data; its hold repair runs
with a 12 ps margin after the ECO stage's full route, which left hold at
-38.5 ps on 128 endpoints.

The routed top's latency table (``reports/final_latency.rpt``)::

    group            pins   SS late: least most mean  FF early: least most mean
    tile_pin           16    284.0    308.0    293.4    164.0    185.0    173.4
    tile_register      32    388.5    447.5    415.4    236.7    281.5    258.0
    clock_gate         85     58.3    402.9    341.3     29.9    242.3    198.9
    register         3887    382.5    485.2    442.9    218.1    282.8    249.4
    sram_pin            8    404.0    414.8    408.7    224.7    231.3    227.6
    register spread                   102.7                       64.7

The top's registers spread over 103 ps at SS where the tree stage gave
34 ps. Their latest, in lanes 2 and 3 and the drain sequencer, hang below
``clkbuf_1_0_0_clk_regs_root_net``, one of the builder's nets below the
register root: 13 loads over 60 x 70 um round the SRAM columns, with
52 fF of routed wire, on which a delay buffer's input is reached 112 ps
after the driver's output at SS. The flat check (``make
check-flat-timing``) gave::

    setup WNS                      53.2 ps                                  >= 0                   PASS
    hold WNS                       18.0 ps                                  >= 0                   PASS
    clk skew, registers            93.0 ps (360.2 to 453.1), 40495 pins     <= 100.0 ps            PASS
    hold WNS (FF)                  3.3 ps                                   >= 0                   PASS
    clk skew, registers (FF)       70.8 ps (238.9 to 309.8), 40495 pins     <= 100.0 ps            PASS

    clock latency at SS, ps, midway between early and late
    group              clock      pins      min      max   spread     mean
    tile clock pins    clk          16    265.7    288.2     22.5    274.6
    tile registers     clk       36608    374.5    420.7     46.2    395.2
    top registers      clk        3887    360.2    453.1     93.0    413.7
    all registers      clk       40495    360.2    453.1     93.0    396.9

The same check, with its mean column, run on r18's build folder gives a
mean of 634.4 ps over all 40,495 registers at SS (tile registers 636.3,
top registers 616.0 ps) and the same 79.7 ps of skew as r18's record.

The other project checks passed: physical targets (SLVT 17.1% in the
tile, 12.9% in the top, 16.7% in the unit of 355,396 placed cells), the
top's IR drop (VDD 1.01%, VSS 1.84%), the scan shift of both levels (the tile's four chains of 572, the top's 17
chains), the four-state check, and ``make compare-abstract`` (section 5).
``make handoff`` and ``make handoff-readback`` passed in both modes::

    hand-off read-back func: PASS     setup slow WNS 53.2 ps, hold slow 16.7 ps, hold fast 1.4 ps
    hand-off read-back shift: PASS    8,281 endpoints without a check in plain OpenSTA, as before

The first sign-off of the rerun last stage failed ``levels`` (``opu_tile:
no run of its own has judged this GDS``), since the change of the last
stage's script had made the tile's GDS again, and recorded a power
without the tiles (46.8 mW); the tile's sign-off was run again
(``SIGNOFF PASS opu_tile: 28 passed``, ``record`` passing) and then the
top's, with ``--record``, since its figures had moved::

    SIGNOFF PASS opu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=4100.8 wire_length_um=4.9861e+05 power_mw=121.75 ... setup_slack_ns=0.053178 hold_slack_ns=0.003289

==============================  ==================  ==================
Item                            r18                 r19
==============================  ==================  ==================
Setup slack, sign-off           +38.2 ps            +53.2 ps
Hold slack, sign-off            +5.1 ps             +3.3 ps
Power, workload, TT             139.64 mW           121.75 mW
Top's own clock network         3.07 mW             3.29 mW
Tile's clock network            1.78 of 5.81 mW     0.71 of 4.69 mW
Sign-off's mean clock arrival   616.0 ps            414.0 ps
Cell area (top)                 4,148.7 um2         4,100.8 um2
Placed cells (top)              29,617              29,348
Hold buffers (top)              2,130               1,934
Flat setup, SS                  +18.3 ps            +53.2 ps
Flat hold, SS and FF            +17.4, +5.1 ps      +18.0, +3.3 ps
Skew across the hierarchy       79.7, 81.7 ps       93.0, 70.8 ps
Mean insertion, flat, SS        634.4 ps            396.9 ps
IR drop, VDD and VSS            1.01%, 1.83%        1.01%, 1.84%
Whole unit, placed cells        374,913             355,396
==============================  ==================  ==================

The clock network's power falls in the tiles (16 x 1.07 mW) and rises a
little in the top, whose SLVT trunk, 454 delay buffers and 364 dummy
loads draw 3.29 mW.

.. image:: img/r19_opu_top_routed.png

The picture shows the routed top of r19 (``make
build/flow/opu_top/final.png``).

5. The drain chain's port views
===============================

``make compare-abstract`` on the r19 build reports the views optimistic
between two tiles on the chain by up to 29.2 ps of setup and 19.5 ps of
hold at SS and 14.8 ps of hold at FF (r18: 40.0, 47.9 and 30.2 ps). The
worst path of each figure was traced in OpenSTA sessions set up as the
flat check and the view comparison set theirs up (scratch scripts, not
committed), with ``report_checks -format full_clock_expanded`` through
the same pins, item by item:

- Setup at SS, ``u_tile_12/chain_out[89]`` to ``u_tile_13/chain_in[89]``:
  the path's slack is 705.2 ps flat and 701.8 ps through the views, so on
  the path the view is 3.4 ps pessimistic. The comparison reads a port's
  flat slack as the pin's ``slack_max`` property, and that pin also lies
  on a path from the top's ``u_drain_seq.drain_group[26]`` to the same
  register's D pin through the chain mux, whose clock shares only the
  trunk's root with the tile. The pin then carries that path's
  reconvergence credit (4.7 ps) instead of the chain path's (37.3 ps):
  705.2 - 37.3 + 4.7 = 672.6 ps, the flat figure reported.
- Hold at SS, ``u_tile_1/chain_out[18]`` to ``u_tile_2/chain_in[18]``:
  pin and path agree (176.0 ps flat, 195.5 ps through the views). Of the
  19.5 ps, 15.6 ps is the launch arc: ``write_timing_model`` writes one
  clock-to-output arc per edge from the max analysis, which takes the
  kit's pins at the upper end of their capacitance ranges (253.5 ps
  nominal), while the min analysis takes the lower end (238.6 ps); the
  top times hold with the max arc at 0.95. A further 2.6 ps is the clock
  slew: the view is written at 20 ps at the tile's clock pin, and the
  trunk delivers 47.7 ps there.
- Hold at FF: the worst tile-to-tile path (``u_tile_4`` to ``u_tile_5``,
  bit 63) is 5.8 ps optimistic on the path, again from the launch arc, and
  ``u_tile_5/chain_out[48]``, which feeds the top's drain sequencer, 8.7
  ps; the rest of each reported figure is the same pin-property effect.

Derates are not the cause: the view written with the SDC's derates is
byte for byte the one written without them, its arcs hold the tile's
tree at nominal delay, and the top derates them once; the setup and hold
values carry the capture tree's derate through the margins of
``flow/scripts/abstract.tcl``. The remedies, not made in this run, are a
path-based port slack in ``scripts/port_slack.tcl`` (the worst path
through the port's leaf pins in both sessions), an early clock-to-output
arc in the views (an early and a late view read as a pair, or a hold
margin on ``chain_in`` for the launching neighbour's spread), and views
written at the clock slew that the trunk delivers. The figures fell to
about 0.4 of r18's with the tile's insertion (152 against 355 ps), which
the launch arc's spread, a share of the launch tile's tree, would
explain; r18's build was not traced.

6. Global route on two machines
===============================

Release 1.1's trial build of c2d4241 matched the build reported from
another machine up to the tree stage, and from global route on did not
(record r18, section 3): there the top's global route gave -0.6 ps and
28,875 cells, here -6.4 ps and 28,773. The only figures known of the
other machine are those stage figures.

glibc chooses its ``exp``, ``log``, ``pow`` and trigonometric routines by
the CPU's features, so a router's costs could differ in the last bit
between hosts. This machine has FMA and AVX2 (no AVX-512). OpenROAD
imports ``exp``, ``log``, ``log2``, ``log10``, ``pow``, ``atan``,
``atan2``, ``cos``, ``sincos`` and others from libm. With
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``, which ``ld.so
--list-diagnostics`` shows clearing both features, ``exp``, ``pow``,
``log``, ``atan`` and ``cos`` changed their last bit on 12 to 1,523 of 2
million test inputs, and Tcl's ``expr`` with them. The top's global
route stage of r18's tree-stage database, run five times at 8 threads,
gave:

================================================  ========  ======  ==========================
Environment                                       WNS       Cells   Log against the first run
================================================  ========  ======  ==========================
none                                              -6.4 ps   28773   equal to r18's, line by line
``glibc.cpu.hwcaps=-AVX2,-FMA``                   -6.4 ps   28773   equal but for run times
a four-CPU host (preloaded CPU count, OpenMP)     -6.4 ps   28773   equal but for run times
``glibc.malloc.tcache_count=0``                   -6.4 ps   28773   equal but for run times
none, again                                       -6.4 ps   28773   equal but for run times
================================================  ========  ======  ==========================

Masking FMA or AVX2 alone selects the same routines, and masking AVX
changed nothing. The libm routines are therefore not the cause, and
nothing is pinned in the flow. The first command whose result differs
could not be found, since no log of the other machine is at hand; the
version that the kit key records (``26Q2``) does not tell two builds of
OpenROAD apart, and a comparison needs the other machine's stage log and
the checksum of its ``openroad.bin``. One weakness was found on the
way: the database written by that stage is not the same byte for byte
from run to run, even here, because the order in which ``pin_access``
stores each pin's access points varies (6 to 24 instances); its DEF, its
route guides and its reports are equal. Whether that order can move the
detailed router was not tested.

7. Trials on r19's top after its sign-off
=========================================

Two changes of the top's tree script were tried in scratch folders on
r19's placed database, through the tree stage and global route (with the
latency table written at the end of global route, on its parasitics);
neither is committed. r19's own tree stage was taken through the same
global route as the reference::

    global route      top registers, SS late      spread SS / FF     hold buffers  setup
    r19               419.6 to 488.1 ps           75.8 / 73.5 ps     1,037         +14.1 ps
    no dummy loads    425.3 to 508.1 ps           96.3 / 74.6 ps       991          +2.6 ps

At global route r19's register spread is already 75.8 ps (34 ps at the
tree stage, 103 ps routed), so the global route's table, not the tree
stage's, shows what routing will give. Without the builder's dummy loads
(``-dont_use_dummy_load``) its trees came out less even: the balancing
needed 499 delay buffers instead of 454, and the spread grew. With the
register root's region cut from 200 to 120 um, 42 gates joined the
trunk, the latest sink came at 646 ps and balancing needed 1,195 delay
buffers at the tree stage, so that trial was stopped there.

8. Open items and what was not run
==================================

- Not a release: no ``make signoff`` from an empty folder was run to its
  end on r19. One was started in a fresh clone at ac36d32 and stopped at
  the top's closing stage, once the working folder's sign-off had found
  the clock-pin slew. Its tile signed off (``SIGNOFF PASS opu_tile``,
  with ``record`` passing on the recorded figures), and its tile's final
  DEF and slow view equal the working folder's byte for byte; the last
  stage changed after that.
- Missed targets, first attempt each: skew across the hierarchy at SS
  (93.0 ps against 70), hold buffers in the top (1,934 against 1,200) and
  the top's hold margin (+3.3 ps against +5 ps, at FF). The next attempts
  that the figures call for: keep the top's register tree off long nets
  round the SRAM columns (a smaller register-root region, tried in
  section 7, put too many gates on the trunk; clustering bounded by the
  macros, or one register root for each side of the SRAM columns, is
  left); judge each tree by the global route's latency table, which
  shows most of the routed spread; trace the closing stage's 696 hold
  buffers to the skew that they repair, and clock the registers that
  capture the input ports early where their setup allows, against the
  539 on port nets.
- The builder still adds 364 dummy loads (``clkload*``, CKINVDC) to the
  top's trees, which draw clock power; without them (section 7) its
  trees came out less even, so they stay until the register tree is
  rebuilt.
- The trunk delivers 47.7 ps of slew at some tile clock pins at SS
  (stretches of 100 um), where the tile's views are written at 20 ps.
- ``make compare-abstract`` reads a port's slack as the pin's property,
  which can carry another path's reconvergence credit (section 5); its
  chain-port figures are therefore not path slacks. The view's single
  clock-to-output arc is the max analysis's, optimistic for hold at the
  top by up to 15.6 ps at SS on the chain. Neither was changed.
- The top's global route on another machine: not traced beyond the
  host differences of section 6; the database's pin-access order varies
  from run to run.
- The top's register tree, SRAM buffers, far leaves and the last stage's
  outlier buffers are judged only through the latency tables, the flat
  check and sign-off; no separate check of the tree's structure exists.
- The tree stage writes its first latency table before ``report_stage``
  makes the reports folder, so the stage run alone in a fresh folder
  stops there; in the flow the earlier stages have made it.
