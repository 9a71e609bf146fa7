.. ======================================================================
.. r16_tile_ports.rst
.. Run r16, the tiles' views against flat timing at their ports
.. ======================================================================

=================================================
Run r16: the tiles' views against flat timing
=================================================

1. Purpose
==========

The top is signed off on the tiles' Liberty views, and an earlier trial
netlist had shown ``chain_in`` arriving at -166 ps, which suggested a
wrong arc in the tile's view (record r11, section 4). That record left
the comparison of the views' arcs with flat timing to the project's flat
check. This run makes the comparison at every tile port on the r15 build,
traces the differences to their cause, fixes it, rebuilds both levels
from an empty build folder (run r16), and records the hand-off view
changes that went with it.

2. Method
=========

``scripts/port_slack.tcl`` writes, for each of the 7,184 non-clock ports
of the sixteen tiles, the worst setup and hold slack through it. It runs
in two sessions a corner, one corner a session:

- the views: ``scripts/abstract_ports.tcl``, the top's routed netlist and
  SPEF with each tile as its Liberty view of the corner and the top's
  func constraints, as the top's sign-off times it;
- flat: ``scripts/flat_timing.tcl`` (the flat check), both netlists and
  both SPEFs, where a tile port is a hierarchical pin and its slack is
  taken at the leaf pins that every path through it passes (for an
  input, the tile's cells on the port's net inside; for an output, the
  loads outside, followed into the next tile).

``scripts/compare_ports.py`` sets the two against each other by port
group: flat minus view, so that a negative difference means the view is
optimistic. ``make compare-abstract`` runs the view sessions and the
comparison after ``make check-flat-timing``; the figures are reported,
not judged, and the step fails only when the two files cannot be read
whole or list different ports.

3. Findings on r15
==================

The r15 build of the working folder (the tile of r11, the top of r15),
at SS. ``view`` and ``flat`` are the worst slack of the group's ports,
the differences are taken port by port::

    setup at slow, ps
    port             dir    ports     view     flat  diff min  diff max
    chain_in         input   1924    674.7    577.8     -96.9     -42.2
    chain_out        output  2368    535.1    527.3     -96.9       2.3
    issue_a          input    128    297.7    155.2    -142.5     -43.8
    issue_b          input   2048    284.7    200.5    -132.1     -19.9
    issue_last       input     16    457.2    352.1    -105.1     -53.8
    scan_in          input     64    118.4     17.6    -109.7     -45.4

    hold at slow, ps
    chain_in         input   1924    147.9    113.2     -76.1      -9.2
    drain_group      input     32    107.9     79.1     -35.2      65.5

    hold at fast, ps
    chain_in         input   1924     57.0     39.1     -44.8      -2.0
    drain_sel        input     16     16.1      2.3     -17.3      27.3

The whole reports are ``runs/r15_abstract_ports_slow.rpt`` and
``runs/r15_abstract_ports_fast.rpt`` (the two scripts run by hand on the
r15 build at 2 and 4 threads, then ``scripts/compare_ports.py``), and
those of r16 ``runs/r16_abstract_ports_*.rpt`` (``make
compare-abstract``). The views are optimistic at every group, by up to 142.5 ps of setup
(``u_tile_13/issue_a[1]``) and 76.1 ps of hold at SS. The worst port's
two reports (``report_checks -to`` the tile pin with the views,
``-through`` it flat) agree up to the pin, where the top's wire delivers
788 ps of slew: the A broadcast's last buffer, a ``BUFx3``, drives
48.5 fF over 256.8 ps of wire. Flat, the tile's first cell behind the
pin (``hold2038``, a ``BUFx2``) then takes 140.1 ps; the view's setup
value for the pin is a scalar (-195.3 ps), written at the port's ideal
slew, so it holds that cell at its delay for a sharp edge. Two causes
follow:

- ``write_timing_model`` writes scalar setup and hold values and gives
  no input pin a ``max_transition``, so neither the top's flow nor its
  sign-off limited the slew at a tile's inputs. With the kit's limit of
  320 ps set on the design in a view session, 1,006 tile input pins were
  over it; flat, the check's new item (below) found 1,008 leaf pins over
  their limit, all of them cells inside the tiles.
- 444 of them were one net: synthesis tied every constant input of the
  top to one ``TIELOx1``, which reached the chain inputs of the three
  tiles that start a drain chain across the die (1,348 ps of slew).

The rest were the A and B broadcasts (78 and 459 pins over 320 ps, up to
788 ps), ``issue_last``, ``issue_first``, ``rst_n``, ``drain_sel``,
``drain_group`` and ``scan_in`` (25 pins). No flat slack was negative,
so r15 met timing flat; the misses were electrical, and the views'
slack was not to be read as the tiles' slack.

4. Changes
==========

- The views limit input slew (``flow/scripts/abstract.tcl``): each input
  pin of a level's Liberty view gets ``max_transition : 320``, the limit
  that every input of the kit's cells carries at SS, TT and FF, since
  each port's first cells are kit cells. The top's repair and sign-off
  then hold the tile pins to it. The views' values stay scalars; within
  the limit a first cell's extra delay is still missing from them, and
  the flat check times it.
