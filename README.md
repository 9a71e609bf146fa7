# OPU: FP8 outer-product unit

The OPU is the FP8 outer-product unit of a server CPU core's matrix extension,
on ASAP7 at 900 MHz. Each cycle it multiplies a 16-element E4M3 A vector by a
16-element B vector, accumulates the 256 exact products in fixed point, and at
the end of each interval of 1 to 128 steps adds the scaled sums into one of
eight 16x16 FP32 accumulator tiles held in SRAM. It is built as sixteen
hardened MAC tiles (`opu_tile`) inside an L-shaped top partition (`opu_top`)
with eight 128x64 SRAMs, a read-out port to the core's load-store path and an
APB slave on its own clock.

![Routed top, run r17](runs/img/r17_opu_top_routed.png)

The RTL was frozen at commit d99065f (specification, section 10), and two
changes called for by run r10's reports followed it. The tile is signed
off in run r11 (`SIGNOFF PASS`, rebuilt with the same figures by every
`make signoff` since). The top is signed off in run r17, which the
committed flow builds: in its `make signoff` the tile passed, the top
passed every check but two, `routing`, which failed only because
`signoff/pending` still held r16's marker, and `record`, since the cell
area had grown 5.5%; a second sign-off run on the same build recorded
the figures and ended `SIGNOFF PASS opu_top`. With the figures and the
empty pending list committed, `make signoff` at 7cb8434 on the same
build redid no stage and ended `11 passed, 0 failed`: `SIGNOFF PASS` at
both levels (`opu_top: 30 passed`), and every project check passed, the
flat check included (record `runs/r17_view_margins.rst`, section 7).
The build folder started empty at fe4fe87, and each later commit's
stages were redone where their inputs' content had changed; no build of
r17 from an empty folder was made. `signoff/pending` has no rows (the
file is removed).

Run r17 closes the two items that run r16 left. The tiles' Liberty
views were optimistic against flat timing, and r16's flat check missed
setup by 10.0 ps into `scan_in` and hold by 4.0 ps at FF into
`drain_sel`: `write_timing_model` writes setup and hold values without
the level's 5% derates, which a check in a view does not get at the
level above, and for a sharp input edge. Each value of the views is
now moved by the port's slack with the derates, setup at the pins' new
160 ps slew limit. Run r16's one routing marker came from the last
stage's route after the router had stopped on a pin without an access
point (`DRT-1231`): such a route now goes on in a new session, which
routed r16's closing database without a marker, and the stage reroutes
the nets of any marker that the router reports. Run r16, before these
changes, answered a comparison of the views with flat timing at every
tile port (record `runs/r16_tile_ports.rst`): the top had driven 1,008
tile input pins above the kit's 320 ps slew limit, which the views and
sign-off did not limit.

## Targets and results

The table gives each target of the specification against the latest measured
figure, the run that made it and its commit (runs are listed in
`runs/runs.csv`, with a record of each in `runs/`). Timing is at SS with 5%
OCV and extracted parasitics, as `signoff` times it; the SRAMs have only a
typical view, so paths through them are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, tile | 1.111 ns | setup +14.9 ps, hold +11.7 ps | r11, 5f69ccf | met |
| Core clock, top | 1.111 ns | setup +29.0 ps at SS, hold +2.2 ps, the worse of SS and FF, both modes | r17, aa10e14 | met |
| APB clock | 4.0 ns | met at the top (flat skew 20.7 ps at SS) | r17, aa10e14 | met |
| Skew across the hierarchy | 100 ps | 97.4 ps at SS, 81.1 ps at FF (flat timing, project check; r16 had 87.6 ps, r13 116.7 ps at SS) | r17, aa10e14 | met |
| Flat timing of both levels | no miss; every leaf pin within its slew and capacitance limits | setup +29.0 ps and hold +1.0 ps at SS, hold +5.8 ps at FF, no leaf pin over a limit (project check); r16 missed setup by 10.0 ps and hold by 4.0 ps into the tiles, r15 had 1,008 tile pins over the slew limit | r17, aa10e14 | met |
| Issue rate, 128-step intervals | at least 97% | 100% | bench `workload` | met |
| Whole unit | about 340,000 placed cells | 374,307 (16 x 21,581 + 29,011) | r11, r17 | 10.1% over |
| Tile utilization and shape | 60%, about 3:1 | 63.9%, 117.18 x 40.50 um (2.89:1) | r11, 5f69ccf | met |
| Outline | tile 4,975 um2, top 163,000 um2 | 4,745.8 um2, 162,379.7 um2 | r11, r17 | met |
| Channels between tiles | 12 um or less | 7.24 to 7.67 um (x), 11.88 to 11.90 um (y) | r13, 4c5af59 | met |
| SLVT share | 28% or less | tile 15.7%, top 9.7%, unit 15.2% (project check) | r11, r17 | met |
| Static IR drop | 1% tile, 2% top | tile within 1%; top VDD 1.03% and VSS 1.86% with workload power (project check), sign-off `ir` passed | r11, r17 | met |
| Clock pin slew | 60 ps at TT | tile within; top within (sign-off `clocks`) | r11, r17 | met |
| DRC, LVS (traced), routing | clean | clean at both levels (r16 had one M4 spacing marker at the top) | r11, r17 | met |
| Coverage | 90% of lines and branches | 99.8% lines, 95% branches | CI | met |
| Scan shift, four-state reset | every chain, no unknown control output | pass on both final netlists: the tile's 4 chains of 572 and the top's 17 chains (16 of 2,530 or 2,531, one of 71), and the four-state check | r17 | met |

