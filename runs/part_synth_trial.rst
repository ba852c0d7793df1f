rdm_part trial synthesis
========================

The first synthesis of the partition RTL decides the scheduler window, which is the one sizing
parameter that the plan leaves open (8 to 32 entries, planned at 16, chosen to bring the partition
nearest 22,000 cells). The RTL of commit 74cb7a0 was synthesized, with the edits then in the
working tree of ``rtl/part``, at three windows, with the synthesis script of ``tools/`` (the
step that ``make synth-part SYNTH_PARAMETERS="WINDOW=16"`` runs), the constraints of
``constraints/rdm_part_func.sdc``, the slow-corner Liberty in LVT, RVT and SLVT, registers kept by name and polarity, and the
macros' typical views. Each run took under a minute on 8 threads.

Results
-------

Cells include the nine macros. Area is standard cells only, in um2.

======  =======  =====  =====  ======  =====  ===========  ==========================================
WINDOW  cells    flops  LVT    RVT     SLVT   cell area    latest path (synthesis's layout estimate)
======  =======  =====  =====  ======  =====  ===========  ==========================================
8       22,763   5,544  3,005  19,273  476    3,385        bank read to accumulate, met by 1 ps
12      23,759   5,724  2,613  20,590  547    3,566        bank read to accumulate, met by 1 ps
16      24,983   5,860  2,979  21,187  808    3,739        scheduler ``valid`` to ``depends``, met by 1 ps
======  =======  =====  =====  ======  =====  ===========  ==========================================

The SLVT share is 2.1% to 3.2% of the cells, far below the specification's 32%. Every flop is a
DFFHQNx1 to x3, so each has an SDFH twin of the same drive for the scan swap. The 48 clock gates
of the RTL stay as instantiated ICGx1 cells.

Each scheduler entry costs about 280 cells. WINDOW = 8 is nearest the 22,000-cell estimate, 763
cells (3.5%) over it, and every window is far inside the limit of 44,000. At 16 the scheduler's
dependency matrix becomes the latest path, so a smaller window also takes the scheduler off the
critical path and leaves the bank's read-to-accumulate path as the worst, as planned.

Second trial, commit f7c856f
----------------------------

The RTL moved on during the day (the bank adders, the scheduler's placement logic and the
address generator's walk were rebuilt for timing), so the trial was repeated on a clean export of
commit f7c856f with the same script and settings.

======  =======  =====  =====  ======  =====  ===========  ==========================================
WINDOW  cells    flops  LVT    RVT     SLVT   cell area    latest path (synthesis's layout estimate)
======  =======  =====  =====  ======  =====  ===========  ==========================================
8       21,395   5,640  2,436  18,636  314    3,208        bank read data to ``write_q_data``
12      22,559   5,820  2,581  19,705  264    3,380        address generator walk to in-column test
16      24,298   6,032  4,034  19,912  343    3,611        address generator ``s3_e_last`` to limit
======  =======  =====  =====  ======  =====  ===========  ==========================================

At this commit WINDOW = 12 is nearest 22,000 (559 cells over), with 8 at 605 cells under. The
window now costs 290 cells an entry from 8 to 12 and 435 from 12 to 16. SLVT stays under 2%.

Third trial, commit d672164
---------------------------

The same trial on a clean export of commit d672164 (RTL as of b35b12c), with a fourth point:

======  =======  =====  =====  ======  =====  ===========
WINDOW  cells    flops  LVT    RVT     SLVT   cell area
======  =======  =====  =====  ======  =====  ===========
8       20,094   5,640  1,969  17,933  183    3,113
12      21,404   5,820  2,047  19,121  227    3,301
16      22,692   6,032  2,183  20,292  208    3,497
20      24,310   6,276  2,447  21,595  259    3,735
======  =======  =====  =====  ======  =====  ===========

Here 12 (596 cells under) and 16 (692 over) are nearly equally near 22,000, and 12 is the
nearer. An entry costs 330 cells on average.

Decision and what is open
-------------------------

The window is a parameter of ``rdm_part``, and its value is set in the RTL. By cell count the
choice was 8 at the first commit and 12 at f7c856f and at d672164, with 16 only 96 cells
further off at d672164. The count moves by several hundred cells with each RTL change, so the
choice should be repeated at RTL freeze. Whether the sustained ingest rate holds at 8 is for the bench to show, so this run
does not settle it. The slacks above are the synthesis estimate before placement and were not
checked by layout in this run.
