Scheduler window
================

The bank scheduler's window is the sizing parameter that the specification leaves open (8 to 32
entries, planned at 16). It is set to bring the partition nearest 22,000 cells while one beat
every two cycles still gets through.

Two runs decided it. The cell counts come from the trial synthesis at commit d672164 (RTL
b35b12c), recorded in ``part_synth_trial.rst``. The accepted rates come from the partition unit
test ``tests/unit/rdm_part/run.sh`` with ``WINDOW=n``, which plays the spine against the partition
and measures the beats accepted per cycle over three traffic patterns.

======  ========  ===================  ========================  ==========================
WINDOW  cells     mixed codeblocks     lone N = 32, E = 8,192    32 interleaved N = 32
======  ========  ===================  ========================  ==========================
8       20,094    0.371                0.377                     0.398
12      21,404    0.498                0.501                     0.501
16      22,692    0.500                0.501                     0.501
20      24,310    not run              not run                   not run
======  ========  ===================  ========================  ==========================

A window of 8 misses the rate by a quarter, because four entries arrive each cycle and eight
places leave no room for one bank's backlog. At 12 the unit test holds the rate, and the
partition is 596 cells under the estimate, nearer than 16 at 692 over, so 12 was set first.

The top-level bench then measured the rate through the whole design, with the bench of the
working tree after commit cc1e31d, ``+test=rates`` at seeds 1 to 4, in a copy of the repository
at each window (``signoff run signoff/rdm_top.toml --only design,bench``):

======  ==========================  ===========================  ==========================
WINDOW  back-to-back, one partition  32 interleaved N = 32         lone N = 32, E = 8,192
======  ==========================  ===========================  ==========================
12      0.5000                      0.5000 (seed 3: 0.4995)       0.4995 (seeds 1, 2, 4)
16      0.5000                      0.5000                        0.5000
======  ==========================  ===========================  ==========================

At 12 a lone N = 32 codeblock, whose LLRs all fall on eight words, loses one beat slot in about
2,000 cycles when one bank's backlog fills the window and the address generator stalls. At 16
every run holds one beat every two cycles. The rule is the nearest size at which the rate holds,
so ``WINDOW = 16`` was set (22,692 cells at RTL b35b12c, 3.1% over the estimate). The same runs
measured ``bench_ingest_llr_per_kcycle`` = 7,998 on the workload at both windows.

The choice is to be repeated at RTL freeze, since the cell count has moved by several hundred
cells with most RTL commits.