- One tie cell a load at the top (``flow/scripts/global_place.tcl``,
  ``repair_tie_fanout`` after the ports are buffered): 444 ``TIELOx1``
  cells replace the one. The tile keeps its ties, since it is signed off
  with them.
- The flat check judges slew and capacitance at every leaf pin against
  its Liberty limit (``max slew, leaf pins`` and ``max capacitance, leaf
  pins``). On r15's netlists it failed with ``max slew, leaf pins 1008
  over their limit FAIL``, which is its run on a bad input.
- The top's tree (``flow/opu_top/cts.tcl``): the first trial of the two
  changes above placed the top again, and there the lane gates'
  registers surrounded SRAM banks 0 to 3, so that their nearest ungated
  register leaves lay 61 to 106 um away. All eight SRAM clock pins
  (25 fF each) hung on one net, bank 3 arrived at 809 ps against the
  registers' 693 ps, and since the latest sink sets the balance target,
  every sink was delayed about 125 ps (tile pins at 463.6 to 479.4 ps at
  SS, against r15's 341.6 to 370.1; setup -27.1 ps and 1,282 hold
  buffers after the tree). An SRAM whose nearest ungated leaf lies over
  40 um away now gets a ``BUFx4`` of its own at its clock pin, on the
  same net. The trial was stopped at detailed routing.
- The last stage (``flow/scripts/touch.tcl``) copies the enable logic of
  a clock gate that still misses its enable check and whose clock cannot
  move. The second trial (the changes above) was routed, and its
  sign-off, stopped once the cause below was found (during ``drc``), had
  ``electrical`` passed, with no tile pin over its limit, and ``slack``
  failed on one path, ``op_valid`` to the context gate's fourth clone,
  by 48.0 ps at SS (``setup/func/SS: -0.048016 ns``). Its enable logic
  (a ``NAND2``, an ``INV`` and an ``AND2``) stood at (316, 36) um beside
  the enable's other loads, while the input buffer stands at the inner
  corner (385, 106) and the clone at (430, 103): op_valid ran 138 um out
  and 182 um back through three repeaters. The gate's registers were
  within 10.3 ps of the top's latest, so the last stage could not delay
  its clock. Walking back from the enable pin, the stage now copies each
  gate on a net with less than 100 ps of slack to the clock gate's
  place, passes over repeaters, stops at a port's buffer or a register,
  and gives each input that keeps a far net a repeater every 60 um. On
  the second trial's closing database (``touch.tcl`` run in a scratch
  folder at 8 threads) it copied the three gates, added three repeaters
  on each of the two inputs that keep their nets (188 and 180 um), and
  ended::

      closed: setup -38.1 ps, hold -4.3 ps, 5 endpoints miss, 2 pins over the slew limit
      touch: setup 39.4 ps, hold 2.6 ps, 0 endpoints miss, 0 pins over the slew limit

  The same trial's sign-off also stopped on a name: the SRAM clock
  buffer and its net were both ``clk_sram_0``, which one Verilog module
  cannot hold (``rtl``, ``structure``, ``crossings``, ``equiv`` and
  ``gatesim`` could not read the netlist, and ``parasitics`` missed the
  six nets). The buffer is now ``clk_sram_N_buf``.

5. Run r16
==========

``make signoff`` ran in a clone whose build folder started empty at
fe4fe87 (the first trial), went on at e2e5dcf (the second) and ended at
3c63ead; at each commit a stage was redone where its inputs' content had
changed, at 3c63ead the tile's last two stages (which only copy) and the
top from its tree on. The tile rebuilt with r11's netlist and
figures (``SIGNOFF PASS opu_tile``, equal netlist). The top's tree came
out as in the second trial, with SRAM banks 0 to 3, 6 and 7 on buffers
of their own, and the latency table at the tree stage (SS late, FF
early, ps)::

    group            pins      SS late (ps)     FF early (ps)
    tile_pin           16    338.2    355.3    173.5    199.4
    tile_register      32    632.1    703.2    330.9    385.0
    register         3887    639.8    688.2    291.2    339.0
    sram_pin            8    626.6    656.0    290.9    314.5

against r15's tile pins at 341.6 to 370.1 ps and registers at 646.4 to
696.3 ps. Detailed routing came out apart from the second trial's, and
the stages after it ended::

    eco     routed setup 18.2 ps, hold -19.5 ps, 108 endpoints miss, 33 pins over the slew limit
    close   close: setup 22.6 ps, hold -9.5 ps, 3 endpoints miss, 3 pins over the slew limit
    touch   touch: setup 29.9 ps, hold 6.7 ps, 0 endpoints miss, 0 pins over the slew limit

In this build the context gate's fourth clone had +22.6 ps after the
closing stage, so the last stage copied no enable logic; that step ran
only in the trial of section 4. The last stage's incremental detailed
route stopped with ``DRT-1231`` (a pin without an access point), and the
stage routed the whole level again along its guides, as it is written
to.

