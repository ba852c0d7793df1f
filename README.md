# Gyrefalcon-RDM

Gyrefalcon-RDM is the NR uplink polar rate dematcher and deinterleaver of a baseband chip. It
takes the equalizer's LLRs for every user's polar-coded UCI, undoes the triangular channel
interleaver and the sub-block permutation, folds repetitions into saturating 8-bit sums at their
mother-code positions, and hands each rate-recovered codeblock to one of the two polar list
decoders. It is built on ASAP7 as a spine (`rdm_top`) with four copies of one hardened partition
(`rdm_part`). Each partition holds eight 128x64 accumulate banks and a 32x46 descriptor RAM, so
the block places 36 memory macros. One RTL and one layout are sold in two speed grades, standard
at 1.0625 GHz (941 ps) and fast at 1.1875 GHz (842 ps).

<img src="runs/rdm_top_routed.png" width="360" alt="rdm_top routed">

The routed top of the Release 1.4 run. The spine runs between the two pairs of partitions, the
ingest bus crosses `u_part_nw` from the west edge, and the two decoder buses cross `u_part_ne` and
`u_part_se` to the east edge.

## Targets and results

Every figure below is from the Release 1.4 run on a clean clone of commit 64513e0 (the run record
"Release 1.4 run"). One layout, closed at the fast grade, is signed off at both, so the figures
that do not depend on the period are the same in both columns. The limits are the specification's.

**The design is not signed off.** Both top configurations end SIGNOFF OPEN on one DRC row, and
the partition misses its hold-cell target (see "Open items").

| Target | Standard grade (941 ps) | Fast grade (842 ps) |
| --- | --- | --- |
| sign-off, partition | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| sign-off, top | SIGNOFF OPEN, 28 passed, DRC row open | SIGNOFF OPEN, 28 passed, DRC row open |
| partition setup at SS (fast grade at least +10 ps) | +87.3 ps | +37.8 ps |
| top setup at SS, functional and shift (fast grade at least +10 ps) | +162.8 ps (+287.8 ps) | +63.8 ps (+188.8 ps) |
| hold at SS and FF, partition | +24.3 ps, +5.9 ps | +24.3 ps, +5.9 ps |
| hold at SS and FF, top | +22.8 ps, +6.6 ps | +22.8 ps, +6.6 ps |
| flat timing over both levels, setup at SS and hold at FF | +153.2 ps, +5.8 ps | +54.2 ps, +5.8 ps |
| output edge at a top pin, a tenth of the period (94.1 and 84.2 ps) | 73.8 ps | 73.8 ps |
| clock-tree pins at most 60 ps, partition and top | 56.2 ps, 47.9 ps | 56.2 ps, 47.9 ps |
| partition insertion delay at most 180 ps at SS | 157.2 ps | 157.2 ps |
| static IR drop (VSS), partition 1.0%, top 2.0%, added 3.0% | 0.37%, 1.71%, 2.08% | 0.41%, 1.91%, 2.32% |
| SLVT at most 32% of cells, partition and top | 6.9%, 5.5% | 6.9%, 5.5% |
| own cells, partition and top (limits 44,000 and 92,000) | 22,451, 46,819 | 22,451, 46,819 |
| hold-repair cells, partition at most 846, top at most 91 | **922 (missed)**, 50 | **922 (missed)**, 50 |
| sustained ingest at least 6,500 LLRs per 1,000 cycles | 7,998 | 7,998 |
| drain latency at most 13 cycles | 10 | 10 |
| mutants caught, 85% of all and 70% of control | partition 100%, 80%; top 93.3%, 80% | the same |
| coverage, 90% of lines and of branches | partition 100%, 99.6%; top 99.6%, 99.1% | the same |
| DRC and LVS | partition DRC 0 and LVS pass; top LVS pass, DRC 184 markers on memory rails | the same |
| workload power, partition and top (no limit) | 76.02 mW, 323.16 mW | 84.85 mW, 360.61 mW |

