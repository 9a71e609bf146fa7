.. ======================================================================
.. r17_view_margins.rst
.. Run r17, derates and input slew in the tiles' views, and the last
.. stage's route
.. ======================================================================

==============================================================
Run r17: derates and input slew in the views, the last route
==============================================================

1. Purpose
==========

Run r16 left two items open (record r16, section 5): the flat check
missed setup by 10.0 ps at SS on ``scan_in[14]`` into tile 14 and hold
by 4.0 ps at FF on ``u_drain_seq.drain_sel[7]`` into tile 7, both paths
where the tile's Liberty views were optimistic, so the top's flow and
its sign-off passed them; and sign-off's ``routing`` found one M4
spacing marker, left by the last stage's route. This run traces the
views' optimism to its causes, writes views that carry them, reroutes
the top from its tree on, and makes the last stage check its route.

2. Causes of the views' optimism
================================

The figures below come from OpenROAD and OpenSTA sessions on r16's
build (the scripts were run in a scratch folder, not committed). In a
session of the tile alone with the view's own constraints, the
``chain_in[144]`` setup value of the slow view (-165.19 ps, rising)
equals the tile's path with neither its SDC's derates nor its clock
uncertainty: 111.3 ps of data from the pin to the register at nominal
delay, plus 48.4 ps of library setup time, less 324.8 ps of nominal
clock insertion. With the 5% derates the same path gives -143.3 ps.
``write_timing_model`` therefore writes nominal values, and:

- A view's clock-to-output arcs are cell arcs, which the level above
  derates like any cell's (at the top, ``chain_out[144]``'s arc read
  528.5 ps late and 465.6 ps early, the view's table giving about 500 ps
  at the pin's load), but a setup or hold value is a check and is not
  derated. Flat, the capturing tile's clock tree is early-derated for
  setup and late-derated for hold, and its first cells late- or
  early-derated: 5% of about 330 ps of insertion and 110 ps of data at
  SS, 21.8 ps at this pin for setup and 22.1 ps for hold.
- The values are written for a sharp input edge, since the view's SDC
  has its driving cells removed. At the top the pin's slew was 162.4 ps,
  and the tile's first cell (``BUFx2``) took 65 ps flat against 37.5 ps
  in the view's conditions.

On the r16 build the flat and view paths through this pin differed by
49.9 ps of setup: about 25 ps of input slew, 21 ps of derate and 5 ps of
clock-to-output at the clock pin's slew.

3. Changes
==========

- Views (``flow/scripts/abstract.tcl``): after ``write_timing_model``,
  the session times each constrained input port three times with its
  input delay at zero: with the SDC's derates and no slew, with the
  derates and the slew limit, and with neither. Each setup value is
  moved by the port's nominal slack less its slack with derates at the
  slew limit, each hold value by its nominal slack less its slack with
  derates and no slew, edge by edge. The margins are written beside
  each view (``LEVEL_CORNER_margins.tsv``). A port value that the SDC
  leaves untimed in all three timings gets none.
- The input pins' ``max_transition`` falls from 320 to 160 ps, the
  slew at which the setup values are now written, so the top's repair
  holds its wires to it.
- The clock pin is timed at 20 ps of slew in the view's session (the
  top's tree delivered 16.4 to 17.2 ps at the tile pins in r16).
- On the tile's r16 build the margins came out, at SS, 38.1 to 65.9 ps
  of setup and 20.0 to 24.3 ps of hold; at FF, 21.3 to 44.0 ps and 10.7
  to 13.4 ps. The tile's LEF is unchanged. The top's own hand-off views
  get the same treatment; on r16's top, its slow view's margins reached
  112.0 ps of setup and 49.4 ps of hold (its inputs' ``apb_rst_n`` hold
  is untimed by the SDC and has no hold value).

The views written so were set against flat timing on r16's top (the
project's ``scripts/abstract_ports.tcl`` with the new views,
``scripts/compare_ports.py`` against r16's flat ports; reports
``runs/r17_margins_on_r16_abstract_ports_slow.rpt`` and ``_fast.rpt``)::

    worst optimism of the views against flat timing, ps
                          r16 views    r17 views on r16's top
    setup at SS             -93.5         -45.2   (chain ports)
    hold at SS              -74.9         -52.0   (chain ports)
    hold at FF              -44.0         -31.4   (chain ports)
    scan_in, setup at SS    view +56.5    view -1.6    flat -10.0
    drain_sel, hold at FF   view +11.5    view -7.4    flat -4.0

