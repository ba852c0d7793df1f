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

The routed top of the Release 1.8 run. The spine runs between the two pairs of partitions, the
ingest bus crosses `u_part_nw` from the west edge, and the two decoder buses cross `u_part_ne` and
`u_part_se` to the east edge.

## Targets and results

Every figure below is from the Release 1.8 run on a clean clone of commit eb49430 (the run record
"Release 1.8 run"). One layout, closed at the fast grade, is signed off at both, so the figures
that do not depend on the period are the same in both columns. The limits are the specification's.

**The top is not signed off.** Both top configurations end SIGNOFF OPEN on one DRC row that the
sign-off command itself gets wrong (see "Open items"). Every other item of the four sign-offs and
every step of `make signoff` passed. **Two targets are missed:** the top's 120 hold-repair cells
against at most 91, and the test command's 1,620 s against its aim of 20 minutes (see "Open
items").

| Target | Standard grade (941 ps) | Fast grade (842 ps) |
| --- | --- | --- |
| sign-off, partition | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| sign-off, top | SIGNOFF OPEN, 28 passed, DRC row open | SIGNOFF OPEN, 28 passed, DRC row open |
| partition setup at SS (fast grade at least +10 ps) | +153.6 ps | +63.4 ps |
| top setup at SS, functional and shift (fast grade at least +10 ps) | +144.2 ps (+248.0 ps) | +45.2 ps (+149.0 ps) |
| hold at SS and FF, partition | +22.8 ps, +6.0 ps | +22.8 ps, +6.0 ps |
| hold at SS and FF, top | +23.3 ps, +6.8 ps | +23.3 ps, +6.8 ps |
| `rst_n` to `ing_ready` and the decoder valids within one core period, slack at SS and FF | +214.3 ps, +337.7 ps | +115.3 ps, +238.7 ps |
| flat timing over both levels, setup at SS and hold at FF | +143.3 ps, +6.0 ps | +44.3 ps, +6.0 ps |
| output edge at a top pin, a tenth of the period (94.1 and 84.2 ps) at every corner, worst over SS, TT and FF in the sign-off's electrical check | 74.4 ps (SS, `dec1_data[63]`) | 74.4 ps (SS, `dec1_data[63]`) |
| clock-tree pins at most 60 ps at SS, partition and top | 54.8 ps, 54.0 ps | 54.8 ps, 54.0 ps |
| partition insertion delay at most 180 ps at SS | 143.5 ps | 143.5 ps |
| static IR drop (VSS), partition 1.0%, top 2.0%, added 3.0% | 0.39%, 1.69%, 2.08% | 0.44%, 1.89%, 2.32% |
| SLVT at most 32% of cells, routed partition and top | 7.4%, 6.4% | 7.4%, 6.4% |
| synthesized cells, partition and top (limits 44,000 and 92,000) | 22,460, 47,183 | 22,460, 47,183 |
| hold-repair cells, partition at most 846, top at most 91 | 685, **120 (missed)** | 685, **120 (missed)** |
| scan chains, partition at most 25 mm, top at most 40 mm | 12.4 mm, 29.7 mm | 12.4 mm, 29.7 mm |
| scan shift and capture through every chain, both levels | passed | passed |
| sustained ingest at least 6,500 LLRs per 1,000 cycles | 7,998 | 7,998 |
| drain latency at most 13 cycles | 10 | 10 |
| DRC and LVS | partition DRC 0 and LVS pass; top LVS pass, DRC 468 markers on memory rails | the same |
| workload power, partition and top (no higher than release 1.4 at 941 ps) | 74.94 mW, 319.12 mW | 83.65 mW, 356.12 mW |
| test command on a clean clone, at most 20 minutes | 39 passed, 0 failed, **1,620 s (missed)** | |