The partition outline was fixed at RTL freeze for 52% utilization, and the channel between the
stacked pairs is 9.966 um (the specification's section "Floorplan"). The figures of every earlier
release, and what each changed, are in the release history ("Releases").

## Build, test and sign-off

The test command is the one that CI runs from a clean checkout:

    bash scripts/ci.sh

It runs the sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` groups at both levels,
the testbench in both simulators, the partition flow through detailed placement with its
equivalence check, the floorplan checks, early sign-off at both grades and most of the own checks'
bad inputs, and ends with a line `N passed, N failed` (38 passed, 0 failed in 699 s in the Release
1.4 run).

The sign-off target rebuilds both levels from a clean checkout to GDS and hand-off views, then runs the
sign-off of `rdm_part`, `rdm_part_fast`, `rdm_top` and `rdm_top_fast` with `--record` and the
project's own checks at both grades:

    make signoff THREADS=8 SIGNOFF_THREADS=4

`THREADS` sets the layout tools and the top's sign-off, and `SIGNOFF_THREADS` each partition
sign-off. The target fails with the list of steps that failed (an OPEN verdict is not a failed
step). It took 6,021 s in the Release 1.4 run.

The main targets:

| Purpose | Targets |
| --- | --- |
| partition | `synth-part`, `place-part`, `cts-part`, `route-part`, `gds-part`, `views-part` |
| top | `synth-top`, `place-top`, `cts-top`, `route-top`, `eco-top`, `gds-top`, `views-top` |
| hand-off views of both levels | `handoff` |
| scan and reset | `scan-shift-part`, `scan-shift-top`, `scan-hops`, `xcheck` |
| floorplan | `check-part`, `check-top` |
| timing across levels | `flat-timing`, `hop-skew`, `exceptions-top`, `path-classes`, `equiv-top` |
| clock trees | `clock-slew`, `clock-trace-part`, `clock-trace-top`, `insertion-check`, `clock-gates` |
| ports, buses and power | `port-edges`, `bus-latency`, `ir-levels`, `check-memory-pads` |
| cells | `vt-share`, `hold-trace`, `hold-gap`, `unit-counts-top`, `spare-map` |
| base layout | `gds-checksum`, `base-layout BASE_COMMIT=...` |
| metal-only changes | `eco-points`, `eco-cone`, `eco-nets`, `eco-layers`, `eco-placement` |

Most checks have a `-bad` target that runs them on a bad input on which they must fail. The
metal-only targets take the base and the changed design by variable (the integration notes,
"Spare cells and later changes").

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst` with their versions.
The flow also uses OpenROAD, Yosys, Verilator and KLayout as installed, and SymbiYosys with Yices
for the proofs behind the mutants.

## Open items

These rows of the pending list (`tb/pending`) stand open after the Release 1.4 run:

| Row | Cause, and what stands in |
| --- | --- |
| `rdm_top:drc:rule/M4.W.3` ('tool:') | The top's DRC takes the memories inside the partition's GDS as empty cells, so the via pads on their M4 supply rails break a width rule (184 markers). The partition's own DRC passes, and `make check-memory-pads` shows all 184 on memory rails. |
| `rdm_top_fast:drc:rule/M4.W.3` ('tool:') | The same markers on the same GDS, at the fast grade. |
| `hold-trace:rdm_part` | 922 hold-repair cells against at most 846. The rise is on the input ports and the longer scan hops of this placement, and no fix has been tried yet. |

Not run or not checked in the Release 1.4 run:

- `make signoff` failed its own `exceptions-top` step on a fault of that script. Commit fec24a4
  fixed it, and the step then passed on the run's routed top, but the whole run was not repeated.
- The DRC deck runs on sampled windows (144 of the top's 720 and 36 of the partition's 121).
- No noise analysis runs at either level. The output edges are held short instead.
- Scan capture is not simulated, only shift.
- The memories have typical-only timing views and no layout, so every figure through a memory,
  and the power, are estimates.
- The cause of the longer scan hops is inferred and was not confirmed by a trial.

## Documents

| Document | Contents |
| --- | --- |
| Gyrefalcon-RDM specification | the plan, floorplan, clocking, power grid, speed grades and sizes |
| Gyrefalcon-RDM interface | ports, registers, resets and ordering, to verify from |
| Integration notes | what the chip must supply, measured figures and hand-off views |
| Bus plan | stations, repeaters, layers, feedthroughs and latency per partition |
| Design review | faults found in the plan, each with its fix and covering run |
| Releases | each release with its commit, run and figures |
| Runs | every run that decided something, with its record |

The documents are in `doc/` and the run records in `runs/`.
