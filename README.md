# Gyrefalcon-RDM

Gyrefalcon-RDM is the NR uplink polar rate dematcher and deinterleaver of a baseband chip. It
takes the equalizer's LLRs for every user's polar-coded UCI, undoes the triangular channel
interleaver, folds repetitions into saturating 8-bit sums at their mother-code positions after
the inverse sub-block permutation, and hands each rate-recovered codeblock to one of the two
polar list decoders. It is built on ASAP7 at a 1.0625 GHz core clock, as a spine (`rdm_top`)
with four copies of one hardened partition (`rdm_part`, eight 128x64 accumulate banks and a
32x46 descriptor RAM each).

<img src="runs/rdm_top_routed.png" width="360" alt="rdm_top routed">

The picture is the routed top of the Release 1.0.1 run: the spine between the two pairs of
partitions, the ingest bus crossing `u_part_nw` in its south band from the west edge, and the two
decoder buses crossing `u_part_ne` and `u_part_se` to the east edge. The routed partition is in
`runs/rdm_part_routed.png`.

## Release 1.0.1

The figures of release 1.0.1 come from one run on a clean clone of commit f1e2a60 with an empty
build folder: the test command below (24 passed, 0 failed), then `make signoff` in one piece (the
run record "Release 1.0.1 run" in `runs/release_1_0_1.rst`). The commits after f1e2a60 hold that
run's records, its renewed `runs/signoff.csv`, the layout pictures and documents, and change no
RTL, testbench, constraint or flow script. The RTL is frozen at commit 540266e.

The partition signs off (SIGNOFF PASS). The top ends SIGNOFF OPEN, so **the design is not signed
off**: one row of `tb/pending`, a 'tool:' row, stays open.

| Open row | Figure | What stands in |
| --- | --- | --- |
| `rdm_top:drc:rule/M4.W.3` ('tool:') | 392 markers of one M4 width rule in the run, 374 and 962 with the deck's seeds 2 and 3; the top's DRC takes the memories inside the partition's GDS as empty cells, so the via pads onto their M4 supply rails stand alone | the partition's own DRC passes with the rails in place, and `make check-memory-pads` shows every marker of each run on a memory's supply rail |

Closed in this release: the `hresetn` port budget, which the limits now give (the top's `sdc`
check passes 23 of 23); every surviving mutant of release 1.0 and of a second seed, each caught by
a new test or shown unable to change an output (`make formal` runs the proofs); and the edges at
the top's ports, now held to a tenth of the core period by the SDC and met by a BUFx24 at every bus
output (worst bus output at SS 192.6 ps before, 85.5 ps in the whole sign-off).