Away from the drain chain every group's view is now within 14.1 ps of
flat timing on its optimistic side, and at both of r16's misses the
views now show a miss, which the top's flow repairs. The chain ports,
which carry the largest remaining difference, have 581.6 ps of setup and
118.7 ps of hold flat at SS; that difference was not traced further.

4. The last stage's route
=========================

Run r16's last stage (``flow/scripts/touch.tcl``) removed the wires of
the 24 nets that its repairs changed and routed them again beside the
others; the router stopped in its first pass with ``DRT-1231`` on
``u_readout.section[171]$_DFF_P_/SE``, a pin of an untouched register,
and the stage then removed every wire and routed the level along its
guides in the same session, which ended with 211 markers in the
router's report. The stage did not read that report; sign-off's own
checker found one of them (record r16, section 5).

The stage was run again on r16's closing database in a scratch folder
at 8 threads, with r16's tile views written again from r16's tile by
the previous ``abstract.tcl`` (its changes of section 3 would have
changed the repairs). Two trials:

- With the nets of every cell within a row height of a changed cell
  removed as well (178 nets), the same stop came at the same pin. With
  the nets of that pin's cell and of its neighbours removed too, a
  second route in the same session passed pin access and ended with 694
  markers; three rounds that rerouted the markers' nets did not reduce
  them (2,352 markers after the first pass of the first round, when the
  trial was stopped).
- The committed stage writes the database before its first route
  (``touch_unrouted.odb``). On the stop, ``flow/scripts/touch_route.tcl``
  starts a new OpenROAD session at the same thread count, which reads
  that database, removes the wires of the pin's cell's nets and its
  neighbours' as well (42 nets), routes, reroutes the nets of any
  markers left (up to three rounds) and finishes the stage. Its log::

      closed: setup 22.6 ps, hold -9.5 ps, 3 endpoints miss, 3 pins over the slew limit
      touch: 178 nets routed again, on changed cells and 71 cells beside them
      [ERROR DRT-1231] Pin u_readout.section\[171\]$_DFF_P_/SE does not have access point
      touch: u_readout.section\[171\]$_DFF_P_/SE had no access point; session 1 routes again with 42 more nets removed
      [INFO DRT-0199]   Number of violations = 1096.    (first pass)
      [INFO DRT-0199]   Number of violations = 0.       (seventh pass)
      touch: 0 router markers remain
      touch: setup 27.5 ps, hold 6.4 ps, 0 endpoints miss, 0 pins over the slew limit

In these trials, and in r16, a route after the router's stop in the
session that stopped ended with hundreds of markers, and the same route
in a new session ended clean; the cause inside the router was not
traced. Sign-off was not run on this
trial's database.

5. Run r17
==========

``make`` then ``make signoff`` ran in the clone that had built r16 (its
build folder started empty at fe4fe87), at 01c56f2 to the tree stage,
de9d244 to the closing stage and aa10e14 from the last stage on; at
each commit a stage was redone where its inputs' content had changed.
The tile was redone from its global route on, since the scripts that
it shares changed, and came out with r16's views byte for byte and
``SIGNOFF PASS opu_tile`` with r11's figures. The top was redone from
its tree on.

The first trial of the new views (at 73ce2e3) was stopped at detailed
routing. Its global route ended at -100.0 ps: the stage's setup repair
had gone from -55.6 ps (a lane path) to -198.1 ps on
``u_tile_14/scan_in[0]``, after removing six buffers, which left the
wire from ``scan_in[13]``'s input buffer to tile 13 (94.4 fF) with
1,244.7 ps of slew at the tile pin. On the top, the setup repair at
global route and in the ECO stage now keeps buffers
(``-skip_buffer_removal``) and is followed by a slew repair (de9d244).

The tree stage, with the latency table of the routed run's tree (SS
late, FF early, ps)::

    group            pins      SS late (ps)     FF early (ps)
    tile_pin           16    326.3    351.7    164.0    189.2
    tile_register      32    627.5    706.8    327.4    380.8
    register         3887    639.0    688.2    290.9    339.2
    sram_pin            8    626.6    656.0    290.9    314.5
    register skew                      79.4              89.9

The tree is r16's; its repair inserted 438 buffers for the 160 ps limit
at the tile pins and 1,147 hold buffers, against the few hundred of
earlier trees, mostly on the tile inputs whose hold values now carry
10.7 to 13.4 ps of margin at FF. The stages after it::

    stage          setup (ps)   cells    notes
    cts              -9.0      27,659
    global_route    -13.9      28,050    4 hold buffers, no overflow
    detail_route    -13.8      28,050    0 router markers
    eco              +6.9      28,179    routed: setup -13.8 ps, hold -18.6 ps, 29 endpoints miss, 66 pins over the slew limit
    close            -3.2      28,991    344 buffers, 459 hold buffers; hold +2.9 ps, 2 endpoints miss
    touch           +29.0      29,011    735 nets routed again, 0 router markers; hold +3.7 ps