In r17 the flat check passed every item at SS and FF. The skew across
the hierarchy rose to 97.4 ps at SS (from 87.6 ps in r16), within the
100 ps limit by 2.6 ps. The flat check reads both netlists with their
SPEF and counts input budgets from the mean clock arrival over every
register, the tiles' included; the top's constraints, its sign-off and
the integration notes count them from the mean over the top's own
registers. On the release's build (r14) the flat check missed setup by
10.0 ps on `op_valid` to the issue context gate's fourth clone, which
r15 cleared; on r15 it found 1,008 tile pins over the slew limit, which
r16 cleared; on r16 it missed the two paths into the tiles that r17
cleared.

Known weaknesses:

- Two top mutants survive (`tiles_released` stuck at 1, one tile's reset
  stage stuck at 1). The first only moves `op_ready`'s rise after a core
  reset from the fifth cycle to the fourth, which the specification allows;
  the second changes nothing that a port can see. The bench's reset sweeps
  that were added for them are in run record `runs/mutants_r11.rst`.
- The tiles' Liberty views hold scalar setup and hold values and one
  clock-to-output table for both the early and the late path. Since r17
  each setup and hold value carries the derates and, for setup, the
  160 ps slew limit, and away from the drain chain the views err on the
  safe side (`make compare-abstract`). Between two tiles on the drain
  chain they are still optimistic, by up to 41.2 ps of setup and
  52.4 ps of hold at SS and 30.7 ps of hold at FF (r17), a difference
  that was not traced to its cause; those ports have 563.2 ps, 128.2 ps
  and 44.0 ps of slack flat. The top's sign-off times the top through
  the views; the flat check times the paths as built.
- The tile keeps a shared tie cell for its constant inputs (it is signed
  off with it); only the top gives each load its own.
- The last stage's copy of a clock gate's enable logic is a local repair
  of the placement, which put the logic beside its other loads and far
  from the gate. The enable logic's placement itself is not constrained.
- The hand-off copies of the Liberty views carry the corner in their
  library name; the build's views, which sign-off and the top's flow
  read, share one name, so a tool that loads several of those warns
  (STA-1140).
- The hand-off read-back, in plain OpenSTA, finds 8,281 endpoints without
  a check in mode shift, because OpenSTA passes no rising edge through a
  clock gate whose test enable is held at 1. Sign-off times those
  registers; an integrator's own shift timing must allow for it.
- The top's global route converges only with M3 left out of its estimate
  in the two outer margins, where its layer assignment put every wire of
  the drain chains' row-to-row hops on M5 and M7 and none on M3 (record
  r13). The incremental reroute after the global-route stage's hold repair
  did not end in 35 minutes, so the top is routed again in full there.
- The closing stage judges skew from estimates: a register's midway
  arrival is taken as 0.936 of its late arrival at SS and 1/0.95 of its
  early one at FF, ratios read on the routed r13 top and a trial. Each
  estimate errs low, so a register is delayed rather than missed; the
  flat check measures the result (87.2 ps at SS in r14).
- The closing stage routes the whole level again along its guides, and
  the last stage routes only the nets that it changed, with those of the
  cells beside them. A route that stops on a pin without an access point
  (`DRT-1231`, as in r16) goes on in a new session, since a route after
  that stop in the same session ended with 211 and 694 markers; this was
  exercised on r16's closing database, not in r17, whose route did not
  stop. Any other stop of the router (once `DRT-0206`, on a trial with
  637 nets) leads to one route of the whole level along its guides in
  the same session, which was not exercised since r14. Markers left in
  the router's report have their nets routed again, up to three rounds,
  and any left are stated in the stage's log, not judged there.
- The top's setup slack at SS is +29.0 ps and its hold slack +2.2 ps
  (r17), and its skew across the hierarchy 97.4 ps against 100 ps: little
  margin for a change of extraction or of the tile's views.
- The top's tree stage inserted 1,147 hold buffers in r17 (r13: 507),
  most of them for the tile inputs' hold values with their derates, and
  the closing stage 459 more; the top holds 29,011 cells, the unit
  374,307 against about 340,000.

## Release 1.0

