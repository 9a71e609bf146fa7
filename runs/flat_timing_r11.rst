.. ======================================================================
.. flat_timing_r11.rst
.. Flat timing check r11, parasitics guard and latency table
.. ======================================================================

=========================================
Run r11: flat timing of the r10 top
=========================================

1. Purpose
==========

The flat timing check (``make check-flat-timing``) times the top with its
sixteen tiles in one OpenSTA session a corner, with the top's SPEF and the
tile's SPEF read under each instance path. On the r10 databases it failed
its own guard, which counted 3,190 drivers without parasitics against a
bound of 365. Run r11 found the cause, changed the guard, added a latency
table by group, and ran the check again on the same databases (the r10 top
of commit 47f556f and the r09 tile, ``build/flow/*/final.{v,spef}``). No
flow stage was run.

2. Findings
===========

The tiles' SPEF was already read under each instance path, and no driver
was partly annotated. The drivers that the guard counted have no wire to
annotate. OpenSTA's ``report_parasitic_annotation -report_unannotated``
counts every driver pin in the timing graph, and listed these::

    Found 3190 unannotated drivers.
     apb_paddr[0]
     apb_paddr[1]
     apb_penable
     clkload0/Y
     ...
     u_tile_0/clkload0/Y
     ...
    Found 0 partially unannotated drivers.

Of these, 2,912 are the tree builder's load cells in the tiles (182 a tile)
and 275 those of the top, whose outputs are not connected, and 3 are APB
inputs that the logic does not read. None of them drives a load. The r10
flat figures were therefore made with every wire annotated, and they stand.

The guard now reads the whole list, looks up each driver in the timing
graph, and fails on any driver that drives a load and has no parasitics,
and on any driver that is partly annotated. The bound is zero. Drivers with
no load are counted on a line of their own and not judged. The first 20
names are printed in the report and the full list is written beside it
(``CORNER_unannotated.txt``).

Every reader (Liberty, Verilog, link, SPEF, SDC) now runs under a capture,
and any warning stops the run, because OpenSTA's SPEF reader only warns
about a net or pin that the netlist lacks and goes on. Taps and fill in
placed netlists, which link as black boxes, are the one warning allowed. A
syntax error or a missing file stops the run as before. The tile instances
are found by query and must number 16.

Note that the top's SPEF must be read before the tiles'. In a trial session
the top's SPEF read again after the tiles left 3,272 drivers partly
annotated, because the later read replaces the joined networks of the nets
that cross into the tiles. The check reads each file once, the top first.

Each corner has its own session, and both read the same SPEF of each
level, since the kit has one set of extraction rules. SS and FF therefore
differ in their Liberty only.

3. Results
==========

The check's figures before and after the change are given below. The
before column is the check as it ran on the r10 databases.

==============================  ================  ================
Figure                          Before            After
==============================  ================  ================
Drivers without parasitics      3,190 (FAIL)      0, 0 in part (PASS)
Drivers with no load            not separated     3,190 (reported)
Setup WNS, SS                   -71.2 ps          -71.2 ps
Setup TNS, SS                   -202.9 ps         -202.9 ps
Hold WNS, SS                    -274.9 ps         -274.9 ps
Hold TNS, SS                    -83,855.8 ps      -83,855.8 ps
Hold WNS, FF                    -161.2 ps         -161.2 ps
Hold TNS, FF                    -66,164.6 ps      -66,164.6 ps
Skew of clk, SS                 334.8 ps          334.8 ps
Skew of clk, FF                 172.8 ps          172.8 ps
Skew of apb_clk, SS             24.1 ps           24.1 ps
Skew of apb_clk, FF             11.5 ps           11.5 ps
Verdict                         FAIL              FAIL
==============================  ================  ================

The skew is taken over the register clock pins of the top and the tiles
(40,499 for clk, 71 for apb_clk), each at its arrival midway between early
and late. The table below gives the clock latency by group in the same
terms, in ps. A hierarchical pin has no timing node in OpenSTA, so a tile's
clock pin is read at the first cells on its clock net inside the tile
(``clkbuf_0_clk`` and a delay buffer).

==================  =======  ======  ======  ======  ======  ======
Group               Clock    Pins    SS min  SS max  FF min  FF max
==================  =======  ======  ======  ======  ======  ======
Tile clock pins     clk          16   421.1   589.2   239.4   363.0
Tile registers      clk      36,608   685.1   929.2   383.0   555.2
Top registers       clk       3,891   729.7  1019.9   395.9   555.8
Top registers       apb_clk      71   142.9   167.0    75.1    86.6
SRAM clock pins     clk           8   830.1   944.6   464.7   534.3
==================  =======  ======  ======  ======  ======  ======

The tile clock pins alone spread over 168 ps at SS, so the top's tree does
not bring the tiles to one arrival, and the top's registers reach 90 ps
past the latest tile register. The worst setup path runs from
``scan_in[0]`` through the top's input buffer and a 322 ps wire (970 ps
slew) to a scan input in ``u_tile_0``, timed in the functional mode. The
worst hold path at SS ends on a scan input at the top
(``u_drain_seq.running``), clocked 364 ps after its launch, and at FF on
``u_drain_seq.active_scale[165]``.

The run was::

    make check-flat-timing

which ran ``sta -threads 4`` once for each corner and wrote its reports to
``build/checks/flat_timing`` in 6.5 minutes.

4. Bad inputs
=============

The guard and the strict reading were each run once on a bad input, with
the script called directly and ``SPEF_DIR`` naming a scratch folder that
held the r10 top's SPEF and a damaged copy of the tile's. Both runs failed,
as the table below shows.

===================================  ====================================================
Bad tile SPEF                        Failing line
===================================  ====================================================
last 10 nets removed (``net1932``    ``drivers without parasitics  160, 0 in part  = 0``
to ``net1941``)                      ``FAIL``
``*D_NET`` misspelled at line        ``Error: 1670 ... opu_tile_slow.spef line 1119114,``
1,119,114                            ``syntax error``
===================================  ====================================================

The first case counted exactly the 10 drivers in each of the 16 tiles
(``u_tile_0/hold1936/Y`` and the like). It was made and run as::

    mkdir -p /tmp/flat_selftest/cut_nets
    ln -s $PWD/build/flow/opu_top/final.spef /tmp/flat_selftest/cut_nets/opu_top_slow.spef
    head -n 1119113 build/flow/opu_tile/final.spef > /tmp/flat_selftest/cut_nets/opu_tile_slow.spef
    CORNER=slow REPORT=/tmp/flat_selftest/cut_nets/slow.rpt \
      SPEF_DIR=/tmp/flat_selftest/cut_nets \
      sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

5. Not run
==========

The flat check times the functional mode only. The shift mode and the
typical corner were not timed flat. The top was not rebuilt, so every
figure is from the r10 databases. ``make check-selftest`` was not run,
because it also runs the IR and target checks; its flat timing case (no
SPEF) was run by hand and still fails with ``not found:``. The development
mode (``FLAT_DEVELOPMENT=1``) was run once at SS on the netlists in
``build/checks/netlists`` to confirm that it still reads taps and fill.
