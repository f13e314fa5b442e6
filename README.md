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

**Release 1.4** is commit b42147d, built from a clean checkout with an empty
build folder as recorded in [runs/release-1.4.rst](runs/release-1.4.rst).
The partition's timing views now carry its sign-off run's SPEF, so the top
is laid out and signed off with the views that it delivers, and flat timing
reads the top's delivered constraints, whose port budgets are sign-off's.
The top is laid out anew, with the functional constraints alone. The RTL
and the partition's layout are release 1.3's. Release 1.2's ECO scripts and
patches stay in `eco/` and `signoff/eco/`, outside make and CI, and run at
its commit e9edc8b ([runs/release-1.2.rst](runs/release-1.2.rst)).
Releases 1.3 (commit d02239a), 1.1 (commit 649805e) and 1.0 (commit
f5d61c0) stay buildable from their own commits.

## Status

**Partition signed off; top open on one tool row; every check of the
project passes.** Release 1.4 ran `make signoff` as one command from a clean
checkout in 73 minutes with no failed step. The partition `rast_part` gives
SIGNOFF PASS. The top `rast_top` gives SIGNOFF OPEN with every check
passing except the macro overlap check, the tool row of
[signoff/pending](signoff/pending): the check compares bounding boxes and
reports each lane inside its partition's rectangle, though the lanes stand
in the notches that the abstract leaves open. The project's lane check
passes, and sign-off 1.6d gave the same eight overlaps on this layout. So
the design is not signed off. The project's own checks all pass: flat
timing, the hand-off views read back, scan flush, lanes, wells, four-state
reset check, SLVT share, workload power targets, MBIST on the final
netlists and both mutant probes.

Open, as listed in the specification (section "Open points"): the tool row;
the clock-crossing exceptions between whole clocks; mutant 22, equivalent
in functional mode and shown only in a scan shift; mutant 8's
functional-mode proof, of which one lemma gave no verdict, so `make
mutant-proofs` fails (the bench catches mutant 8); the MBIST start rule
that mutant 102's proof assumes; a few MBIST points and a reset-pulse case
that rest on reasoning; one cut-write case of the `resets` run that does
not test the shadow write's reset qualification; and all SRAM timing and
power are estimates on the kit's typical-only views.

