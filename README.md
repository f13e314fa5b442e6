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

![routed top](runs/rast_top_eco.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The runs and their
records are in [runs/](runs/README.rst).

**Release 1.2** is commit e9edc8b, built from a clean checkout with an
empty build folder as recorded in [runs/release-1.2.rst](runs/release-1.2.rst).
It changes one thing: MBIST names the failing SRAM. Each partition keeps a
fail flag per SRAM, and the new register BIST_FAIL_SRAM (0x024) gives all 32
of them; ID reads 0x5241_0002. The change is a functional ECO on release
1.1's routed layouts: release 1.1's RTL, bench and scripts stay in the tree
unchanged, `make signoff` rebuilds its layouts from them and checks them
against release 1.1's recorded digests, the RTL and bench changes are
patches in `eco/`, and each level's ECO script adds cells on free sites
with every release 1.1 cell kept in place (specification, section
"Functional ECO"). Release 1.1 (commit 649805e,
[runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 (commit
f5d61c0) stay buildable from their own commits.

## Status

**Partition signed off; top open on one tool row.** Release 1.2 ran
`make signoff` as one command from a clean checkout in 68
minutes, with 0 steps failed. The patched partition `rast_part` gives
SIGNOFF PASS; the patched top `rast_top` gives SIGNOFF OPEN with every check
passing except the macro overlap check, the tool row of
[signoff/pending](signoff/pending) (the check compares bounding boxes and
reports each lane inside its partition's rectangle, though the lanes stand
in the notches that the abstract leaves open; the project's lane check
passes). Both ECO sign-offs pass their [frozen] tables against release 1.1:
no release 1.1 cell moved, removed or resized, 22 cells added in the
partition and 679 in the top. The project's own checks on the patched
levels all pass (scan flush, lanes, wells, four-state reset check, SLVT
share, flat timing, workload power targets), the hand-off views pass their
read-back, and MBIST on the final netlists reports a stuck bit in each SRAM
of partition 7 and in partition 0 in exactly its BIST_FAIL_SRAM bit.

Open, as listed in the specification (section "Open points"): the tool row;
the layout's own `presetn` exceptions; the clock-crossing exceptions between
whole clocks; mutant 22, equivalent in functional mode and shown only in a
scan shift; mutant 8's functional-mode proof, of which one lemma gave no
verdict, so `make mutant-proofs` fails (the ECO's bench catches mutant 8);
the MBIST start rule that mutant 102's proof assumes; a few ECO points that
rest on reasoning (the stale term's one-cycle lead, reading STATUS and
BIST_FAIL_SRAM from one overlapping snapshot); and all SRAM timing and power
are estimates on the kit's typical-only views.

| target | limit | measured | run |
|---|---|---|---|
| clock | 0.888 ns (1.125 GHz) at SS, 0.63 V, 100 C | partition setup +28.8 ps at SS, hold +9.2 ps at FF; top setup +24.3 ps at SS, hold +8.7 ps at FF (func and shift) | runs/release-1.2.rst |
| capture and shift | 10 ns, test_mode 1, scan_en free | partition setup +4.152 ns at SS, top +2.160 ns; hold as above | runs/release-1.2.rst |
| flat timing | both levels at once | setup +7.3 ps at SS (the `vtx_ready` port budget); hold +8.4 ps at FF flat, -0.6 ps through the views on `vtx_ready`'s budget, which the router reads against the late clock arrival where sign-off reads +36 ps (runs/views-2.rst) | runs/release-1.2.rst |
| setup and hold uncertainty | 27 ps and 8 ps | in every SDC, held by sign-off's sdc check | runs/release-1.2.rst |
| timing exceptions | none inside one clock without a proof or assertion | no exception reaches an end inside one clock, on the patched top too | runs/release-1.2.rst |
| ECO [frozen] | no release 1.1 cell moved or removed, outline, pins and clock tree kept | partition 22 cells added, top 679, none moved, removed or resized | runs/part-eco-1.rst, runs/top-eco-1.rst, runs/release-1.2.rst |
| ECO base | release 1.1's final netlists and DEFs | all four match their digests; a changed DEF fails | runs/eco-base-1.rst, runs/release-1.2.rst |
| fill rate, full load | at least 0.98 blocks a cycle | 0.9923 | runs/release-1.2.rst (bench `test=full_load`) |
| SLVT share | at most 32% of cells | partition 13.2%, top 9.1% (final netlists) | runs/release-1.2.rst |
| partition utilization of the L | 54% routed | 54.3% | runs/release-1.0.rst (same partition layout, 22 cells added) |
| partition outline | 18,704 um2 | 18,704 um2 (106.272 x 176 um) | runs/release-1.2.rst |
| top outline | 178,800 um2 | 178,720 um2 (480.688 x 371.8 um), no GDS shape outside it | runs/release-1.2.rst |
| top channels | at most 12 um | 8 um between columns, spine 11.8 um, all top logic in a 27.6 um left margin | runs/top-route-2.rst |
| static IR drop | 3% per rail at 1.25 times full load, shared as 0.4% partition and 2.0% top | partition 0.15%, top 1.73% (VDD), with the 63 bumps as sources, at sign-off's power charge of 150.6 mW, 2.2 times the full load of 68.2 mW (estimates) | runs/release-1.2.rst |
| standard-cell idle power | at most 15% of full load at each level | partition 1.2%, top 12.4%, whole design 2.3% (estimates) | runs/release-1.2.rst |
| two busy, six idle | at most 42% of full load, whole design | whole design 38.0% (estimate) | runs/release-1.2.rst |
| full-load power | recorded | 68.2 mW at TT for the whole design: 62.7 mW in the eight partitions and 5.47 mW in the top's cells (estimate) | runs/release-1.2.rst |
| partition cells | about 27,000 | 24,313 synthesized (patched RTL), 27,490 placed | runs/release-1.2.rst |
| top cells | about 17,000 (first estimate) | 26,749 synthesized (patched RTL), 35,020 placed, besides the 16 macros | runs/release-1.2.rst |
| mutants | 85% of all, 70% in control, each level | partition 96.7% / 90.0%, top 96.7% / 100% (draws on the patched RTL); survivors 20, 102 and 104 proved equivalent (102 under the MBIST start rule), 22 in functional mode only |  runs/release-1.2.rst, runs/mutants-2.rst |
| coverage | 90% of lines and branches | partition 100% / 100%, top 99.8% / 99.8% | runs/release-1.2.rst |
| MBIST on the final netlists | all 32 SRAMs, a planted fault reported | passes; a stuck bit in each SRAM of partition 7, in partition 0 and in partition 5 is reported in exactly its BIST_FAIL_SRAM bit and its BIST_FAIL_PART bit | runs/release-1.2.rst |
| hand-off views | read back alone | delivered SDC, SPEF and Liberty per corner of the patched levels pass their read-back against sign-off | runs/release-1.2.rst |

SRAM timing and power rest on the kit's typical-only views and on the
specification's SRAM power figures, so every figure that passes through an
SRAM is an estimate. All figures in the table come from the release 1.2
run of commit e9edc8b, whose layouts `make signoff` rebuilds exactly
at its default of 8 layout threads a level.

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
| `make top-final` | takes the top through clock tree, routing and ECO to its GDS (release 1.1's layout) |
| `make eco-src` | applies the patches in `eco/` to a copy of the RTL and bench in `build/eco/src` |
| `make eco-base-check` | holds the rebuilt release 1.1 netlists and DEFs to their recorded digests |
| `make eco-part` / `make eco-top` | the functional ECO of each level on release 1.1's routed database |
| `make signoff` | release 1.1's layouts, both ECOs, their whole sign-off runs and the project's checks |
| `make eco-views` / `make eco-views-check` | the hand-off views of the patched levels, under `build/eco/part/handoff` and `build/eco/top/handoff`, and their read-back |
| `make eco-bist-final` / `make eco-bist-final-faults` | MBIST on the patched final netlists, clean and with stuck bits |
| `make views` | the hand-off views of both levels (GDS, LEF, netlist, and Liberty, SPEF and SDC of each corner), under `build/part/handoff` and `build/top/handoff`, after `make signoff` |
| `make views-check` | reads the hand-off views back in the layout tool, a standalone timer, KLayout and the simulator, and judges them against sign-off |
| `make bist-final` / `make bist-final-faults` | MBIST over APB on the final netlists, clean and with a stuck bit in each SRAM of a partition and in another partition |
| `make top-exceptions` | the top's timing exceptions by endpoint on the final layout |
| `make mutant-probe` / `make mutant-proofs` | the bench on a copy of the RTL with a surviving mutant, and the equivalence proofs of the others |
| `make ci` | the CI checks |

The test command, which CI runs, is:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` on the
partition and `lock,design,bench` on the top, the same with mutants on both
patched levels (after `make eco-src`), the partition's flow through
placement with the project's flow and floorplan checks, equivalence of the
placed partition netlist with the RTL, the lane-view check, the four-state
reset check, the scan shift simulation and the power-target check (each of
the project's own checks also on a bad input that must fail), and
`signoff run --early` on both levels.

`make signoff` rebuilds release 1.1's layouts of both levels, checks them
against the recorded digests, runs both ECOs and the whole sign-off of each
patched level, and then the project's own checks on the patched final
netlists (scan flush, lanes in their notches, wells of the merged GDS,
four-state reset check, SLVT share, flat timing, workload power in four
states). It runs outside CI (runs/release-1.2.rst). The layout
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
