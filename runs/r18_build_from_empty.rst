.. ======================================================================
.. r18_build_from_empty.rst
.. Run r18, both levels built from an empty folder
.. ======================================================================

============================================
Run r18: both levels from an empty build
============================================

1. Purpose
==========

Run r17 signed off the top on a build folder carried through the
commits from fe4fe87, and that result did not come back from an empty
folder. A ``make signoff`` of c2d4241 in a fresh clone with an empty
build folder, made on another machine at 8 threads, gave the tile's r11
figures but not the top's: its last stage stopped on a broken net::

    Error: op_a[61] 1 pin not visited #guides = 17
    Error: checkConnectivity break, net op_a[61]
    INSTTERM: (INST/CELL/TERM/NET) hold13257 HB4xp67_ASAP7_75t_R A op_a[61]
    [ERROR DRT-0206] checkConnectivity error.

This run keys every stage on what it reads, traces and removes that
break, and builds both levels from an empty folder at the release
commit.

2. Stage keys
=============

``flow/flow.mk`` keyed the top's placement stages on their scripts, the
SDC and the stage before, but not on the tile's Liberty views, which
every stage of the top reads (``flow/scripts/setup.tcl``). r17's
placement had been made with r16's views, before the views gained their
derates and the 160 ps slew limit, so a build from empty placed the top
with other views and went another way from its tree on. Each script was
read against its key, and the keys now also hold:

- for every stage of the top, the tile's LEF and its three views;
- for every stage and for synthesis, a kit key, which hashes once a run
  the kit's cell and macro views, technology LEF, RC and track scripts,
  platform settings and the flow's synthesis scripts, with the versions
  of Yosys and OpenROAD;