Sign-off of the top (``make signoff``'s own run) ended::

    FAIL  routing      5 of 6 items passed, 2016 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: issue_b[118] and obstruction: ... at 387.474 131.964 um
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL opu_top (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults

with setup +27.5 ps at SS, hold +6.7 ps, 139.19 mW on the workload and
28,231 placed cells; ``electrical`` passed with the views' input limits,
so no tile pin is over 320 ps. The marker lies on the west notch edge
(x = 387.504 um) at a B broadcast wire, and comes from the last stage's
full reroute: its incremental route had stopped with ``DRT-1231``, the
full route along the guides ended with 211 markers in the router's own
report, and the stage does not judge that report. It stays in
``signoff/pending``; an ECO reroute of the net, and a check of the
router's report in the last stage, are the next steps. A second run of
sign-off with ``--record`` was started on the same build and stopped
unfinished once ``record`` had passed in the first; ``runs/signoff.csv``
still holds r15's figures.

The project's checks in the same ``make signoff``: ``check-targets``
passed (top 28,231 cells, SLVT 9.4%, unit 373,527 cells at 15.2%),
``check-ir`` passed (VDD 1.03%, VSS 1.86%), and the flat check failed::

    setup WNS                      -10.0 ps       >= 0         FAIL   (SS)
    hold WNS                        10.3 ps       >= 0         PASS   (SS)
    max slew, leaf pins            0 over their limit          PASS   (SS, and FF)
    max capacitance, leaf pins     0 over their limit          PASS   (SS, and FF)
    clk skew, registers            87.6 ps (600.1 to 687.7)    PASS   (SS)
    hold WNS                        -4.0 ps       >= 0         FAIL   (FF)
    clk skew, registers            85.4 ps (317.6 to 403.0)    PASS   (FF)

The setup miss is ``scan_in[14]`` into tile 14 (a MAC cell's product
register) in mode func, the hold miss ``u_drain_seq.drain_sel[7]`` into
tile 7's ``chain_out[145]`` register at FF. ``make compare-abstract``
on this build shows why the top's sign-off passed both: the views are
still optimistic within the 320 ps limit, by up to 93.5 ps of setup and
74.9 ps of hold at SS (the chain ports) and 44.0 ps of hold at FF; at
the two groups, ``scan_in`` has +56.5 ps in the views and -10.0 ps flat,
``drain_sel`` +11.5 ps and -4.0 ps at FF. Against r15 the optimism fell
from 142.5 to 93.5 ps of setup. Of the steps after it, the tile's scan
shift passed (four chains of 572); the top's scan shift and the
four-state check had not finished when this record was written, and
their results on r16 are not recorded.

Both misses stand in ``signoff/pending`` as ``flat_timing``. Views with
setup and hold values that follow the input slew, or a tighter slew
limit at the tile pins, would let the top's flow see them; neither was
tried in this run.

6. Hand-off views
=================

Three changes to the hand-off views came with this run; none changes a
view that sign-off or the top's flow reads, except the top's LEF, which
only integration reads.

- The top's LEF obstructs the L only. ``write_abstract_lef
  -bloat_occupied_layers`` obstructs the whole bounding box on every
  layer; ``flow/scripts/abstract.tcl`` now cuts each obstruction back
  to the die polygon (for the top, every layer's box becomes two, and
  the notch, from (387.504, 104.760) um to the box's corner, is free).
  The tile's LEF is unchanged byte for byte.
- The hand-off copies of the Liberty views carry the corner in their
  library name (``opu_tile_slow`` and so on), so that a tool that loads
  all three tells them apart; the build's views, which sign-off and the
  top's flow read, keep one name.
- The GDS stream leaves out the DEF's region and placement-blockage
  markers, which KLayout wrote on layers that the kit's map does not
  name (31/0 and 32/0 at the top, the region's reaching 0.135 um into
  the notch). Streamed from r15's DEF both ways, every other layer of
  the top cell was equal.

The read-back (``scripts/handoff_readback.tcl``) judges two new items,
``opu_top LEF notch`` (no obstruction or pin shape in the north-east
quarter) and ``LEVEL Liberty library names`` (three different names),
and ``make handoff-readback-selftest`` has a bad view for each: the top's
LEF with an M9 obstruction over its bounding box, and a tile view named
after another corner. On the r14 release views, with the top's LEF cut
back to the same two boxes a layer (by a one-off awk command, not by
``abstract.tcl``) and the Liberty copies renamed by the view target's
command, the read-back passed
in mode func with ``opu_top LEF notch 0 shapes in the north-east
quarter`` and M9 obstructed over 75.0% of the bounding box; the
selftest failed on each of its six bad views::

    selftest notch_obs
      opu_top LEF notch                  1 shapes in the north-east quarter {M9 obstruction}        FAIL
    selftest lib_name
      opu_tile Liberty library names     opu_tile_slow opu_tile_typical opu_tile_slow               FAIL