The partition outline was fixed at RTL freeze for 52% utilization, and the channel between the
stacked pairs is 9.966 um (the specification's section "Floorplan"). The figures of every earlier
release, and what each changed, are in the release history ("Releases").

## Build, test and sign-off

The test command is the one that CI runs from a clean checkout:

    bash scripts/ci.sh

It runs the sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` groups at both levels,
the testbench in both simulators, the partition flow through detailed placement with its
equivalence check, the floorplan checks, early sign-off at both grades and most of the own checks'
bad inputs, and ends with a line `N passed, N failed` (39 passed, 0 failed in 1,620 s on a clean clone of commit
f8f0e4d, after the Release 1.8 run). The testbench runs first with the machine to itself, because its
Verilator runs must finish within 40 s of wall time together. They took 34.4 s in that CI
run and 34.4 s in the Release 1.6 run's CI, alone each time, and 42.9 s beside the top's function
group.

The sign-off target rebuilds both levels from a clean checkout to GDS and hand-off views, then runs the
sign-off of `rdm_part`, `rdm_part_fast`, `rdm_top` and `rdm_top_fast` with `--record` and the
project's own checks at both grades:

    make signoff THREADS=8 SIGNOFF_THREADS=4

`THREADS` sets the layout tools and the top's sign-off, and `SIGNOFF_THREADS` each partition
sign-off. The target fails with the list of steps that failed (an OPEN verdict is not a failed
step). In the Release 1.8 run it passed every step in one piece (exit 0 after 12,272 s).

The main targets:

| Purpose | Targets |
| --- | --- |
| partition | `synth-part`, `place-part`, `cts-part`, `route-part`, `gds-part`, `views-part` |
| top | `synth-top`, `place-top`, `cts-top`, `route-top`, `eco-top`, `gds-top`, `views-top` |
| hand-off views of both levels | `handoff` |
| scan and reset | `scan-shift-part`, `scan-shift-top`, `scan-capture-part`, `scan-capture-top`, `scan-hops`, `scan-trace`, `xcheck` |
| floorplan | `check-part`, `check-top` |
| timing and equivalence across levels | `flat-timing`, `hop-skew`, `exceptions-top`, `path-classes`, `equiv-top`, `equiv-part-routed`, `equiv-top-routed` |
| clock trees | `clock-slew`, `clock-trace-part`, `clock-trace-top`, `insertion-check`, `clock-gates` |
| ports, buses and power | `port-edges`, `bus-latency`, `ir-levels`, `check-memory-pads` |
| cells | `vt-share`, `hold-trace`, `hold-gap`, `unit-counts-top`, `spare-map` |
| base layout | `gds-checksum`, `base-layout BASE_COMMIT=...` |
| metal-only changes | `eco-points`, `eco-cone`, `eco-nets`, `eco-layers`, `eco-placement` |

Most checks have a `-bad` target that runs them on a bad input on which they must fail. The
metal-only targets take the base and the changed design by variable (the integration notes,
"Spare cells and later changes"). Release 1.8 is a new layout and uses none of them. The last
metal-only change, revision 02, ran them at commit 9fdc33d (release 1.2.1), which holds its
patches, stage and sign-off configuration.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst` with their versions.
The flow also uses OpenROAD, Yosys, Verilator and KLayout as installed, and SymbiYosys with Yices
for the proofs behind the mutants.

## Open items

These rows of the pending list (`tb/pending`) stand open after the Release 1.8 run, and both were
tried again in the run with the same cause:

| Row | Cause, and what stands in |
| --- | --- |
| `rdm_top:drc:rule/M4.W.3` ('tool:') | The top's DRC takes the memories inside the partition's GDS as empty cells, so the via pads on their M4 supply rails break a width rule (468 markers). The partition's own DRC passes, and `make check-memory-pads` shows all 468 on memory rails. |
| `rdm_top_fast:drc:rule/M4.W.3` ('tool:') | The same markers on the same GDS, at the fast grade. |

Misses that the pending list, which is locked, can't hold:

- The top's hold-repair cells are 120 against its target of at most 91 (86 in release 1.7). Most
  sit on scan hops within the spine (44 at the tree stage, 44 at the route stage), and the worst
  endpoint behind 61 of them is in the handle table, mostly between the beat-index banks of two
  entries, each behind its own clock gate. The cause was not traced further and no change was
  tried in this release (integration notes, "Size").
- CI took 1,620 s on a clean clone of commit f8f0e4d after the Release 1.8 run, over its aim of
  20 minutes (1,206 s in release 1.7's). Every step ran slower than in release 1.7's CI, the top's
  synthesis 104 s against 55 s; the cause was not found. A second CI run, on a clean clone of
  commit 81a1569 (documents only after f8f0e4d), gave 39 passed, 0 failed in 1,370 s, still over
  the aim (its Verilator runs 32.8 s).
- The testbench's Verilator runs took 34.4 s in that CI run, as in release 1.6's, against the
  locked 40 s limit, so on a slower or busier host they can fail it. Their time moves a great deal between runs on
  this machine.

Not run or not checked in the Release 1.8 run:

- The DRC deck runs on sampled windows (144 of the top's 720 and 36 of the partition's 121).
- No noise analysis runs at either level. The output edges are held short instead.
- The capture simulation covers one capture edge from one random state a level. It does not time
  the capture or give fault coverage, and no ATPG patterns exist.
- The memories have typical-only timing views and no layout, so every figure through a memory,
  and the power, are estimates.
- The top's route stage still runs the setup repair's own hold pass before it reads the exception
  that leaves the partition-to-spine hops to the ECO. In this layout it left three hold cells on
  those hops, and the order is not changed.
- The top's worst setup endpoints at SS are the marks of early beats at the ingest port (`ing_tag`
  through a 64-way select of the forced and the taken bits to the head's and skid's flags).
- An excess beat's slot is checked against the slot its handle holds when the beat reaches the
  check stage. If the handle has been placed again for a UCI of another slot by then, an old beat
  is counted in `DROP_SLOT` where the rule gives `DROP_INDEX`, or the other way round; it is
  dropped either way. No test covers that case.
- The test of early beats covers repeated beats behind a held beat 0 only: not beats held up in a
  partition's beat queue, not a segmented UCI, and not a wrong slot on a beat other than beat 0.
- The changed top netlist of `make equiv-routed-bad` was refuted after about 12 minutes of its
  900 s budget beside the partitions' sign-offs, so a busier machine could still run it out.
- The ECO's expected gap for the partition branch leaves out the new wire from the tap. It read
  3 to 7 ps low on two earlier layouts and 1.4 ps high on this one. `make clock-trace-top` checks
  the gap afterwards.
- One surviving control mutant of the top (the handle table's release condition for one handle,
  held in its release branch only in the release cycle) changes no port as far as the testbench
  and a reading of the RTL can tell, and no proof shows it.
- The dispatcher's unit bench, outside CI, fails its `hold` test on the revision 02 rule of a
  stall limit of 0.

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