Release 1.0 is commit 35ed7ea. In a clone of this repository whose build
folder started empty, `make signoff` built both levels (first at 59c575a,
then at be7e741, which added the closing stages; each stage was redone
where its inputs' content changed, and the tile's stages after its ECO
only copy), and `signoff run --release` then passed on both levels at
35ed7ea, whose built files are those of be7e741:

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are the tile's run r11 and the top's run r14 (setup +9.6 ps
at SS, hold +3.1 ps at FF, 139.1 mW on the workload), equal to those that
`runs/signoff.csv` held at 35ed7ea (it now holds r15's). In that `make signoff`, the top's step ended
`SIGNOFF FAIL` on `record` alone, since `runs/signoff.csv` still held
r13's figures; they were then recorded (`--record`) from a build of the
same commit's stages in the working folder, whose figures equal this
build's but for the bench's run time, and the release run passed
`record`. The project's checks in
it: targets, IR, tile and top scan shift and the four-state check pass;
flat timing fails on one input path by 10.0 ps (below). The hand-off
views of that build read back in both modes (record
`runs/handoff_r14.rst`). Later commits change the last closing stage (3d7cbc6, run r15), the flow and views (from fe4fe87, run r16), and the views' setup and hold values and the last stage's route (from 01c56f2, run r17).

Open at the release:

- `signoff/pending`, `flat_timing` (project check): setup at SS misses by
  10.0 ps on `op_valid` to the issue context gate's fourth clone, timed
  from the mean clock arrival over every register, the tiles' included,
  19.4 ps later than the mean over the top's own registers that the
  constraints, sign-off and the integration notes count budgets from;
  there the path has +9.6 ps. Skew and hold pass at SS and FF.
- `tb/pending`: no rows (the file does not exist).

After the release, commit 3d7cbc6 lets the last closing stage delay the
clock of a gate whose enable check misses its setup margin, while the
gate's registers stay ahead of the top's latest register (run r15, record
`runs/r14_opu_top_close.rst`, section 6). Built in the working folder,
where only the last closing stage and the final stage were redone, the
top ends `SIGNOFF PASS` (setup +31.8 ps at SS, hold +3.5 ps at FF; figures
in `runs/signoff.csv` until r16) and the flat check passes (setup
+14.0 ps, skew 87.2 ps at SS). Release 1.0 is built without this
change; `make signoff` from an empty build folder at 563a7d7 rebuilt r15
with the same figures and `10 passed, 0 failed`. Run r16 followed
(above); its hand-off views differ from the release's in the top's LEF
(obstructions cut back to the L), the Liberty copies' library names and
each input's slew limit, and the GDS's marker layers (record
`runs/r16_tile_ports.rst`, section 6).

## RTL freeze

The RTL was frozen at commit d99065f. An RTL change after it needs a reason
from a report, a review or a failing test. Run r10 gave two: the top RTL now
wires the tiles' scan chains, which the flow chained and the RTL tied, and
the read-out state machine keeps its encoding, so that the RTL comparison
can match it (specification, section 10). The bench, mutants and coverage
pass on the changed RTL.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM simulation model |
| `tb/` | self-checking top-level testbench; `tb/scan` and `tb/xcheck` hold the scan shift and four-state netlist benches |
| `model/` | bit-exact Python reference model and its unit tests |
| `tests/cases/` | vectors and worked values written by the project (`gen_vectors.py` generates the `.hex` files) |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and every stage from floorplan to GDS and the abstracts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification, interface and design review (reStructuredText) |
| `scripts/` | the project's own checks of physical targets, flat timing, IR with the bump model and scan order |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`), run records and layout pictures |

## Tools

The project needs the installed tools of the ASAP7 flow: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout
with its Python module in `$PYTHON_EXE`, Verilator, Icarus Verilog, Python 3
with pytest, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, run by CI:

    make ci

It runs the model's unit tests, the lock, design, bench, mutant and coverage
checks, the tile flow through placement with the early sign-off checks, the
floorplan check and the tile's scan shift, and the top's synthesis with its
early checks, in which the tile is a black box of its RTL's ports. The full sign-off:

    make signoff

It builds both levels from the committed files to GDS and hand-off views
(GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in
`build/handoff/`), runs `signoff` on the tile and then on the top, and runs
the project's checks: `check-targets` (SLVT share, utilization, tile shape,
channels), `check-ir` (top IR with the bump model), `check-flat-timing` (both
netlists with SPEF: setup, hold, skew across the hierarchy, and slew and
capacitance at every leaf pin), `compare-abstract` (the slack through every
tile port with the tiles' Liberty views against flat timing, reported, not
judged), `check-scan-tile`, `check-scan-top` and `check-xprop`. `make check-selftest` and
`make check-sim-selftest` run each check on a bad input. Other targets:

    make opu_tile-gds        tile to GDS
    make opu_top-gds         top to GDS (needs the tile)
    make handoff             hand-off views of both levels in build/handoff
    make handoff-readback    read the hand-off views back as integration does
    make handoff-readback-selftest  the read-back on six bad views
    make bumps               bump feed points of the top from its grid
    make function-top        lock, design and bench checks of the top
    make vectors             regenerate the vectors from the model

`build/` is where every result goes. A stage is redone when the content of its
inputs changes.
