# Gyrefalcon-RDM

Gyrefalcon-RDM is the NR uplink polar rate dematcher and deinterleaver of a baseband chip. It
takes the equalizer's LLRs for every user's polar-coded UCI, undoes the triangular channel
interleaver, folds repetitions into saturating 8-bit sums at their mother-code positions after
the inverse sub-block permutation, and hands each rate-recovered codeblock to one of the two
polar list decoders. It is built on ASAP7 in two speed grades, with the core clock at 1.0625 GHz
or 1.1875 GHz on one layout, as a spine (`rdm_top`)
with four copies of one hardened partition (`rdm_part`, eight 128x64 accumulate banks and a
32x46 descriptor RAM each).

<img src="runs/rdm_top_routed.png" width="360" alt="rdm_top routed">

The picture is the routed top of the Release 1.4 run: the spine between the two pairs of
partitions, the ingest bus crossing `u_part_nw` in its south band from the west edge, and the two
decoder buses crossing `u_part_ne` and `u_part_se` to the east edge. The routed partition is in
`runs/rdm_part_routed.png`.

## Release 1.4

Release 1.4 adds a fast speed grade. The same RTL, outline and floorplan are closed at 1.1875 GHz
(842 ps) and signed off on one layout at both grades: the standard grade at 1.0625 GHz (941 ps) by
`signoff/rdm_part.toml` and `signoff/rdm_top.toml`, and the fast grade by
`signoff/rdm_part_fast.toml` and `signoff/rdm_top_fast.toml`, the fast partition's run feeding the
fast top's. Every SDC takes the core period from the grade (`RDM_GRADE`, set by each
configuration's modes and by make, in `constraints/speed_grade.tcl`), so the two grades can't
drift apart (the specification's "Speed grades"). No RTL changed: the RTL frozen for release 1.3
is the RTL of this release, at commit 64513e0. Release 1.3 stays the standard grade's
lower-power layout, built from its own commit (ea45207), as its section below gives it.

The layout differs from release 1.3's in the flow alone. Synthesis and setup repair work at the
fast grade's period, the partition's memory clock buffers are stronger, both clock trees are built
to the 60 ps slew limit at every pin at SS and FF, the top's partition branch and `hclk` root are
rearranged for it, and the bus outputs' routes are designed rather than rerouted: each output's
BUFx24 is fixed at the spine row's end on its pin's M6 track, three tracks from the next wire. New
own checks fail on a stale partition insertion delay (`make insertion-check`), on a clock-tree pin
over 60 ps (`make clock-slew`), on a hop gap outside its bounds (`make clock-trace-top`) and on a
bus output over a tenth of the grade's period (`make port-edges`), and `make scan-hops` and `make
path-classes` report the scan hops and the setup endpoints by class.

The figures come from one run on a clean clone of commit 64513e0 with an empty build folder:
the test command (38 passed, 0 failed, 699 s), then `make signoff THREADS=8 SIGNOFF_THREADS=4` in one piece
(exit 1 after 6,021 s, on its step `exceptions-top` alone), which rebuilt both levels and ran the sign-off of all four configurations and
the project's own checks (the run record "Release 1.4 run" in `runs/release_1_4.rst`). The commits
after 64513e0 hold the fix of the `exceptions-top` script (fec24a4), that run's records and
documents and its renewed `runs/signoff.csv`.

In that run both partition configurations signed off (SIGNOFF PASS, 28 passed each). Both top
configurations ended SIGNOFF OPEN, so **the design is not signed off**: the one 'tool:' row of the
pending list stays open for each, `rdm_top:drc:rule/M4.W.3` and `rdm_top_fast:drc:rule/M4.W.3`, the
DRC's 184 markers on the memory rails that `make check-memory-pads` shows (184 of 184 for each
configuration), as in every release since 1.0.1. Every other check of the top passed (28 each).
`make signoff` failed one step of its own, `exceptions-top`, whose table read the SDCs line by line
and could not find the grade's file beside them. Commit fec24a4 fixed that script, and `make
exceptions-top` on the run's routed top then passed (52 exceptions, 5,984 excepted endpoints);
the run was not repeated. One target is missed: the partition's hold-repair cells are 922 against
846 (599 on memory inputs and 64 on input ports at the tree stage, 153 on scan hops and 45 on
input ports at the route stage), and it stands on the pending list.

| Target (the specification's) or figure | Release 1.4 run, standard grade (941 ps) | Release 1.4 run, fast grade (842 ps) | Release 1.3 run (941 ps) |
| --- | --- | --- | --- |
| sign-off verdict, partition and top | PASS (28), OPEN on the 'tool:' DRC row alone (28) | PASS (28), OPEN on the same row alone (28) | PASS (28), OPEN on the same row (28) |
| partition setup at SS (fast grade: at least +10 ps) | +87.3 ps | +37.8 ps | +80.5 ps |
| partition hold at SS and FF | +24.3 ps, +5.9 ps | +24.3 ps, +5.9 ps | +21.2 ps, +7.2 ps |
| top setup at SS (fast grade: at least +10 ps) | +162.8 ps (shift +287.8 ps) | +63.8 ps (shift +188.8 ps) | +95.6 ps (shift +258.1 ps) |
| top hold at SS and FF | +22.8 ps, +6.6 ps | +22.8 ps, +6.6 ps | +25.7 ps, +6.1 ps |
| flat timing, both levels (`make flat-timing`), func setup at SS and hold at FF | func +153.2 ps at SS (registers over +50 ps), hold +5.8 ps at FF; shift passes | func +54.2 ps at SS (registers over +50 ps), hold +5.8 ps at FF; shift passes | +80.6 ps, +6.4 ps |
| output edges at the pin, at most a tenth of the period (94.1, 84.2 ps) | 73.8 ps (`dec1_data[1]`, 59.9 to 73.8 ps) in the sign-off, 66.1 ps in `make port-edges` | the same layout | 83.9 ps, 82.1 ps |
| clock-tree pins at most 60 ps at SS and FF (`make clock-slew`) | partition 56.2 ps at SS, 48.0 ps at FF; top 47.9 ps, 45.1 ps | the same layout | not measured (95.8 ps on its layout) |
| partition insertion delay at most 180 ps at SS | 157.2 ps (102.7 ps at FF) | the same | 149.1 ps (93.6 ps) |
| hop gap at SS and FF (`make clock-trace-top`, bounds -70.5 to +29.5, -22.0 to +9.0 ps) | -12.1 to -10.5 ps at SS, +3.6 to +5.3 ps at FF | the same | -12.2 to -11.7 ps, -2.2 to -1.8 ps |
| hop means apart (`make hop-skew`), SS and FF | 0.5 to 3.2 ps, 7.0 to 11.3 ps | the same | 4.9 to 14.5 ps, 0.6 to 4.5 ps |
| power on the workload, partition and top (at most 79.50 and 337.71 mW at 941 ps) | 76.02 mW and 323.16 mW | 84.85 mW and 360.61 mW | 75.71 mW and 321.63 mW |
| clock power, partition and top (sign-off) | 3.38 mW and 5.91 mW | 3.78 mW and 6.57 mW | 3.14 mW and 5.65 mW |
| static IR drop: partition (1.0%), top (2.0%), added (3.0%) | 0.37%, 1.71%, 2.04% VDD, 2.08% VSS | 0.41%, 1.91%, 2.28% VDD, 2.32% VSS | 0.44%, 1.71%, 2.15% |
| hold-repair cells, partition and top (at most 846 and 91, `make hold-trace`) | **922 (missed)** and 50 | the same | 797 and 47 |
| SLVT at most 32% of cells per level (`make vt-share`) | partition 6.9%, top 5.5% of the routed netlists | the same | 4.6%, 4.3% |
| cells: partition own, top own, both levels | 22,451, 46,819, 136,623 | the same | 22,530, 45,863, 135,983 |
| sustained ingest at least 6,500 LLRs per 1,000 cycles; drain latency at most 13 | 7,998; 10 in the bench and 10 structural (`make bus-latency`) | the same | 7,998; 10 |
| mutants and coverage | partition 100% and 80%, 100% and 99.6%; top 93.3% and 80%, 99.6% and 99.1% | the same | the same |
| DRC and LVS | partition DRC 0 and LVS pass; top LVS pass, DRC the open row (184 markers, 184 of 184 on memory rails) | the same | the same row, 392 markers |
| base checksums (`make gds-checksum` against `runs/base_checksums.txt`) | matched both levels, stream and placement | | matched |
| test command | 38 passed, 0 failed, 699 s | | 31 passed, 0 failed, 516 s |

Each figure of the two middle columns is the Release 1.4 run's, on the one layout of both grades,
and each of the right column the Release 1.3 run's. The record gives the paths by class at 842 ps
before and after, each fix and what it gained, the bus outputs' design, the review findings of
release 1.3 with the run's figure for each, what was tried and dropped, and what was not run.

## Release 1.3

Release 1.3 rebuilds every layer of both levels. Revision 02 of the spine (`ID` reads 0x5244_4D02,
and a `STALL_LIMIT` of 0 turns the stall timer off) is now in the RTL, the bench and the model,
where release 1.2.1 had made it in metal. The clock trees of both levels are built from named LVT
and SLVT cells to the plan in the specification's section "Clock tree", which was reviewed before
its scripts landed (rows CT-1 to CT-10 of the design review). The partition's 55 clock gates are
SLVT, its memory clock buffers stand back from the edge rows, and at the top the partition branch
shares the root's wire up the spine. The spare cells go into the rows after global placement, at
both levels. Placed before it, as in release 1.2, they had moved the whole placement and lengthened
the partition's scan hops. Setup repair now aims at each level's setup target, and the top's ECO
reroutes fewer bus outputs.

The figures come from one run on a clean clone of commit ea45207 with an empty build folder: the
test command (31 passed, 0 failed, 516 s), then `make signoff` in one piece (exit 0,
3,474 s), which rebuilt both levels and ran the sign-off of `rdm_part` and `rdm_top` and the
project's own checks (the run record "Release 1.3 run" in `runs/release_1_3.rst`). The commits
after ea45207 hold that run's records and documents and its renewed `runs/signoff.csv`.

In that run the partition signed off (SIGNOFF PASS, 28 passed). The top ended SIGNOFF OPEN, so
**the design is not signed off**: one 'tool:' row of the pending list stays open,
`rdm_top:drc:rule/M4.W.3`, the DRC's 392 markers on the memory rails that `make check-memory-pads`
shows (392 of 392 in the run), as in every release since 1.0.1. Every other check of the top
passed (28), and `make signoff` listed no failed step.

| Target (the specification's) or figure | Release 1.3 run | Release 1.2.1 run |
| --- | --- | --- |
| core clock 941 ps, partition, SS | setup +80.5 ps | +24.9 ps |
| hold at SS and FF, partition | +21.2 ps at SS, +7.2 ps at FF | +20.2 ps, +7.4 ps |
| core clock 941 ps, top, SS | setup +95.6 ps (shift +258.1 ps) | +79.9 ps (+207.3 ps) |
| hold at SS and FF, top | +25.7 ps at SS, +6.1 ps at FF (functional +7.1 ps) | +19.2 ps, +7.2 ps |
| flat timing with extracted parasitics (`make flat-timing`) | registers setup over +50 ps at SS (+80.6 ps over all paths), hold +7.2 ps at FF, func and shift pass | registers +24.8 ps, +7.3 ps, pass |
| one mean clock arrival on both sides of each hop (`make hop-skew`) | hop means 4.9 to 14.5 ps apart at SS, 0.6 to 4.5 ps at FF | 0.3 to 3.4 ps, 5.7 to 11.8 ps |
| hop gap at SS and FF (`make clock-trace-top`) | -12.2 to -11.7 ps, -2.2 to -1.8 ps | -0.8 to +0.6 ps, +9.3 to +10.6 ps |
| partition insertion delay at most 180 ps at SS | 149.1 ps (93.6 ps at FF) | 271.5 ps (146.3 ps) |
| output edges at most 94.1 ps at the pin | 83.9 ps at SS (`dec0_data[45]`) in the sign-off, 82.1 ps in `make port-edges` | 85.2 ps, 73.8 ps |
| partition utilization 52% | 51.8% at the floorplan on the fixed outline | 51.8% |
| channels between stacked partitions at most 10 um | 9.966 um | 9.966 um |
| SLVT at most 32% of cells, per level (`make vt-share`) | partition 4.6%, top 4.3% of the routed netlists | 4.4%, 2.4% |
| static IR drop, partition share 1.0% per rail | 0.43% VDD, 0.44% VSS | 0.68%, 0.74% |
| static IR drop, top share 2.0% per rail | 1.69% VDD, 1.71% VSS | 1.71%, 1.72% |
| static IR drop 3% per rail, levels added (`make ir-levels`) | 2.13% VDD, 2.15% VSS | 2.39%, 2.46% |
| about 22,000 cells per partition | 22,530 own cells (limit 44,000), 28,137 placed | 22,530, 29,504 |
| about 46,000 cells of the top's own | 45,863 own cells (limit 92,000), 52,080 placed; 135,983 over both levels | 45,829, 51,981; 135,949 |
| clocks: slew at most 60 ps, port registers within 5% of the period | top 31.5 ps and 10.4 ps, partition 28.0 ps and 11.9 ps | top 27.7 ps and 10.4 ps, partition 29.8 ps and 9.4 ps |
| sustained ingest at least 6,500 LLRs per 1,000 cycles | 7,998 | 7,998 |
| drain latency at most 13 cycles | 10 in the bench, 10 structural for every partition (`make bus-latency`) | 10, 10 |
| mutants caught, bars 85% of all and 70% of control | partition 100% and 80%, top 93.3% and 80% | the same |
| coverage 90% of lines and branches | partition 100% and 99.6%, top 99.6% and 99.1% | the same |
| DRC and LVS | partition DRC 0 and LVS pass; top LVS pass, DRC the open row above | the same |
| scan shift through every chain | 4 partition chains of 1,495 flops, 8 top chains | the same |
| power, partition and top workload | 75.71 mW and 321.63 mW | 76.36 mW and 324.77 mW |
| clock power, partition and top (sign-off) | 3.14 mW and 5.65 mW | 3.53 mW and 6.23 mW |
| hold-repair cells, partition and top (`make hold-trace`) | 797 and 47 | 846 and 91 |
| test command | 31 passed, 0 failed, 516 s | 34 passed, 0 failed, 1,303 s |

Each figure of the middle column is the Release 1.3 run's, and each of the right column the
Release 1.2.1 run's, whose revision 01 figures are those of release 1.2's layout. The record gives
both clock trees before and after, the trace of the data side behind the spare placement, the
review findings with the run's figure for each, what was tried and dropped, and what was not run.

## Release 1.2.1

Release 1.2.1 adds revision 02 of the top, a change of function made in metal alone on release
1.2's base layers: `ID` reads 0x5244_4D02, and a `STALL_LIMIT` of 0 turns the stall timer off, so
that a held beat 0 waits for its handle to be placed (the interface's sections "Stall timer" and
"Revisions"). Revision 01 and the partition are unchanged. The change was made on the routed top
from 24 spare cells, with only the nets whose pins changed routed again. It needs new masks for M1
to M7 and V1 to V6, and keeps every cell, the placement checksum, the clock tree and the supply
layers.

Revision 02's patches of the RTL, bench and model, its layout stage and its sign-off configuration
are release 1.2.1's, and the head no longer holds them. That release's revision 02 is built from
its commit, in a worktree or a clean clone checked out at aae7afe, as its own README gives it:

    git worktree add ../rel121 aae7afe
    cd ../rel121
    make signoff

There `make signoff` rebuilds the base of both levels, makes revision 02 on the routed top (`make
eco-src rev02-top rev02-gds rev02-views eco-handoff` among its steps) and runs the sign-off of the
partition and of both revisions of the top, as in the run below. The head carries revision 02 in
its RTL, bench and model, so `make` at the head builds revision 02 in every layer. The integration
notes ("Revision 02") say which releases carry each revision and how.

The figures come from one run on a clean clone of commit 9fdc33d with an empty build folder: the
test command of that commit (34 passed, 0 failed), then `make signoff` in one piece, which rebuilt
the base of both levels, built revision 02 and ran the sign-off of all three configurations (the run
record "Release 1.2.1 run" in `runs/release_1_2_1.rst`). The commits after 9fdc33d, up to aae7afe,
hold the run's records, documents and picture, an earlier start of revision 02's mutants in CI, and
two make targets that report the rewired nets and draw them.

In that run the partition signed off (SIGNOFF PASS, 28 passed). Both revisions of the top ended
SIGNOFF OPEN, so **the top is not signed off** in either revision. Each had one 'tool:' row of
release 1.2.1's pending list open, `rdm_top:drc:rule/M4.W.3` and `rdm_top_eco:drc:rule/M4.W.3`,
the DRC's 392 markers on the memory rails that `make check-memory-pads` shows (392 of 392 on each
revision's run). Every other check of revision 02's sign-off passed (29), `frozen` and `equiv`
among them. The second row left the pending list with revision 02's configuration.

<img src="runs/rdm_top_rev02.png" width="360" alt="revision 02's rewired nets">

The picture shows the 59 nets whose wiring revision 02 changed, alone over the cells of the
dispatcher and the register file.

| Target or figure | Revision 01 (Release 1.2.1 run) | Revision 02 (Release 1.2.1 run) |
| --- | --- | --- |
| `frozen`: cells added, removed, moved, resized | n/a | 0, 0, 0, 0 (goals at most 0) |
| `frozen`: nets rerouted | n/a | 59 (24 new) |
| spares used | n/a | 24: 13 NAND2x1, 7 NOR2x1, AOI21x1, INVx2, 2 XOR2x2 |
| `equiv` against the synthesis of the RTL | revision 01 | revision 02: 182 outputs, 14,621 registers |
| changed GDS layers (`make eco-layers`) | n/a | M1 to M7, V1 to V6; none below M1 |
| placement checksum (`make eco-placement`) | e3775915...8d56e | e3775915...8d56e |
| base GDS checksums (`make gds-checksum`) | all four match `runs/base_checksums.txt` | n/a |
| core clock 941 ps, top, SS | setup +79.9 ps | setup +32.0 ps |
| hold at SS and FF, top | +19.2 ps, +7.2 ps | +19.3 ps, +7.2 ps |
| shift mode, setup at SS and hold at FF | +207.3 ps, +7.3 ps | +160.3 ps, +7.3 ps |
| flat timing with the partitions (`make flat-timing`) | registers setup +24.8 ps at SS, hold +7.3 ps at FF | the same |
| output edges at most 94.1 ps, SS | 85.2 ps in the sign-off (`dec0_data[51]`), 73.8 ps in `make port-edges` | the same |
| static IR drop, levels added, at most 3% (`make ir-levels`) | 2.39% VDD, 2.46% VSS | 2.39% VDD, 2.46% VSS |
| power, top workload | 324.77 mW | 324.77 mW |
| clocks: slew at most 60 ps, port registers within 5% | 27.7 ps, 10.4 ps | 27.7 ps, 10.4 ps |
| SLVT at most 32% (`make vt-share`) | 2.4% | 2.4% |
| scan shift through every chain | 8 chains pass | 8 chains pass |
| bus stages and drain latency at most 13 (`make bus-latency`) | 10 for every partition | 10 for every partition |
| sustained ingest at least 6,500 per 1,000 cycles, drain latency | 7,998, 10 | 7,998, 10 |
| mutants caught (85% and 70%), coverage (90%) | 93.3% and 80%, 99.6% and 99.1% | 93.3% and 80%, 99.6% and 99.1%; 11 of 11 of the new logic (the release's own mutant list) |

The partition is release 1.2's, rebuilt with the same figures: setup +24.9 ps at SS, hold +7.4 ps
at FF, 76.36 mW, IR 0.68% and 0.74%. The record also traces the partition's clock tree on the base.
Its insertion delay of 271.5 ps at SS comes from a tree that the tree builder made all RVT on
release 1.2's placement, balanced to the gated branch of `u_agu.u_advance_gate`. Naming the LVT
and SLVT buffers in the partition's tree stage gave 179.6 ps on a trial that was not signed off,
and release 1.3 does so. The test command took 1,303 s in the run, over its
20-minute aim, because revision 02's mutants waited for cores. Commit b382d5d started them with the
builds, and the test command on a clean clone of commit 735b78d took 856 s (34 passed, 0 failed).
The head's test command runs none of revision 02's own steps, since the top's sign-off groups and
bench now run revision 02's RTL.

## Release 1.2

The figures of release 1.2 come from one run on a clean clone of commit 60c833a with an empty
build folder: the test command below (27 passed, 0 failed), then `make signoff` in one piece (the
run record "Release 1.2 run" in `runs/release_1_2.rst`). The commits after 60c833a hold that run's
records, its renewed `runs/signoff.csv`, the base layout's checksums, the layout pictures and
documents, and a fix of `make base-layout`, which `make signoff` does not run (it now builds the
partition's views before the top); they change no RTL, testbench, constraint or layout script. The RTL is frozen at commit
540266e, and the testbench and reference model are the locked ones.

The partition signs off (SIGNOFF PASS). The top ends SIGNOFF OPEN, so **the design is not signed
off**: one row of `tb/pending`, a 'tool:' row, stays open.

| Open row | Figure | What stands in |
| --- | --- | --- |
| `rdm_top:drc:rule/M4.W.3` ('tool:') | 392 markers of one M4 width rule in the run, as in every run since the top's first; the top's DRC takes the memories inside the partition's GDS as empty cells, so the via pads onto their M4 supply rails stand alone | the partition's own DRC passes with the rails in place, and `make check-memory-pads` shows every marker of the run on a memory's supply rail |

This release puts spare cells into the base layers of both levels, so that a later change of
function can be made in metal alone: clusters of simple gates, XOR and XNOR gates, a buffer, an AND
for a synchronous reset, two scan flops and tie cells, on a grid over the rows, with every input
tied and the flops unclocked and off the scan chains (the specification's section "Spare cells").
In this release they were fixed on the rows before global placement, which moved the whole
placement and lengthened the partition's scan hops, and from release 1.3 they go into the gaps
after it. `make spare-map` lists them. The base layout is rebuilt from commit 60c833a alone by
`make base-layout BASE_COMMIT=60c833a`, which compares both GDS with the checksums of that commit's
`runs/base_checksums.txt` (named by `BASE_SUMS`, since the file now holds release 1.3's). The last
hold repair of each level is now an ECO on extracted wires with a 7 ps margin, over the largest gap
measured so far; the partitions' bands keep all their M6 tracks for the buses, which brought the
worst input edge down; and the ECO reroutes a bus output from thresholds set by the measured ratio
of the sign-off's edges to the flow's.

| Figure | Release 1.1 run | Release 1.2 run |
| --- | --- | --- |
| spare cells, partition and top (clusters) | none | 475 (25) and 912 (48), 59.0 and 113.4 um2, 1.34% and 1.24% of the cell area |
| farthest cell from a spare of any kind (`make spare-map`) | n/a | 17.8 um in the partition, 13.4 um in the spine (at most 25 um) |
| placed cells, partition and top (the sign-off's count) | 27,716 and 50,969 | 29,504 and 51,981 |
| placed cells over both levels, as placed | 161,833 | 169,997 |
| cell area, partition and top | 4,316.5 and 9,052.1 um2 | 4,460.0 and 9,230.1 um2 |
| utilization with spares (without), partition and spine | 55.86% and 53.02% | 57.05% (56.56%) and 54.06% (53.40%) |
| hold-repair cells, partition (tree, route, ECO) | 798 (629, 169, none) | 846 (694, 150, 2) |
| hold-repair cells, top (tree, route, ECO) | 96 (77, 16, 3) | 91 (49, 36, 6) |
| hold endpoints under 5 ps and under 10 ps at FF (`make hold-gap`) | partition 0 and 47, top 9 and 61 | partition 0 and 66, top 0 and 43 |
| largest gap of the flow's extraction to the sign-off's, against the ECO margin | 4.2 ps against 3 ps | 5.5 ps against 7 ps |
| worst input edge at SS, port and first cell (`make port-edges`) | 120.2 and 130.4 ps | 105.7 and 118.4 ps |
| leakage power, partition and top's own | 1.180 and 0.035 mW | 1.180 and 0.029 mW |
| workload power, partition and top | 75.82 and 322.42 mW | 76.36 and 324.77 mW |

| Target (the specification's) | Measured in the Release 1.2 run |
| --- | --- |
| core clock 941 ps, partition, SS | setup +24.9 ps |
| hold at SS and FF, partition | +7.4 ps at FF, +20.2 ps at SS |
| core clock 941 ps, top, SS | setup +79.9 ps (shift +207.3 ps) |
| hold at SS and FF, top | +7.2 ps at FF, +19.2 ps at SS |
| flat timing with extracted parasitics (`make flat-timing`) | registers setup +24.8 ps at SS, hold +7.3 ps at FF, func and shift pass |
| one mean clock arrival on both sides of each hop (`make hop-skew`) | hop means 0.3 to 3.4 ps apart at SS, 5.7 to 11.8 ps at FF |
| output edges at most 94.1 ps at the pin | worst 85.2 ps at SS (`dec0_data[51]`), whole sign-off of the top |
| partition utilization 52% | 51.8% at the floorplan on the fixed outline |
| channels between stacked partitions at most 10 um | 9.966 um |
| SLVT at most 32% of cells, per level (`make vt-share`) | partition 4.4%, top 2.4% of the routed netlists |
| static IR drop, partition share 1.0% per rail | 0.68% VDD, 0.74% VSS |
| static IR drop, top share 2.0% per rail | 1.71% VDD, 1.72% VSS |
| static IR drop 3% per rail, levels added (`make ir-levels`) | 2.39% VDD, 2.46% VSS |
| about 22,000 cells per partition | 22,530 synthesized own cells (limit 44,000), 29,504 placed |
| about 46,000 cells of the top's own | 45,829 synthesized own cells (limit 92,000), 51,981 placed; 135,949 synthesized over both levels |
| clocks: slew at most 60 ps, port registers within 5% of the period | top 27.7 ps and 10.4 ps, partition 29.8 ps and 9.4 ps |
| sustained ingest at least 6,500 LLRs per 1,000 cycles | 7,998 |
| drain latency at most 13 cycles | 10 in the bench, 10 structural for every partition (`make bus-latency`) |
| mutants caught, bars 85% of all and 70% of control | partition 100% and 80%, top 93.3% and 80% |
| coverage 90% of lines and branches | partition 100% and 99.6%, top 99.6% and 99.1% |
| DRC and LVS | partition DRC 0 and LVS pass; top LVS pass, DRC the open row above |
| scan shift through every chain (`make scan-shift-part`, `make scan-shift-top`) | 4 partition chains of 1,495 flops, 8 top chains; no spare flop on a chain |
| power, top workload | 324.8 mW |

Each figure's run is the Release 1.2 run, except the Release 1.1 column above, which is that
run's. The record gives the spare plan and its inventory, the base checksums, each review finding
with what changed and the figure after, what was found on the way (the slews behind the test pins,
which no repair had seen, and the scan hops' hold cells), what was tried and dropped, and what was
not run. The partition's setup fell from +43.9 to +24.9 ps and its IR drop rose from 0.48% to
0.74%, both inside their limits and not traced to one cause. The records of releases 1.1, 1.0.1
and 1.0 are `runs/release_1_1.rst`, `runs/release_1_0_1.rst` and `runs/release.rst`, and the
earlier runs, each with its record, are listed in the run table ("Runs") in `runs/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `lib/` wrappers (memories, clock gate, synchronizers), `part/` the partition, `top/` the spine |
| `model/` | the bit-exact reference model, used by the testbench |
| `tb/` | the top-level testbench, the memories' behavioural models, the clock-gate model and the pending list (`tb/pending`) |
| `tests/` | unit benches, the model's self-test, and the bad inputs on which the own checks fail |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement and later stages, by level |
| `tools/` | everything that names the implementation tools, with their versions and the step each runs |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review table, integration notes, bus plan |
| `runs/` | the run table, a record of each run that decided something, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the
implementation tools listed with their versions in `tools/README.rst`. The flow also uses
OpenROAD, Yosys, Verilator and KLayout as installed.

## Test

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels (and the `lock`
group of the fast grade's configurations), the testbench in
Verilator and in the four-state simulator (`make bench`), the partition flow through global and
detailed placement with its checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies) and the equivalence check of that netlist against the RTL, the
floorplan and scan check at both levels, the equivalence proof of the synthesized top, the spine's
cells and registers by unit, the scan-shift simulation through the partition's chains, the
four-state reset check, the SLVT share per level, the bus-plan and IR-sum checks, each with the bad
input it must fail on, the hold trace's bad tables, the spare map's bad levels and the GDS
checksums' changed streams, the bad inputs of the metal-change checks (`make eco-layers-bad` with a
moved cell and a gate shape, `make eco-points-bad` with unchanged RTL and a missing netlist), the
proofs behind the mutants that can't change an output (`make formal`, each with a changed copy that
must give a counterexample), the bad inputs of `make path-classes`, `make insertion-check` and `make
scan-hops`, and `signoff run --early` on both levels at both grades. The steps run side by side
on the machine's cores, each with its thread count pinned and after the builds it reads. Routing,
GDS and the whole sign-off runs take over an hour and are not part of it (`make signoff`). It ends
with a line `N passed, N failed`.

