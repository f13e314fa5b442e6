# Cerussite-RAST

Cerussite-RAST is the rasterizer of a maskless fan-out panel writer, built in
ASAP7 for 1.125 GHz. The host streams die-relative triangle vertices over a
64-bit valid/ready link. The top level moves each vertex into panel
coordinates with its die's offset and rotation from an APB-loaded table, and
bins each triangle to eight identical hardened partitions, which own every
eighth 64 x 64 pixel tile column. Each partition keeps a ping-pong triangle
list in two 256 x 128 SRAMs, walks every triangle one 8 x 8 block per cycle,
ORs the coverage into one of two 64 x 64 two-port SRAMs, and streams finished
tiles to its serializer lane, 64 pixels a cycle. The design has one top
level, eight copies of the partition and 32 SRAMs.

![placed top](runs/rast_top_placed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The runs and their
records are in [runs/](runs/README.rst).

## Status

**Not signed off.** Both levels are synthesized and placed at 0.888 ns. Clock
trees, routing, GDS and the full sign-off run are open.

| target | limit | measured | run |
|---|---|---|---|
| clock | 0.888 ns (1.125 GHz) at SS | see below | |
| partition placed WNS / TNS at SS | no worse than -44 ps | -23.1 / -382.0 ps | runs/part-place-1.rst |
| top placed WNS / TNS at SS | no worse than -44 ps | -7.3 / -13.9 ps (interim partition views, estimate) | runs/top-place-1.rst |
| fill rate, full load | at least 0.98 blocks a cycle | 0.9923 | bench `test=full_load` |
| partition cells (synthesis) | about 27,000 | 22,936 at `BLOCK_COLS` = 8 | runs/sizing.rst |
| top cells (synthesis) | about 17,000 | 26,582 | runs/sizing.rst |
| SLVT share | at most 32% of cells | partition 12.7% placed, top 4.5% placed | |
| partition utilization of the L | 54% routed | 50.5% placed | runs/part-place-1.rst |
| setup and hold uncertainty | 27 ps and 8 ps | in every SDC | |
| vertex, APB and lane budgets | 400 ps, 5 ns, 310 ps lane setup | in the SDC and lane view | |
| static IR drop | 3% at 1.25 x full load | not run | |
| idle standard-cell power | at most 15% of full load | not run | |
| two busy, six idle | at most 42% of full load | not run | |

Figures come from the runs named, on commit recorded in each run record.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, Python 3 with
NumPy and pytest, and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `make cases` | regenerates the bench cases from the reference model |
| `make test-model` | runs the reference model's tests |
| `make bench` / `make bench4` | runs the twelve bench runs in the two-state and four-state simulators |
| `make part-place` | synthesizes and places the partition |
| `make top-place` | synthesizes and places the top |
| `make ci` | the CI checks |

The test command, which CI runs, is:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` on the
partition and `lock,design,bench` on the top, the partition's flow through
placement with the project's flow and floorplan checks (each also on a bad
input that must fail), equivalence of the placed partition netlist with the
RTL, and `signoff run --early` on both levels.

## Layout

```
rtl/          RTL: common wrappers, partition, top
tb/           testbench and unit benches
sim/          behavioral models of the SRAMs and the lane
model/        reference model and case generator
tests/        model tests and test inputs (tests/cases)
constraints/  SDC by level and mode
flow/         floorplan, pins, power grid, scan and clock hooks, by level
views/        the lane's black-box views and their generator
scripts/      the project's own checks
signoff/      sign-off configurations and locked limits
designs/      design descriptions for sign-off
tools/        everything tied to a particular tool
doc/          specification, interface, review, integration notes
runs/         run table, records and layout pictures
```