| target | limit | measured | run |
|---|---|---|---|
| clock | 0.888 ns (1.125 GHz) at SS, 0.63 V, 100 C | partition setup +23.6 ps at SS, hold +8.4 ps at FF; top setup +45.6 ps at SS, hold +9.3 ps at FF (func and shift) | runs/release-1.4.rst |
| capture and shift | 10 ns, test_mode 1, scan_en free | partition setup +4.168 ns at SS, top +1.961 ns; hold as above | runs/release-1.4.rst |
| flat timing | both levels at once | setup +22.9 ps at SS, hold +8.9 ps at FF, with the delivered port budgets; paths across a partition boundary +74.0 ps setup and +37.8 ps hold | runs/release-1.4.rst |
| setup and hold uncertainty | 27 ps and 8 ps | in every SDC, held by sign-off's sdc check | runs/release-1.4.rst |
| timing exceptions | none inside one clock without a proof or assertion | no exception reaches an end inside one clock | runs/release-1.4.rst (`make top-exceptions`) |
| fill rate, full load | at least 0.98 blocks a cycle | 0.9923 | runs/release-1.4.rst (bench `test=full_load`) |
| SLVT share | at most 32% of cells | partition 14.4%, top 9.6% (final netlists) | runs/release-1.4.rst |
| partition utilization of the L | 54% routed | 54.2% | runs/release-1.3.rst (the same partition layout) |
| partition outline | 18,704 um2 | 18,704 um2 (106.272 x 176 um) | runs/release-1.4.rst |
| top outline | 178,800 um2 | 178,720 um2 (480.688 x 371.8 um), no GDS shape outside it | runs/release-1.4.rst |
| top channels | at most 12 um | 8 um between columns, spine 11.8 um, all top logic in a 27.6 um left margin | runs/top-route-2.rst (same floorplan) |
| static IR drop | 3% per rail at 1.25 times full load, shared as 0.4% partition and 2.0% top | partition 0.15%, top 1.78% (VDD) and 1.85% (VSS), with the 63 bumps as sources, at sign-off's power charge of 150.2 mW, 2.2 times the full load of 67.9 mW (estimates) | runs/release-1.4.rst |
| standard-cell idle power | at most 15% of full load at each level | partition 1.3%, top 14.3%, whole design 2.8% (estimates) | runs/release-1.4.rst |
| two busy, six idle | at most 42% of full load, whole design | whole design 38.5% (estimate) | runs/release-1.4.rst |
| full-load power | recorded | 67.9 mW at TT for the whole design: 61.9 mW in the eight partitions and 6.01 mW in the top's cells (estimate) | runs/release-1.4.rst |
| partition cells | about 27,000 | 23,744 synthesized, 27,141 placed | runs/release-1.4.rst |
| top cells | about 17,000 (first estimate) | 27,916 synthesized, 34,742 placed, besides the 16 macros | runs/release-1.4.rst |
| mutants | 85% of all, 70% in control, each level | partition 96.7% / 90.0%, top 96.7% / 100%; survivors 20, 102 and 104 proved equivalent (102 under the MBIST start rule), 22 in functional mode only | runs/release-1.4.rst, runs/mutants-2.rst |
| coverage | 90% of lines and branches | partition 100% / 100%, top 99.8% / 99.8% | runs/release-1.4.rst |
| MBIST on the final netlists | all 32 SRAMs, a planted fault reported | passes; a stuck bit in each SRAM of partition 7, in partition 0 and in partition 5 is reported in exactly its BIST_FAIL_SRAM bit and its BIST_FAIL_PART bit | runs/release-1.4.rst |
| hand-off views | read back alone | delivered SDC, SPEF and Liberty per corner of both levels; the top timed with them reads within 0.001 ps of sign-off, and the partition views it was signed off with are the delivered ones (0.000 ps change) | runs/release-1.4.rst |

SRAM timing and power rest on the kit's typical-only views and on the
specification's SRAM power figures, so every figure that passes through an
SRAM is an estimate. All figures in the table come from the release 1.4
run of commit b42147d, whose layouts `make signoff` rebuilds exactly at its
default of 8 layout threads a level.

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
| `make part-final` / `make top-final` | takes each level through clock tree and routing to its GDS (the top with its route-stage repair; the top needs the partition's sign-off run first, whose SPEF its partition views read) |
| `make signoff` | both levels' layouts, their whole sign-off runs and the project's checks |
| `make views` | the hand-off views of both levels (GDS, LEF, netlist, and Liberty, SPEF and SDC of each corner), under `build/part/handoff` and `build/top/handoff`, after `make signoff` |
| `make views-check` | reads the hand-off views back in the layout tool, a standalone timer, KLayout and the simulator, and judges them against sign-off |
| `make bist-final` / `make bist-final-faults` | MBIST over APB on the final netlists, clean and with a stuck bit in each SRAM of a partition and in another partition |
| `make top-exceptions` | the top's timing exceptions by endpoint on the final layout |
| `make mutant-probe` / `make mutant-proofs` | the bench on a copy of the RTL with mutants 25 and 8, which it must catch, and the equivalence proofs of the others |
| `make ci` | the CI checks |

The test command, which CI runs, is:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` on
both levels, the partition's flow through
placement with the project's flow and floorplan checks, equivalence of the
placed partition netlist with the RTL, the lane-view check, the four-state
reset check, the scan shift simulation and the power-target check (each of
the project's own checks also on a bad input that must fail), and
`signoff run --early` on both levels.

`make signoff` lays out the partition and runs its whole sign-off, writes
its timing views on that run's SPEF, lays out the top with them and runs
the top's sign-off, and then the project's own checks on the final
netlists (scan flush, lanes in their notches, wells of the merged GDS,
four-state reset check, SLVT share, hand-off views read back, flat timing,
workload power in four states). It runs outside CI
(runs/release-1.4.rst). The layout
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
