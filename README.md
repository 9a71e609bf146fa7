# OPU: FP8 outer-product unit

The OPU is the FP8 outer-product unit of a server CPU core's matrix extension,
on ASAP7 at 900 MHz. Each cycle it multiplies a 16-element E4M3 A vector by a
16-element B vector, accumulates the 256 exact products in fixed point, and at
the end of each interval of 1 to 128 steps adds the scaled sums into one of
eight 16x16 FP32 accumulator tiles held in SRAM. It is built as sixteen
hardened MAC tiles (`opu_tile`) inside an L-shaped top partition (`opu_top`)
with eight 128x64 SRAMs, a read-out port to the core's load-store path and an
APB slave on its own clock.

![Routed top, run r16](runs/img/r16_opu_top_routed.png)

The RTL was frozen at commit d99065f (specification, section 10), and two
changes called for by run r10's reports followed it. The tile is signed
off in run r11 (`SIGNOFF PASS`, rebuilt with the same figures by every
`make signoff` since). The top was signed off in run r15: `make signoff`
from an empty build folder at 563a7d7 ended `10 passed, 0 failed`, with
`SIGNOFF PASS` at both levels and every project check passing (record
`runs/r14_opu_top_close.rst`, section 6). The committed flow builds run
r16, whose top is open on one routing marker at sign-off and on two
paths into the tiles in the project's flat check (below and
`signoff/pending`; record `runs/r16_tile_ports.rst`).