Where `signoff` cannot judge something, the project's own script stands in: the scan shift
through every chain (`make scan-shift-part`, `make scan-shift-top`), the four-state check that no
control output is unknown after reset (`make xcheck`), the SLVT share per level (`make vt-share`),
the floorplan checks (`make check-part`, `make check-top`), flat timing across both levels and the
clock skew across every spine-to-partition hop (`make flat-timing`, `make hop-skew`), the IR drop of
both levels added (`make ir-levels`), the bus plan's latency per partition (`make bus-latency`) and
the equivalence of the synthesized top (`make equiv-top`), and the table of the endpoints that each
timing exception covers (`make exceptions-top`), and the clock gates' cells and test enables
(`make clock-gates`, every partition gate SLVT), the insertion delay that the top's tree balanced
to against the routed partition's (`make insertion-check`), the slew at every clock-tree pin of both
levels at SS and FF (`make clock-slew`), the hop gap's bounds (`make clock-trace-top`) and the bus
outputs' edges against a tenth of the grade's period (`make port-edges`). While the top's DRC takes the memories
inside the partition as empty cells, `make check-memory-pads` shows that each of its markers of
the width rule lies on a memory's supply rail. Each has a `-bad` target or case on which it is seen
to fail.

Other targets: `make synth-part`, `make place-part`, `make cts-part`, `make route-part`, `make
gds-part`, `make views-part` for the partition, and `make synth-top`, `make place-top`, `make
cts-top`, `make route-top`, `make eco-top`, `make gds-top`, `make views-top` for the top, and `make
handoff`, which gathers every hand-off view of both levels in `build/handoff` with their checksums,
and `make port-edges`, which reports the edge, driver and slack of every bus port of the routed top
at SS and FF for the bus plan and fails over the grade's limit (`make port-edges-bad` stops on bad
inputs), `make path-classes`, which sorts the setup endpoints of both routed levels by class at the
grade that make runs with, `make scan-hops`, which reports each scan chain's hops, and `make hold-trace`
and `make hold-gap`, which count the hold-repair cells of every stage by class of path and measure
each stage's hold estimate against the sign-off's extraction (`make hold-trace-bad` fails on broken
tables), and `make spare-map`, which lists each level's spare cells by kind and cluster and their
distance from every cell, `make gds-checksum`, which gives checksums of both GDS that a rebuild of
the same layout repeats, and `make base-layout BASE_COMMIT=...`, which rebuilds the base layout of
a committed release in `build/base` and compares its checksums with `runs/base_checksums.txt`
(`make spare-map-bad` and `make gds-checksum-bad` fail on bad inputs). `make clock-trace-part`
reports the partition's clock tree and `make clock-trace-top` the top's, with the gap at each hop
between the partitions and the spine at SS and FF. `make signoff` rebuilds both levels from a clean
checkout to GDS and hand-off views, runs the sign-off of `rdm_part`, `rdm_part_fast`, `rdm_top`
and `rdm_top_fast` with `--record` and the project's own scripts (flat timing, IR levels and the
memory pads at both grades), and fails with the list of steps that did (an OPEN verdict is not a
failed step).

A later change made in metal alone is checked with the targets below, which take the base and the
changed design by variable.

| Target | Variables (default) | Result |
| --- | --- | --- |
| `make eco-points` | `ECO_BASE_NETLIST` (`build/top/synth/synth.v`), `ECO_BASE_STAGES` (`build/top/synth/stages`), `ECO_RTL` (the top's RTL) | the registers and outputs where the base netlist differs from the changed RTL, with the suspect cells, from a refuted equivalence proof; a proof or no answer fails |
| `make eco-cone` | `ECO_NETLIST`, `ECO_NETS` | the registers and outputs that the named new nets reach |
| `make eco-nets` | `ECO_BASE_DEF` (`build/top/5_eco.def`), `ECO_DEF` | the nets whose wiring differs, with their layers |
| `make eco-layers` | `ECO_BASE_GDS` (`build/top/rdm_top.gds`), `ECO_GDS` | the GDS layers whose shapes differ; a layer below M1 fails |
| `make eco-placement` | `ECO_GDS`, `BASE_SUMS` (`runs/base_checksums.txt`) | the placement checksum of the changed GDS against the base's |

`make eco-points-bad` and `make eco-layers-bad` fail on bad inputs, and each target of the table
fails on a missing input.
