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

![routed top](runs/rast_top_routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The runs and their
records are in [runs/](runs/README.rst).

## Status

**Not signed off.** The partition `rast_part` gives SIGNOFF PASS on its own
(runs/part-signoff-2.rst). The top `rast_top` is routed, has its GDS with
the eight partitions merged in, and has had its whole sign-off run in both
modes (runs/top-signoff-1.rst). The recorded run passes 26 checks and leaves
three open on the pending list: macros and lvs, where the sign-off command
can't judge the lanes in their notches or the wells inside the partitions
(tool rows, with the project's own checks standing in), and gatesim, where
the partitions' reset pipeline needs an RTL fix. The misses, with their
figures, are listed in [signoff/pending](signoff/pending). The RTL is
frozen (doc/spec.rst, "RTL freeze"); the reset fix that the gate-level runs
call for will be its first change after freeze.

| target | limit | measured | run |
|---|---|---|---|
| clock | 0.888 ns (1.125 GHz) at SS, 0.63 V, 100 C | partition setup +22.4 ps, hold +9.5 ps at FF; top setup +55.1 ps at SS, hold +9.4 ps at FF (func and shift) | runs/part-signoff-2.rst, runs/top-signoff-1.rst |
| flat timing | both levels at once | setup +12.2 ps at SS, hold +9.8 ps at FF; worst across a partition boundary +41.7 ps and +33.1 ps | runs/top-route-2.rst |
| setup and hold uncertainty | 27 ps and 8 ps | in every SDC, held by sign-off's sdc check | runs/part-signoff-2.rst |
| fill rate, full load | at least 0.98 blocks a cycle | 0.9923 | bench `test=full_load` |
| SLVT share | at most 32% of cells | partition 15.3%, top 6.8% (final layouts) | runs/part-signoff-2.rst, runs/top-signoff-1.rst |
| partition utilization of the L | 54% routed | 54.3% | runs/part-signoff-2.rst |
| top channels | at most 12 um | 8 um between columns, spine 11.8 um; die 480.7 x 371.8 um with all top logic in a 27.6 um left margin | runs/top-route-2.rst |
| static IR drop | split 0.4% partition and 2.0% top | partition 0.40%, top 1.91% with the 63 bumps as sources | runs/part-signoff-2.rst, runs/top-signoff-1.rst |
| standard-cell idle power | at most 15% of full load at each level | partition 1.3%, top 62.4% (missed), whole design 6.9%, estimates | runs/power-2.rst |
| two busy, six idle | at most 42% of full load | partition 35.0%, top 87.2% (missed), whole design 38.7%, estimates | runs/power-2.rst |
| partition cells | about 27,000 | 23,940 synthesized, 27,287 routed | runs/part-signoff-2.rst |
| top cells | about 17,000 | 26,272 synthesized, 31,493 routed | runs/top-signoff-1.rst |
| mutants | partition 85% / 70%, top likewise | partition 96.7% / 90.0%, top 29 of 30 / 20 of 20 | runs/part-signoff-2.rst, runs/top-signoff-1.rst |
| coverage | 90% of lines and branches | partition 100% / 100%, top 99.8% / 99.4% | runs/part-signoff-2.rst, runs/top-signoff-1.rst |

SRAM timing and power rest on the kit's typical-only views and on the
specification's SRAM power figures, so every figure that passes through an
SRAM is an estimate. The partition's figures come from its layout of commit
dabfaad, the top's from its layout of commit 0592218 (the routed picture
above, and the layout that `make top-final` builds from that commit), and
the power figures from the gate-level runs named in runs/power-2.rst.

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
| `make top-final` | takes the top through clock tree, routing and ECO to its GDS |
| `make signoff` | both levels to GDS, their whole sign-off runs and the project's checks |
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
then the project's own checks on the final netlists (lanes in their notches,
scan flush, four-state reset check, flat timing, workload power). It runs
outside CI, and it has not yet been run as one command: each of its steps was
run by hand in the runs named above. `make views` writes the hand-off views
of both levels (doc/integration.rst).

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
