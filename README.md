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

![routed top](runs/rast_top_routed_small.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The runs and their
records are in [runs/](runs/README.rst).

**Release 1.1** is commit 649805e, built and signed off from a clean
checkout with an empty build folder as recorded in
[runs/release-1.1.rst](runs/release-1.1.rst). Release 1.0 (commit f5d61c0,
[runs/release-1.0.rst](runs/release-1.0.rst)) stays buildable from its own
commit.

## Status

**Partition signed off; top open on one tool row.** Release 1.1 ran
`make signoff` as one command from a clean checkout of commit 649805e in
64 minutes. The partition `rast_part` gives SIGNOFF PASS, also with
`--release`. The top `rast_top` gives SIGNOFF OPEN with 28 checks passed:
every check passes except the macro overlap check, which compares bounding
boxes and so reports each lane inside its partition's rectangle, though the
lanes stand in the notches that the partition abstract leaves open. That is
the one row in [signoff/pending](signoff/pending), a tool row, tried again
with sign-off 1.6d; the project's lane check, which stands in for it,
passes. The project's own checks in `make signoff` (scan flush at both
levels, lanes in their notches, wells of the merged GDS, four-state reset
check, SLVT share, flat timing and the workload power targets) all pass.
The shift mode now times the stuck-at capture as well, with `scan_en` free,
and passes at both levels. No exception reaches an end inside one clock. The
hand-off views stand alone (delivered SDC per mode and corner, sign-off's
SPEF per corner, Liberty built on it) and `make views-check` passes against
sign-off's figures, with the top's GDS inside its outline and each kit cell
defined once. MBIST passes on the final netlists, and a stuck bit in each
SRAM of partition 7 and in partition 0 is reported for its partition.

Open, as listed in the design specification (section "Open points"): the
tool row; the layout's own constraints keep the two `presetn` exceptions
that release 1.0 was laid out with, while sign-off and the hand-off SDCs
time those paths; the clock-crossing exceptions stand between whole
clocks; mutants 8, 22 and 102 survive, with arguments and a partial proof
but no full proof (runs/mutants-1.rst); MBIST reports a failing partition,
not the SRAM; and all SRAM timing and power are estimates on the kit's
typical-only views.

