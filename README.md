# OPU: FP8 outer-product unit

The OPU is the FP8 outer-product unit of a server CPU core's matrix extension,
on ASAP7 at 900 MHz. Each cycle it multiplies a 16-element E4M3 A vector by a
16-element B vector, accumulates the 256 exact products in fixed point, and at
the end of each interval of 1 to 128 steps adds the scaled sums into one of
eight 16x16 FP32 accumulator tiles held in SRAM. It is built as sixteen
hardened MAC tiles (`opu_tile`) inside an L-shaped top partition (`opu_top`)
with eight 128x64 SRAMs, a read-out port to the core's load-store path and an
APB slave on its own clock. The specification, the interface and the
integration datasheet are in `doc/`.

![Routed top of release 1.3, run r21](runs/img/r21_opu_top_routed.png)

## Status

ECO 1 adds the status counter OVERFLOWS at APB offset 0x020, which
counts the store write-backs that overflowed to infinity, and holds
`apb_pready` and `apb_pslverr` low in every cycle in which the APB
domain's internal reset is asserted (specification, sections 2.5, 6.3 and
11). Both are made as functional changes of release 1.3's routed top,
with release 1.3's RTL, bench, vectors, model, constraints and flow
frozen (`signoff lock` passes).

- Run r23 laid out both changes as `opu_top_eco1` on release 1.3's levels
  built from an empty folder: `signoff` ended with `SIGNOFF PASS` (30
  checks, `equiv`, `frozen`, `crossings`, `lvs`, `drc`, `slack`, `mutants`
  and the ECO's goals among them), with setup +53.8 ps and hold +5.5 ps.
  The project's checks on the changed top pass, and its views read back
  in both modes. Skew across the hierarchy at FF, 77.2 ps against the
  ECO's allowance of 76.0 ps, stands in `signoff/pending`.
- The patched bench passes every run at seeds 1 to 10 on the patched RTL
  (`make regress-eco1`, 120 of 120), the APB reset sweep among them.

Release 1.4, the ECO built from an empty folder in one `make signoff`,
has not been made; release 1.3 is the signed-off release (record "Run
r23: the APB response in reset, on a build from empty").

Release 1.3 (commit 1830e2a) is signed off at both levels by run r21,
built from an empty folder: `make signoff` ended with `SIGNOFF PASS` for
the tile and the top and every project check passing, `make regress`
included, and `signoff run --release` passed on both levels (record "Run
r21: the bench at every seed; release 1.3"). It carries release 1.2's
clock trees (record "Run r19: clock trees of both levels from the
floorplan") with the buffers for outlying clock pins placed after the
closing stage's skew step, on the RTL of release 1.2. The top has
+56.7 ps of setup and +6.3 ps of hold at sign-off, the registers of both
levels are clocked 397.7 ps after the top's `clk` pin at SS on average,
and the skew across the hierarchy is 85.5 ps at SS against the limit of
100 ps. Every bench run passes at seeds 1 to 10. `signoff/pending` had
no rows at its release. Release 1.3 can end an APB access inside the APB
reset, which ECO 1 mends (section "Release 1.3" below).

Two targets of the clock-tree work stay missed, each after three
attempts in release 1.2: skew across the hierarchy at SS (85.5 ps
against 70 ps) and the top's hold buffers (1,945 against 1,200). The
third, the top's hold margin of +5 ps, is met in release 1.3.

## Targets and results

The table gives each target of the specification against the figures of
run r21, release 1.3, built from an empty folder at commit 1830e2a.
Timing is at SS with 5% OCV and extracted parasitics, as `signoff` times
it; the SRAMs have only a typical view, so paths through them are
estimates. Every run is listed in `runs/runs.csv`, with a record of each
run that decided something in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, tile | 1.111 ns | setup +23.3 ps, hold +9.2 ps | r21, 1830e2a | met |
| Core clock, top | 1.111 ns | setup +56.7 ps at SS, hold +6.3 ps, the worse of SS and FF, both modes | r21, 1830e2a | met |
| APB clock | 4.0 ns | met at the top (flat skew 28.4 ps at SS) | r21, 1830e2a | met |
| Skew across the hierarchy | 100 ps | 85.5 ps at SS, 73.0 ps at FF (flat timing, project check) | r21, 1830e2a | met |
| Flat timing of both levels | no miss; every leaf pin within its slew and capacitance limits | setup +56.7 ps and hold +18.3 ps at SS, hold +6.3 ps at FF, no leaf pin over a limit (project check) | r21, 1830e2a | met |
| Issue rate, 128-step intervals | at least 97% | 100% | bench `workload` | met |
| Whole unit | about 340,000 placed cells | 355,409 (16 x 20,378 + 29,361) | r21, 1830e2a | 4.5% over |
| Tile utilization and shape | 60%, about 3:1 | 60.5%, 117.18 x 40.50 um (2.89:1) | r21, 1830e2a | met |
| Outline | tile 4,975 um2, top 163,000 um2 | 4,745.8 um2, 162,379.7 um2 | r21, 1830e2a | met |
| Channels between tiles | 12 um or less | 7.24 to 7.67 um (x), 11.88 to 11.90 um (y) | r21, 1830e2a | met |
| SLVT share | 28% or less | tile 17.1%, top 12.9%, unit 16.7% (project check) | r21, 1830e2a | met |
| Static IR drop | 1% tile, 2% top | tile within 1% (sign-off `ir`); top VDD 1.01% and VSS 1.84% with workload power (project check) | r21, 1830e2a | met |
| Clock pin slew | 60 ps at TT | within at both levels (sign-off `clocks`) | r21, 1830e2a | met |
| DRC, LVS (traced), routing | clean | clean at both levels | r21, 1830e2a | met |
| Coverage | 90% of lines and branches | top 99.8% of lines and 95% of branches, tile 100% and 93.75% | r21, 1830e2a | met |
| Scan shift, four-state reset | every chain, no unknown control output | pass on both final netlists: the tile's 4 chains of 572 and the top's 17 chains, and the four-state check | r21, 1830e2a | met |

## ECO 1 targets (run r23)

The table gives the ECO's own targets (specification, section 11.4)
against run r23, both changes on release 1.3's levels built from an empty
folder. Where `signoff` reports the figure it is a goal of
`signoff/opu_top_eco1.toml`; the others are the project's checks on the
changed top.

| Target | Specification | Measured | State |
|---|---|---|---|
| `cells_moved` | 0 | 0 | met |
| `cells_removed` | only dead gates of the changed cones, listed under `except` | 17, the 17 listed gates | met |
| `cells_added` | 600 or fewer | 311 (288 of the change, 23 from the repairs) | met |
| `nets_rerouted`, new nets included | 900 or fewer | 844 | met |
| Sign-off | `SIGNOFF PASS` for `opu_top_eco1`; release 1.3's levels still passing with r21's figures | `SIGNOFF PASS` (30 checks); the rebuilt tile and top pass with r21's figures | met |
| Setup at sign-off | +30 ps at SS, both modes | +53.8 ps | met |
| Hold at sign-off | +5 ps at SS and FF, both modes | +5.5 ps, the worse of SS and FF | met |
| Flat timing | setup +30 ps at SS, hold +5 ps at SS and FF | setup +53.8 ps, hold +15.5 ps at SS, hold +5.5 ps at FF (project check) | met |
| Skew across the hierarchy | 88.5 ps at SS, 76.0 ps at FF (release 1.3 + 3 ps) | 86.9 ps at SS (369.7 to 456.6 ps), 77.2 ps at FF (project check) | SS met; FF missed by 1.2 ps after two attempts (r22 gave 89.6 and 79.1 ps), listed in `signoff/pending` |
| Workload power at TT | 122.98 mW (release 1.3 + 1%) | 121.76 mW | met |
| Bench on the patched copy | every run at seeds 1 to 10, 90% of lines and branches, every new mutant killed | 120 of 120 runs; lines 99.8%, branches 96.8%; the drawn mutant in the APB gate is killed | met but for one hand mutant of OVERFLOWS judged equivalent (run r22) |

Run r22 laid out OVERFLOWS alone and missed the hold goal (+4.6 ps at FF)
and the skew allowance at both corners (record "Run r22: ECO 1, the
overflow counter on release 1.3's routed top").

## Clock trees (runs r19 to r21)

Run r19 replaced the stock tree builder's trees with structures built by
query from the floorplan (`flow/opu_tile/cts.tcl`, `flow/opu_top/cts.tcl`,
described in the specification's section on modes and clocks), and
releases 1.2 and 1.3 carry them. In the tile, a root at the clock pin drives
eight taps on the long axis, each clock gate drives its own registers
from their centroid, and free registers hang on leaf buffers by their
tap. In the top, a trunk runs from the port along the two tile channels,
each tile pin joins the stretch that passes it, and the top's registers
share one register root that carries their common delay. The cells of
both levels' tree stages are SLVT, and the delay buffers that the closing
stages add on the top's clock paths are RVT BUFx4. Each tree is judged at its tree stage from a
latency table (`reports/cts_latency*.rpt`, written again on the routed
level as `final_latency.rpt`, and since release 1.3 on the global route
as `global_route_latency.rpt`). The table below gives the targets of this
work against release 1.1 (r18), release 1.2 (built from empty in run r20,
whose figures equal r19's) and release 1.3 (built from empty in run r21);
insertion and skew are the flat check's, midway between early and late
arrival, unless marked late.

| Item | Release 1.1 | Target | Release 1.2 | Release 1.3 | State |
|---|---|---|---|---|---|
| Insertion at the registers of both levels from the top's `clk`, mean at SS | 634.4 ps | 520 ps or less | 396.9 ps | 397.7 ps | met |
| Tile's own insertion, pin to registers, at SS | 301 to 355 ps (view) | 220 ps or less | 124.2 to 151.8 ps late on the routed tile | the same tile | met |
| Skew across the hierarchy, SS and FF | 79.7, 81.7 ps | 70 ps or less at both | 93.0, 70.8 ps | 85.5, 73.0 ps | missed after three attempts |
| Hold buffers in the top, all stages | 2,130 cells named `hold*` (2,120 HB4xp67), 542 on input port nets | 1,200 or fewer | 1,934, 539 on input port nets | 1,945, 539 on input port nets | missed after three attempts |
| Setup slack at SS: tile, top, flat | +14.9, +38.2, +18.3 ps | no worse | +23.3, +53.2, +53.2 ps | +23.3, +56.7, +56.7 ps | met |
| Hold slack, worse of SS and FF: tile, top | +11.7, +5.1 ps | +5 ps or more at both | +9.2, +3.3 ps | +9.2, +6.3 ps | met in release 1.3, at the fourth attempt |
| Workload power at TT: top (with tiles and SRAMs), tile | 139.64, 5.81 mW | lower | 121.75, 4.69 mW | 121.76, 4.69 mW | met |
| Clock network's share of that power: top's own, tile | 3.07 of 139.64 mW, 1.78 of 5.81 mW | stated | 3.29 of 121.75 mW, 0.71 of 4.69 mW | 3.30 of 121.76 mW, 0.71 of 4.69 mW | stated |

The attempts on the three targets that release 1.2 missed (the records of
runs r19, r20 and r21):

- Skew at SS. (1) r19's tree: 93.0 ps, set by the top's register tree,
  one of whose nets spans 60 x 70 um round the SRAM columns with 52 fF of
  routed wire. (2) The top's near registers split into regions that no
  SRAM column crosses, each with its own root: 71.6 ps at SS and 85.1 ps
  at FF at global route (r19's tree: 75.8 and 73.5 ps there). (3) Those
  regions balanced once more on a global route of the tree stage: 68.1
  and 77.8 ps at global route. Neither trial met the latency table, so
  neither was routed. What limits it: the far tiles are reached over
  100 um stretches of trunk, whose wire delay changes little from SS to
  FF, and the near ones through delay buffers, whose delay falls by about
  half, so balancing at SS leaves FF apart; and the placement estimate
  misses the router's detours, so a tree balanced on it spreads once
  routed.
- Hold buffers. (1) r19's tree: 1,934, of which 539 stand on input port
  nets (about one a bit of `op_a`, `op_b` and `op_scale`, whose minimum
  input delay of 0 ps counts from the registers' mean arrival) and 696
  were added by the closing stage after the ECO stage's full route. (2)
  The gates that capture input ports clocked 40 ps early, and the gates
  of their straight copies earlier still: the port nets kept 534 at
  global route and the spread rose to 122 ps. (3) The regions of the
  skew attempts: 810 at global route against r19's 1,037, with the
  closing stage's additions still ahead, so not routed.
- The top's hold margin. (1) r19: +3.3 ps at FF, on a scan hop from
  `issue_b[93]` to `drain_group[11]`. (2) The last stage repairing hold
  to +8 ps: +3.3 ps again, and setup fell to +14.0 ps. (3) The buffers
  for outlying clock pins moved ahead of the closing stage's route, and
  the last stage repairing to +8 ps with a 30 ps setup floor: hold
  +9.8 ps and setup +44.8 ps, but the closing stage's skew step then
  delayed ten registers that looked early, and the register spread rose
  to 137.6 ps. (4) The buffers placed after the skew step (commit
  dfa6828), released in 1.3: the last stage ended at setup +56.7 ps and
  hold +9.1 ps, and sign-off gave hold +6.3 ps, as did the flat check at
  FF, with the skew at SS down from 93.0 to 85.5 ps.

## Known weaknesses

- Release 1.4 (ECO 1 built from an empty folder in one `make signoff`)
  has not been made. Run r23 built release 1.3's levels from an empty
  folder and ran the ECO's stages after them in the same folder, and one
  stopped route session of the ECO was started again by hand with the
  command that the stage gives itself (record of run r23, section 7).
- `signoff` drew no mutant inside OVERFLOWS' new RTL in three draws (the
  default and seeds 2 and 3, run r22). Its draw on the APB gate found a
  mutant that the first APB reset sweep missed, which the sweep's error
  responses now kill (record of run r23, section 3). Twenty mutants of the new lines were made by
  hand in a scratch copy and run on the bench; 19 failed the `overflows`
  run, and the twentieth (the near-path mask taken out of the lane's
  far-path overflow flag) was judged equivalent by reading, since the near
  path cannot reach the top exponent, and not proved by a tool.
- A subnormal stored value cannot arise in the store, so that row of the
  counting rule is checked only by the bench's arithmetic table and the
  vectors. The bench's reads of 0x014 and 0x020 "back to back" have one
  idle APB cycle between them.
- ECO 1's detailed routes stop on pins without an access point
  (`DRT-1231`): in run r23 the first round at
  `g_lane[2].u_lane.s4_big_exponent[3]/SE` and then
  `g_lane[2].u_lane.s5_far_round_up/D`, and the second at
  `g_lane[0].u_lane.s5_far_fraction[14]/SE`. Each stop goes on in a new
  session with the nets of that cell and its neighbours removed too. The
  second round's slew repair after hold stops on `RSZ-0074` and is left to
  the stage's report and to sign-off. The new registers' clocks are
  reported before routing on placement estimates only.
- Two top mutants survive (`tiles_released` stuck at 1, one tile's reset
  stage stuck at 1), and the tile's own draw leaves four (the reset values
  of a local sum and of a shadow sum, the local sum's gate not opened by
  reset, and the tile's reset stage). None is visible at a port of the
  top: `op_ready`'s rise after a core reset may come in the fourth or
  fifth cycle, every interval after a reset restarts the local sums, and
  the drain reads a shadow only after its capture (records "Run r11:
  bench and mutants on the changed RTL" and "Tile mutants: survivors of
  the tile's draw"). No test therefore tells apart whether the MAC cells'
  clock gates open during reset, which design review finding R3 asks for.
- The tiles' Liberty views hold scalar setup and hold values and one
  clock-to-output table for the early and the late path, written from the
  max analysis. Each setup and hold value carries the derates and, for
  setup, the 160 ps slew limit. On release 1.3, with a port's slack taken
  from the worst path through it (`make compare-abstract` since commit
  a1f36b5, after the release commit), the views are optimistic at setup
  by at most 6.2 ps (`scan_out`) and 1.3 ps elsewhere, and for hold on
  the drain chain by up to 19.7 ps at SS and 11.5 ps at FF, from the
  single clock-to-output arc, and by 21.1 ps on a scan input (record of
  run r21, section 5). The release's own comparison, which read the pins'
  slack property, gave 29.2 ps of setup on the chain, which was another
  path's reconvergence credit. The tiles' views are written at 20 ps of clock slew where the
  top delivers up to 47.7 ps (record of run r19, section 5). The flat
  check times those paths as built.
- With equal inputs and thread counts, a build from empty of c2d4241 on
  another machine matched this one up to the top's tree and differed from
  its global route on (setup -0.6 against -6.4 ps there); its last stage
  then stopped (record of run r18, section 3). Masking FMA and AVX2 from
  glibc's math routines, a smaller CPU count and another heap reuse all
  gave this machine's result (record of run r19, section 6). A build from
  empty of release 1.2 (51a6bce) on a second machine gave every figure of
  run r20, up to both sign-offs and the release runs (record of run r20,
  section 6), so the difference was seen at c2d4241 and not at 51a6bce.
  Its cause is not traced.
- The earlier stages put the input ports' hold buffers at the pins, packed
  beside the notch edge's 0.2 um pin pitch (542 of them in r18). The last
  stage leaves port nets as routed, so a miss on a port net after the
  closing stage is left to sign-off.
- A route of the last stage that stops on `DRT-1231` or `DRT-0206` goes on
  in a new session. After `DRT-1231` this was seen to finish on r16's
  database; after `DRT-0206` it was started on a trial and stopped by hand
  before its route ended. Neither stop occurred in r18.
- The top's hold margin is +6.3 ps at sign-off and flat at FF in release
  1.3, 1.3 ps above the specification's +5 ps (release 1.2: +3.3 ps).
  Setup has +56.7 ps at sign-off and flat at SS.
- `make regress` runs every bench run on the RTL at seeds 1 to 10; the
  gate-level simulations of sign-off run the design files' seed 1 only.
- The tile keeps a shared tie cell for its constant inputs (it is signed
  off with it); only the top gives each load its own.
- The last stage's copy of a clock gate's enable logic is a local repair
  of the placement; the enable logic's placement itself is not
  constrained.
- The hand-off copies of the Liberty views carry the corner in their
  library name; the build's views, which sign-off and the top's flow read,
  share one name, so a tool that loads several warns (STA-1140).
- The hand-off read-back, in plain OpenSTA, finds 8,281 endpoints without
  a check in mode shift, because OpenSTA passes no rising edge through a
  clock gate whose test enable is held at 1. Sign-off times those
  registers; an integrator's own shift timing must allow for it.
- The top's global route converges only with M3 left out of its estimate
  in the two outer margins (record r13), and the top is routed again in
  full after the global-route stage's hold repair, since the incremental
  reroute did not end in 35 minutes.
- The closing stage judges skew from estimates: a register's midway
  arrival is taken as 0.936 of its late arrival at SS and 1/0.95 of its
  early one at FF, ratios read on the routed r13 top. Each estimate errs
  low, so a register is delayed rather than missed; the flat check
  measures the result.
- In release 1.3 the top holds 29,361 placed cells, 1,945 of them hold
  buffers (539 on input port nets), and the unit 355,409, 4.5% over the
  requirement's figure of about 340,000 (release 1.2: 29,348 with 1,934,
  and 355,396).
- The registers of both levels spread over 98.9 ps at SS (late, latency
  table of the routed top) in release 1.3, against 59.3 ps on the tree
  stage's table and 75.8 ps on the global route's, and the tree builder
  adds 364 dummy loads to the top's trees (record of run r19, section 8).
  The flow writes the global route's table since release 1.3. It comes
  closer to the routed spread than the tree stage's, but is still 23 ps
  short of it at SS.

## Use

The project needs the installed tools of the ASAP7 flow: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout
with its Python module in `$PYTHON_EXE`, Verilator, Icarus Verilog, Python 3
with pytest, the `z3` solver (ECO 1's cone comparison), `patch`, and the
`signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, run by CI:

    make ci

It runs the model's unit tests, the run tables' check, the bench
regression (`make regress`: every bench run on the RTL at seeds 1 to 10,
built with Verilator as sign-off builds it), the lock, design and bench
checks of both levels, the lock, design, bench, mutant and coverage checks
of ECO 1's patched copy (`make eco1-function`), the tile's coverage, the
tile flow through placement with
the early sign-off checks, the floorplan check and the tile's scan shift,
and the top's synthesis with its early checks, in which the tile is a
black box of its RTL's ports. Release 1.3's RTL and bench are frozen, so
CI leaves the top's own mutant and coverage runs to `make signoff`, which
runs them in the top's full sign-off. The full sign-off:

    make signoff

It builds both levels from the committed files to GDS and hand-off views,
runs `signoff` on the tile and then on the top, and runs the project's
checks: `check-targets` (SLVT share, utilization, tile shape, channels),
`check-ir` (top IR with the bump model), `check-flat-timing` (both netlists
with SPEF: setup, hold, skew across the hierarchy, and slew and capacitance
at every leaf pin), `compare-abstract` (the tiles' views against flat
timing at every tile port, reported, not judged), `check-scan-tile`,
`check-scan-top`, `check-xprop` and `regress`. It then makes ECO 1 on
the release's routed top (`eco/`: the patches, the cone comparison, the
layout change in two repair and route rounds), writes its views, runs
`signoff` on `opu_top_eco1`, and runs the same checks on the changed top
and the patched copy (`check-targets-eco1`, `check-ir-eco1`,
`check-flat-timing-eco1`, `check-scan-top-eco1`, `check-xprop-eco1`,
`regress-eco1`). `make check-selftest` and
`make check-sim-selftest` run each check on a bad input. Other targets:

    make opu_tile-gds        tile to GDS
    make opu_top-gds         top to GDS (needs the tile)
    make handoff             hand-off views of both levels in build/handoff
    make handoff-readback    read the hand-off views back as integration does
    make bumps               bump feed points of the top from its grid
    make function-top        lock, design and bench checks of the top
    make eco1-source         ECO 1's patched copy in build/eco1/src
    make opu_top_eco1-gds    ECO 1 on the release's routed top, to GDS
    make opu_top_eco1-views  hand-off views of the changed top in build/handoff_eco1
    make vectors             regenerate the vectors from the model

Every result goes to `build/`. Each stage is keyed on the content of every
file that it reads: its scripts, the constraints, the stage before it, for
the top the tile's LEF and views, and the kit's views and scripts with
the tools' versions. A stage is redone when that content changes, so a
build carried through several commits gives what a build from an empty
folder gives.

## Releases

### Release 1.4 (ECO 1), not yet made

Release 1.4 is to be release 1.3 with ECO 1: the tile and the top of
release 1.3 unchanged and signed off as before, and the changed top
`opu_top_eco1` built by the ECO's scripts on the release's routed top,
all from an empty folder in one `make signoff` at its commit, with
`signoff run --release` on all three configurations, `signoff lock`, and
the changed top's views read back in both modes. That build has not been
run. Run r23 came closest: release 1.3's levels were built from an empty
folder and signed off again with r21's figures, and the ECO's stages,
`signoff` (`SIGNOFF PASS`), the project's checks and the read-back of the
changed top's views followed in the same folder, with one route session
started again by hand (table "ECO 1 targets (run r23)" and the record
"Run r23: the APB response in reset, on a build from empty").

### Release 1.3

Release 1.3 is commit 1830e2a, signed off in run r21 (record of run r21,
section 4): release 1.2's RTL and clock trees, with the buffers for
outlying clock pins placed after the closing stage's skew step, the bench
passing at every seed, and the latency table written at global route. In
a clone whose build folder started empty, `make signoff` ran once, at 8
threads and without a stop, and ended `12 passed, 0 failed` in 167
minutes, `make regress` among its steps (110 runs passed). `signoff run
--release` passed on both levels, each in its own folder:

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`make handoff` and `make handoff-readback` passed in both modes (func and
shift). The top's figures were then recorded in a sign-off run of their
own. Open at the release: no row in `signoff/pending`; the two
missed targets of the clock-tree work and the known weaknesses above.

Release 1.3 has a fault at the APB port. Any access whose answer,
`apb_pslverr` included, is loaded at the edge that asserts the APB
domain's internal reset ends in the first cycle of that reset: a valid
write of LENGTH or MODE or a counter read ends OKAY while the reset
returns LENGTH and MODE to their defaults, and a refused access ends with
`apb_pslverr`. `apb_pready` can be high in that cycle without an access
(the master has dropped `apb_psel`), and at power-up, with both resets
low from the start, in the cycle from the second `apb_clk` edge, since
the response registers load from the unknown state before the reset
reaches them. This breaks the rule that no port accepts a transfer while
the logic behind it is in reset (specification, section 6.3). Its bench
does not show it. ECO 1 holds both outputs low while that reset is
asserted, which meets the rule in all these cases; its bench sweeps the
reset across the accesses above (record "Run r23: the APB response in
reset, on a build from empty"). Release 1.3 itself is not changed.

### Release 1.2

Release 1.2 is commit 51a6bce, signed off in run r20 (record of run r20,
section 4): the clock trees of run r19 on
release 1.1's RTL, testbench and limits. In a clone whose build folder
started empty, `make signoff` was started at 51a6bce; it was stopped
twice by hand while other runs shared the machine (once in the top's
detailed route, once in its ECO stage) and started again in the same
folder, where each stage whose output was missing was redone from its
inputs and none else. It ended `11 passed, 0 failed`, and `signoff run
--release` passed on both levels:

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`make handoff` and `make handoff-readback` passed in both modes (func and
shift). Open at the release: no row in `signoff/pending`; the three
missed targets of the clock-tree work and the known weaknesses above.

### Release 1.1

Release 1.1 is commit f0f4d73, signed off in run r18 (record "Run r18: both levels from
an empty build"). In a clone whose build folder started
empty, `make signoff` built both levels and ended `11 passed, 0 failed`.
The first attempt in that clone was disturbed at the top's synthesis by a
second make in the same folder, so the top's folder was emptied, the top
built again with `make opu_top-views`, and `make signoff` run again in
full without redoing the tile's stages. `signoff run --release` then
passed on both levels. The top's first release run, started while `make
signoff` rewrote the tile's sign-off report, failed for want of that
report and was run again (record, section 5):

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`make handoff` and `make handoff-readback` passed in both modes (func and
shift). Open at the release: no row in `signoff/pending`; the known
weaknesses above.

### Release 1.0

Release 1.0 is commit 35ed7ea: the tile of run r11 and the top of run
r14 (setup +9.6 ps at SS, hold +3.1 ps at FF, 139.1 mW on the workload).
In a clone whose build folder started empty, `make signoff` built both
levels (first at 59c575a, then at be7e741, which added the closing
stages; each stage was redone where its inputs' content changed), and
`signoff run --release` then passed on both levels at 35ed7ea, whose
built files are those of be7e741:

    SIGNOFF PASS opu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures were recorded (`--record`) from a build of the same
commit's stages in the working folder, since `runs/signoff.csv` still
held r13's. The hand-off views read back in both modes (record "Hand-off read-back for run
r14"). Open at the release: the flat check missed
setup at SS by 10.0 ps on `op_valid` to the issue context gate's fourth
clone (`signoff/pending`, `flat_timing`), timed from the mean clock
arrival over every register, the tiles' included; against the top's own
registers, from which the constraints and sign-off count budgets, the
path had +9.6 ps. Runs r15 to r17 cleared it and the misses that the
flat check found after it (records of runs r14, r16
and r17).