| Target (the specification's) | Measured in the Release 1.0.1 run |
| --- | --- |
| core clock 941 ps, partition, SS | setup +42.5 ps |
| hold at SS and FF, partition | +16.3 ps at FF, +40.3 ps at SS |
| core clock 941 ps, top, SS | setup +55.0 ps (shift +187.0 ps) |
| hold at SS and FF, top | +17.7 ps at FF, +43.9 ps at SS |
| flat timing with extracted parasitics (`make flat-timing`) | registers setup +38.2 ps at SS, hold +16.3 ps at FF, func and shift pass |
| one mean clock arrival on both sides of each hop (`make hop-skew`) | hop means 4.2 to 15.1 ps apart at SS, 0.5 to 13.6 ps at FF |
| output edges at most 94.1 ps at the pin | worst 85.5 ps at SS (`dec1_data[55]`), whole sign-off of the top |
| partition utilization 52% | 51.8% at the floorplan on the fixed outline |
| channels between stacked partitions at most 10 um | 9.966 um |
| SLVT at most 32% of cells, per level (`make vt-share`) | partition 2.7%, top 1.5% of the routed netlists |
| static IR drop, partition share 1.0% per rail | 0.47% VDD, 0.50% VSS |
| static IR drop, top share 2.0% per rail | 1.70% VDD, 1.71% VSS |
| static IR drop 3% per rail, levels added (`make ir-levels`) | 2.17% VDD, 2.21% VSS |
| about 22,000 cells per partition | 22,530 own cells (limit 44,000) |
| about 46,000 cells of the top's own | 45,829 own cells (limit 92,000); 135,949 over both levels |
| clocks: slew at most 60 ps, port registers within 5% of the period | top 27.1 ps and 6.4 ps, partition 25.1 ps and 9.4 ps |
| sustained ingest at least 6,500 LLRs per 1,000 cycles | 7,998 |
| drain latency at most 13 cycles | 10 in the bench, 10 structural for every partition (`make bus-latency`) |
| mutants caught, bars 85% of all and 70% of control | partition 100% and 80%, top 93.3% and 80% |
| coverage 90% of lines and branches | partition 100% and 99.6%, top 99.6% and 99.1% |
| DRC and LVS | partition DRC 0 and LVS pass; top LVS pass, DRC the open row above |
| scan shift through every chain (`make scan-shift-part`, `make scan-shift-top`) | 4 partition chains of 1,495 flops, 8 top chains |
| power, top workload | 324.0 mW |

Each figure's run is the Release 1.0.1 run. Its record gives the steps, the mutants' outcomes,
the port edges before and after, the DRC runs with other seeds, and what was not run or checked.
Release 1.0's record is `runs/release.rst`, and the earlier runs, each with its record, are listed
in the run table ("Runs") in `runs/`.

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

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the testbench in
Verilator and in the four-state simulator (`make bench`), the partition flow through global and
detailed placement with its checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies) and the equivalence check of that netlist against the RTL,
the floorplan and scan check at both levels, the equivalence proof of the synthesized top, the
spine's cells and registers by unit, the scan-shift simulation through the partition's chains,
the four-state reset check, the SLVT share per level and the bus-plan and IR-sum checks, each with
the bad input it must fail on, the proofs behind the mutants that can't change an output
(`make formal`, each with a changed copy that must give a counterexample), and
`signoff run --early` on both levels. Routing, GDS and the whole
sign-off runs take over an hour and are not part of it (`make signoff`). It ends with a line
`N passed, N failed`.

Where `signoff` cannot judge something, the project's own script stands in: the scan shift
through every chain (`make scan-shift-part`, `make scan-shift-top`), the four-state check that no
control output is unknown after reset (`make xcheck`), the SLVT share per level (`make vt-share`),
the floorplan checks (`make check-part`, `make check-top`), flat timing across both levels and the
clock skew across every spine-to-partition hop (`make flat-timing`, `make hop-skew`), the IR drop of
both levels added (`make ir-levels`), the bus plan's latency per partition (`make bus-latency`) and
the equivalence of the synthesized top (`make equiv-top`), and the table of the endpoints that each
timing exception covers (`make exceptions-top`). While the top's DRC takes the memories
inside the partition as empty cells, `make check-memory-pads` shows that each of its markers of
the width rule lies on a memory's supply rail. Each has a `-bad` target or case on which it is seen
to fail.

Other targets: `make synth-part`, `make place-part`, `make cts-part`, `make route-part`,
`make gds-part`, `make views-part` for the partition, and `make synth-top`, `make place-top`,
`make cts-top`, `make route-top`, `make eco-top`, `make gds-top`, `make views-top` for the top, and
`make handoff`, which gathers every hand-off view of both levels in `build/handoff` with their
checksums, and `make port-edges`, which reports the edge, driver and slack of every bus port of the
routed top at SS and FF for the bus plan (`make port-edges-bad` stops on a bad input). `make signoff` rebuilds both levels from a clean checkout to GDS and hand-off views,
runs the sign-off of each level with `--record` and the project's own scripts, and fails with the
list of steps that did (an OPEN verdict is not a failed step).