Run r16 answers a comparison of the tiles' Liberty views with flat
timing at every tile port. On r15 the views were optimistic by up to
142.5 ps, because the top drove 1,008 tile input pins above the kit's
320 ps slew limit (788 ps on the A and B broadcasts, 1,348 ps on one tie
net across the die), which neither the views nor sign-off limited. The
views now carry that limit on every input, the top gives each constant
input its own tie cell, the flat check judges slew and capacitance at
every leaf pin, and two closing steps followed from the rebuilt top: an
SRAM far from an ungated clock leaf gets its own clock buffer, and a
clock gate whose enable check still misses gets a copy of its enable
logic at its place (specification, section 7). In r16's sign-off the
top passed every check but `routing`, which found one M4 spacing marker
between `issue_b[118]` and an obstruction at the notch edge (387.474,
131.964 um), left by the last stage's full reroute (`SIGNOFF FAIL
opu_top: 29 passed; failed: routing`). Its figures lie within 2% of r15's
recorded ones (`record` passed): setup +27.5 ps at SS, hold +6.7 ps, and
139.19 mW on the workload.

## Targets and results

The table gives each target of the specification against the latest measured
figure, the run that made it and its commit (runs are listed in
`runs/runs.csv`, with a record of each in `runs/`). Timing is at SS with 5%
OCV and extracted parasitics, as `signoff` times it; the SRAMs have only a
typical view, so paths through them are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, tile | 1.111 ns | setup +14.9 ps, hold +11.7 ps | r11, 5f69ccf | met |
| Core clock, top | 1.111 ns | setup +27.5 ps at SS, hold +6.7 ps, the worse of SS and FF, both modes | r16, 3c63ead | met |
| APB clock | 4.0 ns | met at the top (flat skew 21.9 ps at SS) | r16, 3c63ead | met |
| Skew across the hierarchy | 100 ps | 87.6 ps at SS, 85.4 ps at FF (flat timing, project check; r13 had 116.7 ps at SS) | r16, 3c63ead | met |
| Flat timing of both levels | no miss; every leaf pin within its slew and capacitance limits | r16: no leaf pin over a limit (r15 had 1,008 tile pins over the slew limit), setup -10.0 ps at SS (`scan_in[14]` into tile 14, mode func), hold -4.0 ps at FF (`drain_sel` into tile 7); r15: setup +14.0 ps, hold +2.3 ps (project check) | r16, 3c63ead; r15, 563a7d7 | open in r16 |
| Issue rate, 128-step intervals | at least 97% | 100% | bench `workload` | met |
| Whole unit | about 340,000 placed cells | 373,527 (16 x 21,581 + 28,231) | r11, r16 | 9.9% over |
| Tile utilization and shape | 60%, about 3:1 | 63.9%, 117.18 x 40.50 um (2.89:1) | r11, 5f69ccf | met |
| Outline | tile 4,975 um2, top 163,000 um2 | 4,745.8 um2, 162,379.7 um2 | r11, r16 | met |
| Channels between tiles | 12 um or less | 7.24 to 7.67 um (x), 11.88 to 11.90 um (y) | r13, 4c5af59 | met |
| SLVT share | 28% or less | tile 15.7%, top 9.4%, unit 15.2% (project check) | r11, r16 | met |
| Static IR drop | 1% tile, 2% top | tile within 1%; top VDD 1.03% and VSS 1.86% with workload power (project check), sign-off `ir` passed | r11, r16 | met |
| Clock pin slew | 60 ps at TT | tile within; top within (sign-off `clocks`) | r11, r16 | met |
| DRC, LVS (traced), routing | clean | tile clean; top DRC and LVS clean, routing one M4 spacing marker (r16; clean in r15) | r11, r16 | open (routing) |
| Coverage | 90% of lines and branches | 99.8% lines, 95% branches | CI | met |
| Scan shift, four-state reset | every chain, no unknown control output | pass on both final netlists | r09, r10 | met |

The top's open items in r16 stand in `signoff/pending`. The flat check
on r16 passed slew, capacitance and skew (87.6 ps at SS, 85.4 ps at FF)
and missed setup by 10.0 ps and hold by 4.0 ps on two paths into the
tiles, where the views are optimistic (`make compare-abstract`: up to
73.6 ps of setup at `scan_in` and 15.5 ps of hold at FF at `drain_sel`),
so the top's sign-off passed them. The flat check reads both netlists with their SPEF and counts input budgets
from the mean clock arrival over every register, the tiles' included;
the top's constraints, its sign-off and the integration notes count them
from the mean over the top's own registers. On the release's build (r14)
the flat check missed setup by 10.0 ps on `op_valid` to the issue context
gate's fourth clone, which r15 cleared, and on r15 it found 1,008 tile
pins over the slew limit, which r16 cleared.

Known weaknesses, besides the open items:

- Two top mutants survive (`tiles_released` stuck at 1, one tile's reset
  stage stuck at 1). The first only moves `op_ready`'s rise after a core
  reset from the fifth cycle to the fourth, which the specification allows;
  the second changes nothing that a port can see. The bench's reset sweeps
  that were added for them are in run record `runs/mutants_r11.rst`.
- The tiles' Liberty views hold scalar setup and hold values, written at
  an ideal input slew. Within the 320 ps limit that they now carry, the
  extra delay of a tile's first cell at the top's slew is missing from
  them: on r16 they were optimistic by up to 93.5 ps of setup and
  74.9 ps of hold against flat timing (`make compare-abstract`). The
  top's sign-off times the top through them; the flat check covers the
  difference.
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
  the last stage routes only the nets that it changed. On a trial with
  637 changed nets that incremental route stopped with a broken port net
  (`DRT-0206`); the last stage then falls back to a route of the whole
  level along its guides, which r14 did not need (24 nets). In r16 the
  incremental route stopped with `DRT-1231` (a pin without an access
  point), and the full route that followed left 211 markers in the
  router's own report, which the stage does not check; sign-off's
  routing check found one spacing marker (`signoff/pending`).
- The top's setup slack at SS is +27.5 ps and its hold slack +6.7 ps
  (r16): little margin for a change of extraction or of the tile's views.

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
`runs/handoff_r14.rst`). Later commits change the last closing stage (3d7cbc6, run r15) and the flow and views (from fe4fe87, run r16).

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