The last stage's incremental route ended without a stop and with no
marker, so its new session was not needed in this run.

Sign-off of the top (``make signoff``'s own run) ended::

    FAIL  routing      6 of 7 items passed, 1084 s
            fail pending/*: nothing fails under the pending row opu_top:routing: remove the row
    PASS  drc          3 of 3 items passed, 1368 s
    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 4105.7, recorded as 3890.8 (within 77.8)
    SIGNOFF FAIL opu_top (not signed off): 28 passed; failed: routing, record; not applicable: frozen, antenna, rebuilt, faults

with setup +29.0 ps at SS, hold +2.2 ps, 139.55 mW on the workload and
29,011 cells. ``routing`` failed only on its pending row, which held
r16's marker; the route is clean and the row was removed. The cell area grew 5.5% over r15's recorded
figure, from the tree's and the closing stage's buffers, so the figures
were recorded by a second sign-off run with ``--record`` on the same
build (section 6).

The project's checks in the same ``make signoff``: ``check-targets``
passed (top 29,011 cells, SLVT 9.7%; unit 374,307 cells at 15.2%),
``check-ir`` passed (VDD 1.03%, VSS 1.86%), and the flat check passed
every item::

    setup WNS                      29.0 ps       >= 0         PASS   (SS)
    hold WNS                        1.0 ps       >= 0         PASS   (SS)
    max slew, leaf pins            0 over their limit          PASS   (SS, and FF)
    max capacitance, leaf pins     0 over their limit          PASS   (SS, and FF)
    clk skew, registers            97.4 ps (593.9 to 691.3)    PASS   (SS)
    hold WNS                        5.8 ps       >= 0         PASS   (FF)
    clk skew, registers            81.1 ps (313.7 to 394.9)    PASS   (FF)

``make compare-abstract`` (``runs/r17_abstract_ports_slow.rpt`` and
``_fast.rpt``): outside the drain chain, the views now err on the safe
side at setup (flat minus view from +4.5 to +42.4 ps by group) and within
8.7 ps at hold; ``scan_in`` has +38.7 ps in the views and +56.2 ps flat
at SS, ``drain_sel`` +17.5 and +21.4 ps at FF. The chain ports keep
views optimistic by up to 41.2 ps of setup and 52.4 ps of hold at SS and
30.7 ps of hold at FF, with 563.2 ps, 128.2 ps and 44.0 ps flat. The
skew across the hierarchy rose from 87.6 to 97.4 ps at SS: the top's
registers spread from 593.9 to 691.3 ps flat, against 600.1 to 687.7 in
r16, within the 100 ps limit with 2.6 ps to spare.

6. Recorded figures
===================

The second sign-off run of the top, on the same build with
``signoff/pending`` emptied and ``--record`` (8 cores), passed every
check and wrote the top's figures to ``runs/signoff.csv``::

    PASS  routing      6 of 6 items passed, 1392 s
    PASS  drc          3 of 3 items passed, 2243 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS opu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup_slack_ns=0.028962 hold_slack_ns=0.002246 power_mw=139.55
    cell_area_um2=4105.7 wire_length_um=4.9947e+05

With no row left, ``signoff/pending`` is removed.

7. make signoff at the committed figures
========================================

At 7cb8434, which commits the recorded figures and removes the pending
list, ``make signoff`` ran again on the same build. No stage was redone
(no input's content had changed), and it ended::

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    physical targets: PASS (0 of 9 items failed)
    IR drop of the top: PASS
    flat timing slow: PASS
    flat timing fast: PASS
    abstract against flat slow: compared
    abstract against flat fast: compared
    scan shift opu_tile: PASS
    scan shift opu_top: PASS
    four-state check: PASS
    11 passed, 0 failed

with the figures of section 5. ``make handoff`` and ``make
handoff-readback`` on that build then passed in both modes (func and
shift); in mode shift OpenSTA again found 8,281 endpoints without a
check, as in earlier read-backs. The CI command from a clean clone at
7cb8434, with an empty home folder, ended ``12 passed, 0 failed``.

This build's folder started empty at fe4fe87 (run r16) and was carried
through the commits of r16 and r17; at each, a stage was redone where
the content of its inputs had changed. r17 was not built from an empty
folder.
