# OPU: FP8 outer-product unit

The OPU is the FP8 outer-product unit of a server CPU core's matrix extension,
on ASAP7 at 900 MHz. Each cycle it multiplies a 16-element E4M3 A vector by a
16-element B vector, accumulates the 256 exact products in fixed point, and at
the end of each interval of 1 to 128 steps adds the scaled sums into one of
eight 16x16 FP32 accumulator tiles held in SRAM. It is built as sixteen
hardened MAC tiles (`opu_tile`) inside an L-shaped top partition (`opu_top`)
with eight 128x64 SRAMs, a read-out port to the core's load-store path and an
APB slave on its own clock.

![Routed top, run r14](runs/img/r14_opu_top_routed.png)

The RTL was frozen at commit d99065f (specification, section 10), and two
changes called for by run r10's reports followed it. Both levels are
signed off: the tile in run r11 (`SIGNOFF PASS`, rebuilt with the same
figures by `make signoff` from clean checkouts at 89fae41, 59c575a and
be7e741) and the top in run r14 (`SIGNOFF PASS`). Run r14 added two
closing stages after the ECO stage, which move clock-leaf drivers to
their registers, delay the top's registers that run ahead of the tiles',
and repair slew, setup and hold on the routed wires (specification,
section 7; record `runs/r14_opu_top_close.rst`). In the released build
the project's flat timing check missed setup by 10.0 ps on one input path;
a change after the release (run r15) clears it, and on the r15 build
sign-off ends `SIGNOFF PASS` at the top and the flat check passes. No
`make signoff` from an empty build folder has run on r15 yet (below).

## Targets and results

The table gives each target of the specification against the latest measured
figure, the run that made it and its commit (runs are listed in
`runs/runs.csv`, with a record of each in `runs/`). Timing is at SS with 5%
OCV and extracted parasitics, as `signoff` times it; the SRAMs have only a
typical view, so paths through them are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, tile | 1.111 ns | setup +14.9 ps, hold +11.7 ps | r11, 5f69ccf | met |
| Core clock, top | 1.111 ns | setup +9.6 ps at SS, hold +3.1 ps at FF, both modes | r14, be7e741 | met |
| APB clock | 4.0 ns | met at the top (flat skew 21.3 ps at SS) | r14, be7e741 | met |
| Skew across the hierarchy | 100 ps | 87.2 ps at SS, 87.1 ps at FF (flat timing, project check; r13 had 116.7 ps at SS) | r14, be7e741 | met |
| Flat timing of both levels | no miss | r14: hold met, setup -10.0 ps on one input path, from the mean arrival over every register; r15: setup +14.0 ps, hold +2.3 ps at FF (project check) | r14, be7e741; r15, 3d7cbc6 | met in r15 |
| Issue rate, 128-step intervals | at least 97% | 100% | bench `workload` | met |
| Whole unit | about 340,000 placed cells | 372,721 (16 x 21,581 + 27,425); sign-off's count over both levels is 326,375 | r11, r14 | 9.6% over (by the sum) |
| Tile utilization and shape | 60%, about 3:1 | 63.9%, 117.18 x 40.50 um (2.89:1) | r11, 5f69ccf | met |
| Outline | tile 4,975 um2, top 163,000 um2 | 4,745.8 um2, 162,379.7 um2 | r11, r14 | met |
| Channels between tiles | 12 um or less | 7.24 to 7.67 um (x), 11.88 to 11.90 um (y) | r13, 4c5af59 | met |
| SLVT share | 28% or less | tile 15.9%, top 7.9%, unit 15.4% | r09, r10 | met |
| Static IR drop | 1% tile, 2% top | tile within 1%; top 1.70% (sign-off `ir`), VDD 1.02% and VSS 1.86% with workload power (project check) | r11, r14 | met |
| Clock pin slew | 60 ps at TT | tile within; top 52.2 ps | r11, r14 | met |
| DRC, LVS (traced), routing | clean | tile clean; top clean | r11, r14 | met |
| Coverage | 90% of lines and branches | 99.8% lines, 95% branches | CI | met |
| Scan shift, four-state reset | every chain, no unknown control output | pass on both final netlists | r09, r10 | met |

Both levels are signed off. In the released build (r14) the project's
flat timing check, which reads both netlists with their SPEF, passed skew
and hold at SS and FF and missed setup by 10.0 ps at SS on one path:
`op_valid` to the fourth clone of the issue context gate. The top's
constraints, its sign-off and the integration notes count input budgets
from the mean clock arrival at the top's registers, where the path had
+9.6 ps; the flat check counts from the mean over every register, the
tiles' included, 19.4 ps later. In r15 the last closing stage delays that
gate's clock, and the flat check passes (setup +14.0 ps). `signoff/pending`
holds no row for the r15 build.

Known weaknesses, besides the open items:

- Two top mutants survive (`tiles_released` stuck at 1, one tile's reset
  stage stuck at 1). The first only moves `op_ready`'s rise after a core
  reset from the fifth cycle to the fourth, which the specification allows;
  the second changes nothing that a port can see. The bench's reset sweeps
  that were added for them are in run record `runs/mutants_r11.rst`.
- The top's LEF abstract blocks its whole bounding box, the notch included,
  on every layer.
- The three Liberty views of each level share one library name, so a tool
  that loads several of them warns (STA-1140).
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
  level along its guides, which r14 did not need (24 nets).
- The top's setup slack at SS is +9.6 ps on that one input path, and its
  hold slack +3.1 ps at FF: little margin for a change of extraction or
  of the tile's views.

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
`runs/handoff_r14.rst`). Later commits change documents only.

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
in `runs/signoff.csv`) and the flat check passes (setup +14.0 ps, skew
87.2 ps at SS). Release 1.0 is built without this change, and no
`make signoff` from an empty build folder has run on it yet.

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
netlists with SPEF, skew across the hierarchy), `check-scan-tile`,
`check-scan-top` and `check-xprop`. `make check-selftest` and
`make check-sim-selftest` run each check on a bad input. Other targets:

    make opu_tile-gds        tile to GDS
    make opu_top-gds         top to GDS (needs the tile)
    make handoff             hand-off views of both levels in build/handoff
    make handoff-readback    read the hand-off views back as integration does
    make bumps               bump feed points of the top from its grid
    make function-top        lock, design and bench checks of the top
    make vectors             regenerate the vectors from the model

`build/` is where every result goes. A stage is redone when the content of its
inputs changes.
