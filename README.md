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

**Not signed off.** The partition `rast_part` gives SIGNOFF PASS on its own
(runs/part-signoff-1.rst). The top `rast_top` is placed with unit fences and
has its clock structure. Its global route, after the repairs, leaves 12
overflow markers in the channel beside the register block, and setup misses
only on eight partition scan outputs (runs/top-route-1.rst). It has no
routed layout, GDS or sign-off run yet, and the top's power targets are
missed. Open items are listed in
[signoff/pending](signoff/pending). The RTL is not frozen: the top's power
fixes still change it.

| target | limit | measured | run |
|---|---|---|---|
| clock | 0.888 ns (1.125 GHz) at SS, 0.63 V, 100 C | partition setup +23.1 ps, hold +9.2 ps at FF; top at global route -53.5 ps (eight partition scan outputs), hold +10.2 ps at FF, estimated parasitics | runs/part-signoff-1.rst, runs/top-route-1.rst |
| setup and hold uncertainty | 27 ps and 8 ps | in every SDC, held by sign-off's sdc check | runs/part-signoff-1.rst |
| vertex, APB and lane budgets | 400 ps, 5 ns, 310 ps lane setup | in the SDC and the lane view; top timing not signed off | |
| fill rate, full load | at least 0.98 blocks a cycle | 0.9923 | bench `test=full_load` |
| SLVT share | at most 32% of cells | partition 15.9% routed, top 12.9% after its clock tree | runs/part-signoff-1.rst, runs/top-route-1.rst |
| partition utilization of the L | 54% routed | 54.3% | runs/part-signoff-1.rst |
| top channels | at most 12 um | 8.0 to 11.8 um, die 472.5 x 371.8 um | runs/top-route-1.rst |
| static IR drop | 3% at 1.25 x full load, split 0.4% partition and 2.0% top | partition 0.398%; top not run | runs/part-signoff-1.rst |
| standard-cell idle power | at most 15% of full load at each level | partition 1.3%, top 89.5% (missed), whole design 17.3% (missed), estimates | runs/power-1.rst |
| two busy, six idle | at most 42% of full load | partition 35.0%, top 102.9% (missed), whole design 44.7% (missed), estimates | runs/power-1.rst |
| partition cells | about 27,000 | 23,940 synthesized, 27,261 placed at `BLOCK_COLS` = 8 | runs/sizing.rst |
| top cells | about 17,000 | 26,582 synthesized, 33,276 after its clock tree | runs/sizing.rst, runs/top-route-1.rst |
| mutants, partition | 85% of 30, 70% of 20 in control | 96.7% and 90.0% | runs/part-signoff-1.rst |
| coverage | 90% of lines and branches | partition 100% and 100% | runs/part-signoff-1.rst |

SRAM timing and power rest on the kit's typical-only views and on the
specification's SRAM power figures, so every figure that passes through an
SRAM is an estimate. The partition's sign-off figures come from its run on
commit e84ac9a. The commits after it connect the scan output buffers to the
grid already at placement (they were connected later before) and freeze the
outline at the same 106.272 um; the partition has not been signed off again
since. The top's figures come from commit 28220c6, and the power figures from
the databases of 19:14 named in runs/power-1.rst.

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
placement with the project's flow and floorplan checks, equivalence of the
placed partition netlist with the RTL, the lane-view check, the four-state
reset check, the scan shift simulation and the power-target check (each of
the project's own checks also on a bad input that must fail), and
`signoff run --early` on both levels. It takes about 21 minutes on 15 cores.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off on each and
then the project's own checks on the final netlists. It runs outside CI, and
it has not yet been run as one command: the partition's sign-off was run by
hand and the top has not reached its final stage.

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
