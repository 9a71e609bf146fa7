# OPU: FP8 outer-product unit

The OPU is the FP8 outer-product unit of a server CPU core's matrix extension,
on ASAP7 at 900 MHz. Each cycle it multiplies a 16-element E4M3 A vector by a
16-element B vector, accumulates the 256 exact products in fixed point, and at
the end of each interval of 1 to 128 steps adds the scaled sums into one of
eight 16x16 FP32 accumulator tiles held in SRAM. It is built as sixteen
hardened MAC tiles (`opu_tile`) inside an L-shaped top partition (`opu_top`)
with eight 128x64 SRAMs, a read-out port to the core's load-store path and an
APB slave on its own clock.

![Placed top, run r06](runs/img/r06_opu_top_placed.png)

The design is **not signed off**. It has been placed at both levels; clock
trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it (runs are listed in `runs/runs.csv`). Timing
figures are placed, at SS with 5% OCV and 35 ps uncertainty, ideal clocks and
estimated wires, so they are estimates until extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.111 ns | tile WNS +46.3 ps, top WNS +53.2 ps (placed) | r05, r06 |
| APB clock | 4.0 ns | met at placement | r06 |
| Issue rate, 128-step intervals | at least 97% | 100% (3,840 of 3,840 cycles) | bench `workload` |
| Tile size | about 20,000 cells | 20,577 synthesized, 19,915 placed | r05 |
| Top size (own) | about 18,000 cells | 20,719 synthesized, 22,019 placed | r06 |
| Whole unit | about 340,000 placed cells | 340,659 (16 x 19,915 + 22,019) | r05, r06 |
| Tile utilization and shape | 60%, about 3:1 | 59.6%, core 115.0 x 38.3 um (3.0:1) | r05 |
| Top outline | L, notch a quarter at the NE corner | 775.0 x 209.5 um, notch 387.5 x 104.8 um | r06 |
| Channels between tiles | 12 um or less | 11.99 um (x), 11.88 um (y) | r06 |
| SLVT share | 28% or less | tile 16.7%, top 8.7% | r05, r06 |
| Hold at SS and FF, skew, IR drop, DRC, LVS | as specified | not run yet | |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM simulation model |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its unit tests |
| `tests/cases/` | vectors and worked values written by the project (`gen_vectors.py` generates the `.hex` files) |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the floorplan, power grid, scan and placement stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed tools of the ASAP7 flow: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, run by CI:

    make ci

It runs the model's unit tests, the lock, design and bench checks of both
levels, the mutant check of the top, the tile flow through placement with the
early sign-off checks and the floorplan check, and the top's synthesis with
its early checks. Other targets:

    make opu_tile-place      tile through detailed placement
    make opu_top-place       top through detailed placement (needs the tile)
    make function-top        lock, design and bench checks of the top
    make vectors             regenerate the vectors from the model

`build/` is where every result goes. A stage is redone when the content of its
inputs changes.