| target | limit | measured | run |
|---|---|---|---|
| clock | 0.888 ns (1.125 GHz) at SS, 0.63 V, 100 C | partition setup +28.0 ps at SS, hold +9.2 ps at FF; top setup +24.3 ps at SS, hold +8.6 ps at FF (func and shift) | runs/release-1.1.rst |
| capture and shift | 10 ns, test_mode 1, scan_en free | partition setup +4.150 ns at SS, top +2.165 ns; hold as above | runs/release-1.1.rst, runs/top-capture-1.rst |
| flat timing | both levels at once | setup +15.7 ps at SS; hold +8.3 ps at FF flat, +0.4 ps through the views; worst across a partition boundary +60.3 ps and +23.2 ps | runs/release-1.1.rst |
| setup and hold uncertainty | 27 ps and 8 ps | in every SDC, held by sign-off's sdc check | runs/release-1.1.rst |
| timing exceptions | none inside one clock without a proof or assertion | no exception reaches an end inside one clock | runs/top-exceptions-3.rst, runs/release-1.1.rst |
| fill rate, full load | at least 0.98 blocks a cycle | 0.9923 | runs/release-1.1.rst (bench `test=full_load`) |
| SLVT share | at most 32% of cells | partition 13.2%, top 9.3% (final netlists) | runs/release-1.1.rst (`make vt-share`) |
| partition utilization of the L | 54% routed | 54.3% | runs/release-1.0.rst (same partition layout) |
| partition outline | 18,704 um2 | 18,704 um2 (106.272 x 176 um) | runs/release-1.1.rst |
| top outline | 178,800 um2 | 178,720 um2 (480.688 x 371.8 um), no GDS shape outside it | runs/release-1.1.rst |
| top channels | at most 12 um | 8 um between columns, spine 11.8 um, all top logic in a 27.6 um left margin | runs/top-route-2.rst |
| static IR drop | 3% per rail at 1.25 times full load, shared as 0.4% partition and 2.0% top | partition 0.15% (VDD) and 0.14% (VSS), top 1.72% and 1.62%, with the 63 bumps as sources, at sign-off's power charge of 150.3 mW over the whole full-load run, which is 2.2 times the full load of 67.9 mW and covers the 84.9 mW of 1.25 times it (estimates) | runs/release-1.1.rst |
| standard-cell idle power | at most 15% of full load at each level | partition 1.2%, top 12.9%, whole design 2.3% (estimates) | runs/release-1.1.rst |
| two busy, six idle | at most 42% of full load, whole design | whole design 37.8%; partition 34.8% and top 74.0% recorded (estimates) | runs/release-1.1.rst |
| full-load power | recorded (testbench run with all eight partitions streaming dense tiles) | 67.9 mW at TT for the whole design: 62.7 mW in the eight partitions (7.84 mW each, 2.0 mW of it SRAM) and 5.23 mW in the top's cells (estimate) | runs/release-1.1.rst |
| partition cells | about 27,000 | 23,884 synthesized, 27,468 placed | runs/release-1.1.rst |
| top cells | about 17,000 (first estimate) | 26,478 synthesized, 34,341 placed, besides the 16 macros | runs/release-1.1.rst |
| mutants | 85% of all, 70% in control, each level | partition 96.7% / 90.0%, top 93.3% / 100% | runs/release-1.1.rst, runs/mutants-1.rst |
| coverage | 90% of lines and branches | partition 100% / 100%, top 99.8% / 99.8% | runs/release-1.1.rst |
| MBIST on the final netlists | all 32 SRAMs, a planted fault reported | passes; a stuck bit in each SRAM of partition 7 and in partition 0 (and the case of release 1.0 in partition 5) is reported for its partition | runs/release-1.1.rst, runs/mbist-faults-1.rst |
| hand-off views | read back alone | delivered SDC, SPEF and Liberty per corner; a standalone timer agrees with sign-off within 0.001 ps in all 12 reads, with only the 16 serial ports unconstrained | runs/release-1.1.rst, runs/views-1.rst |

SRAM timing and power rest on the kit's typical-only views and on the
specification's SRAM power figures, so every figure that passes through an
SRAM is an estimate. All figures in the table come from the layouts of
commit 649805e (release 1.1), which `make signoff` rebuilds exactly at its
default of 8 layout threads a level; the partition's layout is that of
release 1.0, and the top channels come from the same floorplan as first
recorded in runs/top-route-2.rst.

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
| `make views` | the hand-off views of both levels (GDS, LEF, netlist, and Liberty, SPEF and SDC of each corner), under `build/part/handoff` and `build/top/handoff`, after `make signoff` |
| `make views-check` | reads the hand-off views back in the layout tool, a standalone timer, KLayout and the simulator, and judges them against sign-off |
| `make bist-final` / `make bist-final-faults` | MBIST over APB on the final netlists, clean and with a stuck bit in each SRAM of a partition and in another partition |
| `make top-exceptions` | the top's timing exceptions by endpoint on the final layout |
| `make mutant-probe` / `make mutant-proofs` | the bench on a copy of the RTL with a surviving mutant, and the equivalence proofs of the others |
| `make ci` | the CI checks |

The test command, which CI runs, is:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` on the
partition and `lock,design,bench` on the top, the partition's flow through
placement with the project's flow and floorplan checks, equivalence of the
placed partition netlist with the RTL, the lane-view check, the four-state
reset check, the scan shift simulation and the power-target check (each of
the project's own checks also on a bad input that must fail), and
`signoff run --early` on both levels. It took 14 minutes on 15 cores at
commit 649805e, beside the release build.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off on each and
then the project's own checks on the final netlists (scan flush, lanes in
their notches, wells of the merged GDS, four-state reset check, SLVT share,
flat timing, workload power in four states). It runs outside CI, and took
64 minutes as one command for release 1.1 (runs/release-1.1.rst). The layout
steps repeat exactly at a fixed thread count; the defaults
(`PART_THREADS` and `TOP_THREADS`, 8) are the ones that built the signed-off
layouts. The tool-specific make files, scripts and versions are in
[tools/](tools/README.rst).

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