- for synthesis, its SDC, which the stock flow reads for its clock;
- for the GDS, a key of its own (final stage, kit key, ``gds.sh`` and,
  for the top, the tile's GDS key), in place of file dates.

The scan and four-state checks' cell models are now written on every
run. With these keys a build carried through commits redoes each stage
whose inputs' content changed, and gives what a build from empty gives.

3. A trial build from empty at c2d4241
======================================

``make opu_top-touch`` and then ``make signoff`` were run at c2d4241
in a fresh clone with an empty build folder on this machine, at 8
threads. The tile and the top's stages up to the tree matched the
reported build exactly; from global route on they did not, and this
build's last stage did not stop. The top's stages are given below.

================  ====================  =====================  ==================
Stage             r17 (carried build)   reported, from empty   trial, from empty
================  ====================  =====================  ==================
detail_place      r16's placement       +40.4 ps, 25,657       +40.4 ps, 25,657
cts               -9.0 ps, 27,659       +13.3 ps, 28,502       +13.3 ps, 28,502
global_route      -13.9 ps, 28,050      -0.6 ps, 28,875        -6.4 ps, 28,773
detail_route      -13.8 ps, 28,050      +21.5 ps, 28,875       +25.3 ps, 28,773
eco               +6.9 ps, 28,179       -27.6 ps, 28,966       +27.1 ps, 28,968
close             -3.2 ps, 28,991       -33.6 ps, 7 misses     +27.0 ps, 29,575
touch             +29.0 ps, 29,011      stopped (DRT-0206)     +37.5 ps, 29,617
================  ====================  =====================  ==================

Figures are the flow's setup slack at SS and the placed cells. The cause
of the difference at global route, with equal inputs and thread counts
on two machines, was not traced. The trial's ``make signoff`` ended with
``SIGNOFF PASS`` at both levels (the ``lock`` check was not applicable
in a clone outside the project's folder) and every project check
passed: top setup +37.6 ps and hold +5.1 ps at sign-off, 139.64 mW;
flat setup +18.4 ps, hold +17.4 ps at SS and +5.1 ps at FF, skew
79.6 ps at SS and 81.7 ps at FF; IR VDD 1.01%, VSS 1.83%.

4. The broken net
=================

``hold13257`` was put on ``op_a[61]`` by the closing stage's hold repair
in both builds. The earlier stages' hold repair buffers the top's input
ports at the ports themselves: in the trial's closing database 542 hold
buffers stand on input port nets, each 1 to 2 um from its pin. On the
notch edge the ``op_*`` pins are 0.2 um apart, alternately on M4 and M6,
and their hold buffers are packed in the rows beside them::

    op_a[60] port (387.10 119.42 M6) hold hold13747 HB4xp67_ASAP7_75t_R at 385.94 119.88
    op_a[61] port (387.10 119.61 M4) hold hold13257 HB4xp67_ASAP7_75t_R at 385.56 119.61
    op_a[62] port (387.10 119.81 M6) hold hold13237 HB4xp67_ASAP7_75t_R at 385.94 120.15

The last stage's repairs were free to give port nets new pins and to
resize or move the cells on them, and it then rerouted the nets of every
cell within a row height of a changed cell, so that a change in this
column rerouted a cluster of port nets beside the wires kept round it.
Two scratch trials on the trial's closing database (6 threads):

- The wires of ``op_a[61]`` alone were removed and routed again: clean,
  in two passes.
- The last stage was run with a hold margin of 40 ps in place of 5, to
  make many repairs. It added 397 hold buffers (up to its buffer limit),
  rerouted 5,120 nets, 105 of them port nets, and stopped as reported::

      Completing 100% with 8 violations.
      Error: op_scale[69] 1 pin not visited #guides = 25
      Error: op_scale[168] 1 pin not visited #guides = 7
      INSTTERM: (INST/CELL/TERM/NET) hold13285 HB4xp67_ASAP7_75t_R A op_scale[69]
      INSTTERM: (INST/CELL/TERM/NET) hold14311 HB4xp67_ASAP7_75t_R A op_scale[168]
      [ERROR DRT-0206] checkConnectivity error.

The last stage now leaves the top's port nets and the cells on them to
the stages before: they are ``dont_touch`` in its repairs, and the
neighbour rule no longer reroutes a port net whose pins are unchanged.
The same 40 ps trial with this change added 397 hold buffers, none on a
port net, rerouted 5,103 nets and no port net, and the router converged
to no violation::

    Completing 100% with 6543 violations.     (first pass)
    Completing 100% with 0 violations.        (last pass)

The trial's script then failed to write the router's marker file, into a
report folder that the scratch set-up lacked; nothing of that database
was used further.

A stop of the router with ``DRT-0206`` is now handled as ``DRT-1231``
was: the stage goes on in a new session, from the database written
before its route, with the nets of the unvisited pins' cells and of the
cells beside them removed too. The router prints the broken nets and
pins to standard output, not to its logger, so the stage reads them from
its log. On the first 40 ps trial the stage, as then written, read only
the last break (``op_scale[168]`` at ``hold14311/A``) and started the new
session with 24 more nets removed; that session was stopped by hand
before its route ended, so the continuation after ``DRT-0206`` was not
seen to finish. The parsing was then changed to read every break after
the router's last pass, and on that trial's log it found both pins.

5. Run r18
==========

Run r18 is the build of commit f0f4d73 in a fresh clone with an empty
build folder, at 8 threads. Its first
``make signoff`` built the tile and passed the tile's sign-off, and was
then disturbed at the top's synthesis by a second ``make opu_top-views``
started in the same folder, which rewrote the synthesis folder
under it (``STA-1398``, ``opu_top is not a verilog module``). Both were
stopped, the top's build folder and the check folders were emptied, the
top was built by ``make opu_top-views`` alone, and ``make signoff`` was
run again in full; the tile's stages were not redone, since no input's
content had changed.

Every stage of the top up to the closing stage gave the trial's figures
of section 3 exactly. The last stage, now leaving the port nets as
routed, ended as below::

    closed: setup 27.0 ps, hold 0.2 ps, 0 endpoints miss, 12 pins over the slew limit
    touch: 779 port nets and 780 cells on them left as routed
    [INFO RSZ-0032] Inserted 20 hold buffers.
    touch: 418 nets routed again, on changed cells and 221 cells beside them
    touch: 0 router markers remain
    touch: setup 37.5 ps, hold 5.0 ps, 0 endpoints miss, 0 pins over the slew limit

The tree's latencies were those of the reported build: tile pins 321.1
to 334.1 ps, tile registers 622.3 to 689.2 ps and top registers 626.9 to
677.4 ps at SS, register skew 66.9 ps at SS and 94.3 ps at FF. The top
holds 2,120 hold buffers (r17: 1,901), 542 of them on input port nets;
its stages inserted 1,198 (tree), 233 (global route), 189 (ECO), 482
(closing stage) and 20 (last stage).

``make signoff`` then ended ``11 passed, 0 failed``::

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

The top's sign-off passed ``record`` against r17's figures, so nothing
was recorded. Its figures and the project checks' are given below.

==============================  ==================  ==================
Item                            r17                 r18
==============================  ==================  ==================
Setup slack, sign-off           +29.0 ps            +38.2 ps
Hold slack, sign-off            +2.2 ps             +5.1 ps
Power, workload                 139.55 mW           139.64 mW
Cell area                       4,105.7 um2         4,148.7 um2
Placed cells (top)              29,011              29,617
Hold buffers (top)              1,901               2,120
Flat setup, SS                  +29.0 ps            +18.3 ps
Flat hold, SS and FF            +1.0, +5.8 ps       +17.4, +5.1 ps
Skew across the hierarchy       97.4, 81.1 ps       79.7, 81.7 ps
IR drop, VDD and VSS            1.03%, 1.86%        1.01%, 1.83%
SLVT share, top and unit        9.7%, 15.2%         9.0%, 15.2%
==============================  ==================  ==================

``make compare-abstract`` (``runs/r18_abstract_ports_slow.rpt`` and
``_fast.rpt``): away from the drain chain the views err on the safe side
at setup and are optimistic by 9.3 ps of hold at most (``scan_in`` at
SS); between two tiles on the chain they are optimistic by up to 40.0 ps
of setup and 47.9 ps of hold at SS and 30.2 ps of hold at FF, where
those ports have 580.0, 121.2 and 43.3 ps flat.

``make handoff`` and ``make handoff-readback`` passed in both modes::

    hand-off read-back func: PASS     setup slow WNS 39.8 ps, hold slow 17.4 ps, hold fast 2.7 ps
    hand-off read-back shift: PASS    8,281 endpoints without a check in plain OpenSTA, as before

``signoff run --release`` passed on the tile::

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first release run of the top was started beside ``make signoff``,
whose tile sign-off empties and rewrites the tile's report folder; the
top's ``power``, ``ir`` and ``levels`` checks read that folder while it
was empty and failed (``there is no file
build/signoff_runs/opu_tile/report.json``), and ``record`` then missed
the power figure. It was run again once the tile's report stood::

    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6. Open items and what was not run
==================================

``signoff/pending`` has no rows. The weaknesses of the README stand: the
views' optimism on the drain chain, the difference between machines from
global route on (section 3), the port nets that the last stage leaves as
routed, and the continuation after ``DRT-0206``, which was not seen to
finish. Pictures: ``runs/img/r18_opu_top_routed.png`` and the README's
smaller copy. The CI command, from a clean clone of f0f4d73 with an
empty home folder, ended ``13 passed, 0 failed``. The scratch trials of
section 4 ran in folders outside the repository; their scripts were
copies of the last stage with the hold margin changed, and are not
committed.
