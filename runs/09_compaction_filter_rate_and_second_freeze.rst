Release 2.0: compaction, the filter's rate, placement growth and the second freeze
==================================================================================

The first RTL freeze of release 2.0 (5965c54, run r24) signed off at seven
lanes, but a reading of its changes against the requirements found two units'
functions given up: the hub wrote survivors back in place instead of
compacting them, and the half-array matched filter set the rate, so an RB
running alone at a record start issued its next pass 17 cycles after its last
read. This record covers the restored compaction and filter, the lane count
set again, the growth from synthesis to placement, the tests for the mutants
that survived the locked bench, further lane proofs and the full pass of the
new RTL freeze. The reading itself is in the design review (section Reading
of the release 2.0 changes, rows 12 to 16).

The matched filter at the lanes' rate
-------------------------------------

The half array takes four cycles a fetch and eight at a record start, with a
latency of 8 cycles (12). The requirements give an RE four cycles at seven
lanes while all hypotheses survive. We counted the ways to keep up with the
lanes, each filter synthesized alone with the settings of ``make unit-cells``
(the block's clock and grade at SS):

=============================================  ======  =========  ======  ===============  ========
Filter                                         Cells   Registers  um2     Cycles a fetch   Latency
=============================================  ======  =========  ======  ===============  ========
half array (5965c54)                           7,618   695        994     4, 8 at a start  8, 12
full array of release 1.1 (2a81cc0^)           12,616  997        1,661   2, 4 at a start  6, 8
full array at the half array's widths          12,592  989        1,653   2, 4 at a start  6, 8
half array with a Gram array of its own        12,678  1,159      1,662   4                8
=============================================  ======  =========  ======  ===============  ========

The Gram terms of a record take 12 products and 16 squares. At the first RE of
a bank all ten contexts start a record and their fetches come back to back, so
a Gram array of its own must finish within one fetch's four cycles, which
takes three products and four squarers with their accumulators. That costs as
much as the half array saves. A sketch of it passed the filter's unit bench
and was not kept. Gram terms computed ahead would need 720 more register bits
and a second reader of the channel buffer, and a bank's first terms could
still only be computed after the swap; that variant was reasoned about, not
synthesized.

The block takes release 1.1's full array back (the file of 2a81cc0^): it is no
larger than either alternative, has the shorter latency and closed timing in
release 1.1. The full array at the half array's widths is 24 cells smaller,
but the equivalence checker gave no answer on it against release 1.1's filter
twice (900 s each), so it was not taken. The figure of 11,436 cells that the
half array's commit message gives for the full array was not reproduced; the
unit count is 12,616.

With the full array a fetch taken at R+2 returns by R+10, the context is
eligible by R+12 and the loop timer releases the next pass at R+14 at every
RE. The project's bench runs now assert the bound in the scheduler
(``tb/iht_bounds.sv``): a context whose fetch was taken at R+2 must be ready at
R+13, and a context alone in its bank must issue by R+14. A run fails when no
group of an RB that goes on was checked. Every run of the block's bench starts
with a bank of one RB, so on 5965c54's filter all 13 runs fail the bound at RE
8 of that RB, as in the workload run (times in ps)::

   ERROR: tb/iht_bounds.sv:261: sched iht_tb.dut.u_metric_loop.u_sched.u_loop_bounds.g_context[0]:
     slot 0 not ready for RE 8 at 13 cycles after its last read at 664755 (filter 0, loop 1)
   ERROR: tb/iht_bounds.sv:266: sched iht_tb.dut.u_metric_loop.u_sched.u_loop_bounds.g_context[0]:
     slot 0 alone did not issue RE 8 within 14 cycles of its last read at 664755

A trace of that RB gives the last read of RE 7 at cycle 730, the fetch taken at
732, the result at 744 and RE 8's first pass at 747 (R+17). With the full array
the same RB reads last at 726, fetches at 728, gets its result at 736 and
issues at 740 (R+14).

========================================================  ==============  ==========
Figure                                                    5965c54         full array
========================================================  ==============  ==========
workload, cycles per RB                                   219.0           195.0
back-pressure decision held, sign-off simulator (cycles)  406             667
bench runs passing the loop bound                         0 of 13         13 of 13
loop bound checks, workload (fetch at R+2 / alone)        172 / 47        2,936 / 47
of these at a record start                                10 / 5          320 / 5
filter alone, cells                                       7,618           12,616
========================================================  ==============  ==========

The filter's unit bench expects a latency of 6 cycles (8) and a spacing of 2
(4), fails on 5965c54's filter (45,136 fetches refused) and kills its three
mutants. The low clamp of the filter's saturating function cannot be reached
with 16-bit inputs.

Compaction within each lane
---------------------------

The hub now compacts each lane after the prune. A lane's survivors move to its
lowest rows in the order they had, the slots carry their IDs, and the group
writes rows 0 to k'-1, where k' is the count of the lane with the most
survivors. The scheduler takes that count in place of the row mask. Since rows
no longer fix the IDs of a pass, each slot's ID goes to the hub beside the
lanes as its place row (two bits at seven lanes) through a six-stage line from
the store's read. An ID output through the lanes would need the same registers
in every lane and would change their pipelines, and a five-bit line would
take 210 registers against 84. The store's, hub's and loop's assertions now
check the compacted layout: any ID of the lane placed at that row or above, a
packed prefix of the rows read, rows written at their offset in the window.

===============  ===============  ===============
Unit alone       Fixed places     Compaction
===============  ===============  ===============
hub              7,477            8,898
sched            9,775            9,593
survivor_store   1,320            1,320
===============  ===============  ===============

Passes (issued read cycles) of the block's bench:

======================  ================  ===============  ================  ===============
Run                     Fixed, project    Compacted,       Fixed, sign-off   Compacted,
                        simulator         project          simulator         sign-off
======================  ================  ===============  ================  ===============
backpressure, seed 12   12,123            11,683           13,163            12,801
workload, seed 1        12,288            12,288           12,288            12,288
======================  ================  ===============  ================  ===============

The figure of 13,429 passes that run record 08 gives for the back-pressure run
is at six lanes. The saving is small at seven lanes, because six of the seven
lanes hold four hypotheses each, so a group keeps four passes until every one
of those lanes has lost one. The loop unit bench checks every written row
against its model's compacted order, with IDs, metrics and the row count, at 7
and 12 lanes (18 runs), and ``tests/loop/mutants.sh`` shows it failing on six
faulty hubs at both lane counts: reversed order within a lane, survivors left
in place, written or compared IDs taken from the table, ties by lane order and
by pass order.

The lane count
--------------

Each lane count was synthesized and placed with the restored units on an
outline sized by the floorplan's rule (runs r27 and r28, and r26 for seven
lanes; eight lanes, r29, on the older outline, at 70%); placed counts are
logic cells without taps:

=====  ===========  ======  ======  ======  =============
Lanes  Synthesized  Placed  Growth  Macros  Cycles per RE
=====  ===========  ======  ======  ======  =============
5      69,521       90,933  1.308   13      5
6      65,145       74,722  1.147   13      5
7      66,256       76,126  1.149   14      4
8      83,734       95,351  1.139   14      4
12     88,786       n/a     n/a     16      3
=====  ===========  ======  ======  ======  =============

Seven lanes come nearest to 80,000 placed cells, 3,900 below, and six next.
Six and five lanes need five rows a context, so an RE costs five cycles and the
worst RB about 243 of the 251 cycles, as release 1.1 measured at five lanes;
seven take 195.0. Five lanes place more than six or seven because their
placement starts 608 ps short at the filter's operand registers, and timing
repair inserts 13,820 buffers. ``LANES`` stays 7. The back-pressure case of the
locked bench no longer enters the argument: it holds ``dec_ready`` low 2,500
cycles from a swap, so its figure is 2,500 less the time of slot 0's RB and
depends on the seed and the simulator's random stream.

The outline is sized again by the floorplan's rule from the seven-lane
synthesis (10,531 um2 of cells after the scan swap, 9,666 um2 of macros),
with the cells grown by the 18.8% that placement now adds in place of a
quarter: a box of 264.060 x 176.040 um (46,485 um2), less its north-east corner
from x = 158.436 and y = 88.020 um, with a core L of 35,306 um2 for a target of
35,235 um2.

Growth from synthesis to placement
----------------------------------

Run r24 placed 87,246 logic cells (87,260 with the macros) from 59,718
synthesized, a factor of 1.461 against +21% of cell area. We counted the added
cells by cause on r24's placement, rebuilt with its settings (its placement
DEF identical to r24's), and turned off the step that added most of them. On
the same RTL the placement then holds 67,940 logic cells, a factor of 1.138
(run r25). The constraints and the slew, capacitance and timing limits are
unchanged.

Where the cells came from
~~~~~~~~~~~~~~~~~~~~~~~~~

``make growth`` (``scripts/cell_growth.tcl``) compares the placement database
with the floorplan's netlist, which is the synthesized netlist after the scan
swap. Cells keep their names through placement, and the repairs name the cells
they add by kind. Each added buffer or inverter is traced back to the cell or
port that drove its net before placement, which gives its unit, its net class
and the slack there. The script then takes the repair buffers out in a copy of
the session and judges each root net against its slew and load limits as it
stood, and again with its driver at the strongest drive of its kind.

To find the step of each kind we also listed the cells after every step of
``flow/place.tcl`` on the base build:

=========================================  =======  =======  ===========
Step (base, r24 settings)                  Added    Removed  Logic after
=========================================  =======  =======  ===========
floorplan (synthesized, scan swapped)                        59,718
global placement, timing-driven            20,601   1,195    79,124
scan chains and scan enable tree           585      9        79,700
port buffers                               373               80,073
global placement again, incremental        10,082   3,720    86,435
design repair, ports under case analysis   665               87,100
design repair, scan enable free            526               87,626
timing repair                              1,546    1,930    87,242
repair and legalization, second round      4                 87,246
=========================================  =======  =======  ===========

The timing-driven placer runs repair passes of its own at two overflows, and
keeps what they add. Its two runs added 30,683 buffers and inverters (named
``rebuffer``), and 26,853 of them remain in the placed design. The table of
``make growth``, base against fix:

================================  =======  =======
Added or removed, by cause        Base     Fix
================================  =======  =======
placement repair                  26,853   0
design repair (slew and load)     875      6,927
timing repair, rebuilt logic      1,542    0
hold repair (at placement)        0        2
port buffers                      373      398
scan enable tree                  585      585
tie cells                         319      319
removed (buffers, ties, logic)    -3,019   -9
placed logic cells                87,246   67,940
growth over 59,718                1.461    1.138
================================  =======  =======

No cell was added for wire length or fanout: the flow sets no wire-length
limit and the SDC no fanout limit, and the repairs named no cell for either.
Copies of gates: none. Resizes without new cells: base 15,485 (11,036 of them
threshold voltage only), fix 23,699 (14,409).

Where the added buffers and inverters stand (by the unit of the root driver;
unnamed cells take the unit of the named cells they feed):

==============  =====  =====
Unit            Base   Fix
==============  =====  =====
scheduler       4,438  955
hub             3,778  648
lane 5          3,025  914
mfilt           2,722  851
lane 4          2,458  617
ingest          1,299  392
lanes 0 to 3    3,477  749
lane 6          154    39
re_buffer       1,040  606
store           1,000  501
channel_buffer  457    291
pull, ring      563    150
ring_rst_sync   0      1
ports           1,545  1,024
unnamed         2,897  174
==============  =====  =====

By the class of the root net:

=======================  ======  =====
Net class                Base    Fix
=======================  ======  =====
fanout 1                 7,905   1,009
fanout 2 to 4            13,118  2,214
fanout 5 to 16           3,758   1,858
fanout 17 to 64          656     1,069
fanout 65 or more        61      482
broadcast to lanes       252     181
new logic                1,509   0
input ports              349     400
output ports             134     113
scan enable              1,111   585
resets                   0       1
clock gate enables       0       0
=======================  ======  =====

The placer's repairs buffered 14,613 nets. 20,685 of their 26,853 cells stand
on nets of one to four loads. 5,987 nets got a pair of INVx1, most often right
behind a scan flop's QN or an adder output, and the buffered nets of one load
are 2.1 um long at the median from driver to load. 13,537 stood where the
root driver had more than 20% of the period of setup slack, and only 885 where
it had under 5%. Of the trees made of buffers alone (5,052 cells), 2,295
buffers sat on nets that meet their limits without them, and 1,363 on nets
that meet them once the driver takes its strongest twin. The 16,900 inverters
were not judged this way, since some of them feed logic of both polarities.
Nets of eight loads or more that reach three lanes or more (the matched
filter's results and the Gram sums among them) took 252 cells before and 181
after, so a planned tree would save little there.

Fixes
~~~~~

1. Timing-driven global placement keeps the netlist as synthesized
   (``-keep_resize_below_overflow 0`` on both calls, ``flow/place.tcl``). The
   design repair that follows then buffers only nets that break a limit. With
   this fix alone (expA, 68,477 cells, +35.4 ps) it added 6,907 buffers for
   4,747 slew and 7 capacitance violations, and timing repair needed sizing,
   3 buffers and no rebuilt logic.
2. The scan enable tree uses BUFx8 at every level instead of BUFx4
   (``flow/scan_stitch.tcl``). A BUFx4 leaf drove its 24 loads at 95 ps
   median (509 of 512 leaves over the 90 ps limit, 28 fF), and the design
   repair with the enable freed added 550 buffers and resized 510. With BUFx8
   that repair finds nothing, and the tree keeps its 585 buffers.

======================================  ==============  ==============
At placement (SS)                       Base (r24)      Fix
======================================  ==============  ==============
placed logic cells                      87,246          67,940
setup WNS                               +18.3 ps        +35.6 ps
hold WNS at SS / FF (no tree yet)       +7.8 / -10.9    +7.1 / -8.1
cell area                               11,612 um2      10,866 um2
utilization over the L                  61.8%           59.6%
SLVT share of instances                 9.3%            15.2%
power (placement, default activity)     157 mW          156 mW
leakage                                 2.59 mW         2.74 mW
======================================  ==============  ==============

The power is the layout tool's report at SS with its default activity and no
clock tree, so it only ranks the two.

Over three placement seeds: base 87,246, 86,784 and 86,689 logic cells at
+18.3, +39.8 and +23.7 ps; fix 67,940, 68,165 and 68,081 at +35.6, +30.7 and
+21.4 ps. The count moves by about 500 cells with the seed, the setup slack
by up to 16 ps.

The later stages of the fix (r25)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==================  ===================
After the stage                        r24                 Fix
=====================================  ==================  ===================
clock tree: setup, hold SS / FF        +25.2, +22.2/+9.8   +12.2, +18.3/+10.0
route: setup, hold SS / FF             +32.4, +24.8/+9.8   +13.0, -0.0/-0.4
ECO: before (extracted)                no repair needed    hold -7.4 / -8.3
ECO: after                             as routed           +13.0, +20.3/+5.5
routed logic cells                     92,812              73,984 (74,414 ECO)
hold buffers of the clock tree stage   3,296               3,661
router DRC (route and ECO)             0                   0
=====================================  ==================  ===================

The routed design keeps positive slack, but with 19 ps less setup than r24.
The clock tree stage's timing repair stops at its own aim (+16.0 ps, after
6,569 resizes against r24's 21,890), and the route gained little on it. The
extracted hold missed by 8.3 ps, so the ECO stage ran its hold repair and a
detailed route (0 DRC). The flow's route report lists 22 clock pins above the
60 ps clock slew limit at SS, up to 69.1 ps, against r24's 11 up to 66.0 ps;
r24 passed the sign-off electrical check with its list. The sign-off command
was not run on the fix.

Tried and rejected
~~~~~~~~~~~~~~~~~~

=========================================  ======  ===========  ========  =====
Setting (placement, SS)                    Build   Logic cells  Setup     SLVT
=========================================  ======  ===========  ========  =====
main's settings (r24)                      base    87,246       +18.3 ps  9.3%
placer keeps the netlist (fix 1)           expA    68,477       +35.4 ps  16.4%
fix 1 and crosstalk cures off              expC    68,477       +35.4 ps  16.4%
fix 1 and synthesis buffers removed        expD    73,267       +14.7 ps  17.7%
fix 1 and BUFx8 scan enable tree (fix)     expB1   67,940       +35.6 ps  15.2%
fix 1, BUFx6f leaves, BUFx8 above          expB2   72,682       +25.4 ps  12.8%
=========================================  ======  ===========  ========  =====

- Crosstalk cures off (the layout tool's own setting, on top of fix 1, expC):
  every figure identical to fix 1, so the cures add nothing here and no hook
  was added.
- Synthesis buffers removed before placement (``remove_buffers`` on top of
  fix 1, expD): 495 buffers out, but design repair added 7,154 and timing
  repair rebuilt 2,633 cones: 73,267 cells at +14.7 ps. The synthesis trees
  serve.
- BUFx6f leaves under BUFx8 (expB2): the scan repair found nothing, but
  timing repair then rebuilt 3,258 cones (72,682 cells at +25.4 ps). This
  shows how far one small change in placement can move timing repair.

At the second freeze
~~~~~~~~~~~~~~~~~~~~

On the new RTL (full-array filter and compaction) the same settings place
76,126 logic cells from 66,242 (1.149) on the new outline. On release 2.0's
first outline, at 64.4% over the L, the placement had started short and
timing repair rebuilt 7,384 cells (81,987 placed, 1.238), which the outline
sized by the rule avoids. ``make growth`` on the new RTL's placement:

=======================================  ======
Added, by cause                          Cells
=======================================  ======
design repair (slew and load)            8,252
port buffers                             398
scan enable tree                         921
tie cells                                320
hold repair (at placement)               2
removed                                  -9
placed logic cells                       76,126
=======================================  ======

Of the design repair's buffers on trees without inverters, 1,852 stand on
nets that meet their limits without them by the placement estimate (the
repair keeps an allowance for routing that none of its options sets), and
2,790 on nets that would meet them with the driver at its strongest twin. A
sizing pass ahead of the design repair was not tried.

The script takes a cell's cause from the name that its repair gives it. The
same name serves the placer's own repair and a part of timing repair, so at
five lanes 13,627 of timing repair's buffers are listed as the placer's
(its log reports no area kept, GPL-1013). Where a buffer is taken out in its
analysis, seven carry outputs were left without a net, which it counts and
names.

Directed RBs for the mutants that the locked bench missed
---------------------------------------------------------

Four mutants of the sign-off command's draw survived the locked bench at
5965c54, and so did a tie-break by lane order. A second bench of the block's
top, ``tests/directed/iht_directed_tb.sv``, drives the ports only and checks
every decision bit for bit against the reference model. Its RBs are built in
integers, without the random stream, so they are the same in both simulators,
and every threshold set is committed on the ring before a core reset, so the
bench knows the set of every RB. The sign-off command takes it as an extra
bench, with a second one that is the locked bench's full-scale run, which the
main bench's twelve runs leave out (without ``+expect_clamps``, whose tally
comes from the bounds that only the project's runs bind in).

=====================  ========================================================  ==========================
Run                    What it drives                                            Fault it shows
=====================  ========================================================  ==========================
all_zero               zero samples and records, NOISE 0: all 25 hypotheses      tie-break by lane order;
                       tie at 0 for 48 REs, answer "none", margin 0 (11 RBs at   "none" missing at the
                       the reset thresholds, 6 more at T_stop 0, stop at RE 1)   first RE
first_re               zero records, NOISE 2000: "none" leads rank 1 QPSK by     the store's first-RE
                       P = 2773 at the first RE; T_stop = P stops there by       table, empty places of
                       lead, then T_prune = P - 1 by single (16 RBs)             lane 6 rows 1 to 3
lane_emptied           orthogonal real columns, c = 1 QPSK for two or three      the scheduler's row-mask
                       REs, then c = j; NOISE 289 (P = 400), T_prune 3200: rows  stop flag inverted
                       1 to 3 empty at the second RE and the RB goes on to a
                       single stop on c = 1 near RE 26 (8 RBs)
backpressure_first     a bank whose first RB stops at RE 1 and whose nine        a decision not held, a
                       others tie for 48 REs; its first decision is held 3,000   loop that waits for the
                       cycles from the cycle it is offered; eleven RBs offered   port, an eleventh slot,
                       during the hold (22 RBs)                                  a swap before the last
                                                                                 decision
one_rb_bank            four banks of one RB, each pushed once the decision       (the loop bound, from the
                       before it has left; two run 48 REs with all 25            project's bounds file)
                       hypotheses (4 RBs)
=====================  ========================================================  ==========================

``tests/directed/mutants.sh`` applies each fault to a copy of the RTL, found by
pattern, and builds it in Verilator without assertions, run from registers and
memories of all ones, as the sign-off command runs its mutants:

==============================  ==================  ==================================================
Fault                           Run                 Decision seen, against the model
==============================  ==================  ==================================================
sched.sv row-mask stop flag     lane_emptied        rank 1 p 2 mod 2, RE 48, limit, margin 32, against
inverted                                            rank 1 p 0 mod 2, RE 26, single, margin 50
survivor_store.sv first-RE      first_re            "none" at RE 2, lead, margin 86, against RE 1,
table, lane 6 row 1 (drawn)                         margin 43
same, rows 2 and 3              first_re            as row 1
same, row 0 ("none" missing)    all_zero, first_re  rank 1 p 0 mod 0 in place of "none"
hub tie-break by lane order     all_zero            rank 1 p 0 mod 0 in place of "none"
mfilt.sv operand valid at 1     none at the ports   the scheduler's assertion in the project's
                                                    simulator
==============================  ==================  ==================================================

Six more faults show that each check of the runs can fail (a decision not
held while ``dec_ready`` is low, a loop that issues nothing while a decision
waits, an eleventh slot in the filling bank, a swap before the held bank's last
decision, and two edits that take an RB off its case). The results above are
those of 5965c54; on the new RTL the row-mask fault (now a row count kept
through the RB) gives rank 2 p 1 mod 1 at RE 48, and the rest are the same.

The row-mask mutant re-reads a row whose survivors were all pruned, with the
slots of its last write, so a pruned hypothesis returns with the metric of the
RE before it was pruned. Run record 08 reasoned that such a slot is pruned
again at once; that holds only while the increments stay as they were. In
``lane_emptied`` the signal moves to c = j after the rows have emptied, and the
stale c = j 64QAM slot wins the RB.

The first-RE table mutant fills an empty place of lane 6 at the first RE only,
with ID 0 and metric 0, so a copy of "none" joins the pass. It changes a
decision only where "none" is best at the first RE, where the copy blocks a
lead or single stop; ``first_re`` builds that case.

The filter's operand valid held at 1 cannot be seen at the ports. The repeated
results between fetches carry the last fetch's slot and RE, and the scheduler
takes a result only for a context whose fetch with that slot and RE is
outstanding. Only power and the scheduler's assertion that every result is
awaited see it. The reasoning holds for the full array too.

The interface did not say that an offered decision stays on the port until it
is taken, and the specification does not define when an RB has retired; the
bench checks the valid and ready rule and only what both readings of
"retired" share.

Lane proofs
-----------

The lanes of release 2.0 are each built for the IDs of their places (the plan's
section Metric loop). We proved them against release 1.1's general lane
(commit f621285), which scores every ID, at seven lanes. Each job compares a
word-level reference of the golden with the other side synthesized alone by
the flow's synthesis script. Both sides sit behind the same top, which drives
``in_id`` either with one ID tied or from a ``pick`` input over the lane's IDs,
and leaves release 1.1's ``out_id`` open. The top comes from
``scripts/lane_proof_top.py``. ``tools/lane_proofs.mk`` builds and runs every
job from a clean checkout and takes the general lane with ``git show``. Every
job ran on two threads with a budget of 1,800 s, or 1,200 s for the mutants,
lane 4 and the second run of lane 6, and at most two jobs ran side by side. The checker took more than its two
threads when free (up to 3.5 cores), so the jobs were held to two cores each
with taskset.

Why the first attempt gave no answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt (twelve lanes, lane 1, free registers) asked for the lanes to
agree a few ticks after any power-up state. We take that claim to be out of
reach for these lanes. The lane's data registers have no reset, and its
pipeline clock stops when nothing is valid, so ``out_metric`` can keep
power-up contents that differ between the two designs.
We repeated the setting on the smallest case, lane 0 with ID 1 tied, and got
the first attempt's answer again::

   diagnosis: 910 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
   its share at 644 s; no-proof no relation between the registers was found

The same case proves in 312 s once both lanes start from a reset. ``rst``
holds the pipeline clock on, so seven cycles of reset flush all six stages and
leave contents that follow from the inputs alone. Every job below starts that
way (``reset: {rst: 1}``, seven cycles, ``scan_en`` held at 0).

Attempt A: one ID at a time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_id`` is tied to one ID on both sides, so every field of the ID is a
constant in both lanes. Every ID of lane 0 (rank 1, QPSK) and lane 5 (rank 2,
64QAM and 256QAM) was run:

====  ====  =====  =========
Lane  ID    Exit   Time (s)
====  ====  =====  =========
0     1     0      312
0     5     0      247
0     9     0      148
0     13    0      267
5     19    0      484
5     23    0      537
5     20    0      1,404
5     24    0      1,437
====  ====  =====  =========

Exit 0 means the checker proved the two lanes equal and its proof checker
accepted the certificate. Each line reads:
``Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
mode reset, with registers free (not paired one to one), assuming inputs held
at constants: scan_en=0; the run starts from a reset, 7 ticks of clk: rst=1``.

Attempt B: the whole lane
~~~~~~~~~~~~~~~~~~~~~~~~~

``in_id`` is driven from ``pick`` and can take a different ID of the lane in
every cycle, as in the block. This is the first attempt's wrapper with the
reset start in place of settling.

====  ========================  ====================  ==============
Lane  IDs                       Exit                  Time (s)
====  ========================  ====================  ==============
0     1, 5, 9, 13               0                     137
1     2, 6, 10, 14              2 (no answer)         1,694
4     17, 21, 18, 22            2 (no answer)         1,122
5     19, 23, 20, 24            0                     841
6     0                         0                     819
2, 3  (not run)
====  ========================  ====================  ==============

Lane 1 ended with ``INCONCLUSIVE (exit 2): budget-exhausted the search for a
relation used up its share at 1693 s; no-proof no relation between the
registers was found`` (865 registers without a partner). Lane 4, with a budget
of 1,200 s, ended the same way after 1,122 s. It listed 50 points that differ
when registers are paired by name or behaviour (bits of ``k_gd_2``, with
``gd_r_1`` as a suspect that may have to be the complement), 493 registers
without a partner, and no trace. A first run of lane 6 ("none") was stopped
at 607 s, still searching, to leave the time to lane 5. A second run with
1,200 s proved it in 819 s. Lanes 2 and 3 were not run.

The netlist that stood in for the built lane is proven against the built
lane's own RTL as well, with the same top and start. Synthesis gave the same
netlist in a lane's job and its link (compared for lanes 0, 1, 5 and 6). The
links of all seven lanes passed (exit 0)
in 2 to 10 s, so where attempt B proved, the chain reaches from release 1.1's
RTL to the built lane's RTL.

A job is seen to fail on a wrong pair: release 1.1's lane with ID 5 tied
against the built lane 0 with ID 1 tied ends ``NOT-EQUIVALENT (exit 1)`` after
4 s, with a trace.

The mutant of lane.sv:926
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant list of r24 names it as mutant 26, survived::

   rtl/lane.sv:926: bit 2 of '{1'b0, fold_b_i_3} + {1'b0, ~thresholds_b_3[k]}' stuck
   at 0, in the logic of u_metric_loop.g_lane[5].u_lane.g_rank2.margin_i_3
   (Yosys's $add, pin Y, bit 2 of 23)

The mutated netlist of that check puts it on the compare for k = 0 (threshold
2 kg_b of the I rail): bit 2 of the first sum, fold + ~T, is held at 0 before
the sign is added. The project's copy does the same in RTL, built outside the
repository by ``tools/lane_proofs.mk``, and the job compares it with the built
lane 5.

===========================  =============  ========
Job                          Exit           Time (s)
===========================  =============  ========
lane 5, IDs free             2 (no answer)  1,119
lane 5, ID 19 tied           2 (no answer)  1,050
===========================  =============  ========

Both jobs ended with ``INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no
relation between the registers was found``, so the mutant is neither proven
equal nor shown different by the checker. Both times the checker placed a
difference at the input of ``g_rank2.level_b_i_4[0]``, with the registers
paired by name or behaviour (``points that differ ... (1): _1189_[0]:data``
with the IDs free, ``_1165_[0]`` with ID 19), but found no run from the reset that carries it to ``out_metric`` within the
budget. The job with the IDs free was run with the same top, copy and
job file, before the make include existed.

The mutant is not equivalent. The second addition carries through bit 2: for
a negative v with fold = T, that is abs(v) = 2 kg_b + 1, the lane sums
fold + ~T = 2^22 - 1 and the sign carries out, while the mutant's sum has bit 2
clear and does not. The compare then reads abs(v) > 2 kg_b as false, the level of
layer b drops from 1 to 0, and the distance of layer b comes out 4 higher
before scaling (kg_b - 2 abs(v) in place of 9 kg_b - 6 abs(v)), which can move the
metric by one. The lane's unit bench (``tests/lane/run.sh`` on configuration
7:5 with the mutant copy as ``LANE_FILE``) sees it::

   MISMATCH edge 1395: valid 1 metric 495818, expected metric 495817
   lane 5 of 7: checked 99781 outputs, 35 errors

The unmutated lane passes the same run with 0 errors. The reasoning in
the section "Mutants that the locked bench misses" of the run record on area
recovery and seven lanes, that the stuck bit does not enter the carry that the
compare reads, is wrong. The mutant is a test gap of the locked bench, and the
lane's unit bench kills it.

What the lanes rest on
~~~~~~~~~~~~~~~~~~~~~~

- Lanes 0, 5 and 6 are proven equal to release 1.1's lane for every sequence
  of their IDs, from a reset of seven cycles, through the built lane's netlist,
  which is proven against the built lane's RTL.
- Every ID of lanes 0 and 5 is proven one at a time as well (attempt A).
- Lanes 1, 2, 3 and 4 rest on simulation: the lane's unit bench over every
  lane of seven, and the block's bench. Their netlists are proven against
  their own RTL, which says nothing about release 1.1's lane.

Caveats
~~~~~~~

- The reset of seven cycles is longer than the specification's minimum of four
  edges (the plan's section Resets). After a shorter reset the two lanes can
  show different ``out_metric`` while ``out_valid`` is low, which the hub never
  reads. The claim covers the lane from a flushed pipeline only.
- ``in_id`` is held to the lane's IDs in every cycle. In the block a slot that
  is not valid can carry another ID (an empty place reads 0, a row never
  written reads what the macro holds). Those passes are not valid and feed
  forward only, but they are outside the proof.
- ``scan_en`` is held at 0, and the control rule is a best-effort guard.
- Attempt A alone covers runs in which every pass has the same ID. Attempt B
  covers mixed IDs where it proved. The netlists of attempt A, one per ID,
  have no link of their own.

RTL freeze and full pass
------------------------

The RTL of the second release 2.0 freeze is that of commit f10a82a (the
filter), with compaction from 9d8f527; nothing under ``rtl/`` changed after it.
The outline joined it at 587b8b5. Run r26 is a clean ``make signoff
SIGNOFF_ARGS=--record`` of commit 664f1fb in a fresh clone with an empty build
folder: the layout took 185 s, the whole run 40 minutes. The sign-off command
ended in **SIGNOFF PASS** (28 checks passed, six not applicable), and every own
check passed::

   signoff              SIGNOFF PASS iht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack                PASS  slack gate: setup_ss_wns_ps 30.7 ps, met; ... hold_ff_wns_ps 8.5 ps, met
   floorplan-routed     PASS  check_floorplan: 9 passed, 0 failed (final.def)
   vt                   PASS  SLVT 19.1% of 82034 instances (...) limit 28%
   clock                PASS  clock: check_clock: 3 passed, 0 failed (final.def)
   equivalence          PASS  Verdict: EQUIVALENT (exit 0) ...
   scan-shift           PASS  scan: 9 chains, 12532 flops, pass
   reset-random         PASS  random: 24 passed, 0 failed

=======================================  =============================  =============================
Figure                                   r24 (first freeze)             r26 (second freeze)
=======================================  =============================  =============================
commit                                   e64e95e                        664f1fb
setup at SS (sign-off)                   +41.7 ps                       +42.8 ps
hold (sign-off, worst at FF)             +9.45 ps                       +8.45 ps
shift setup at SS                        +539.8 ps                      +597.6 ps
power (workload, TT)                     150.8 mW                       153.3 mW
static drop VDD / VSS                    0.98% / 1.16%                  1.01% / 1.21%
cycles per RB, worst case                219.0                          195.0
coverage, lines / branches               100% / 98.4%                   100% / 98.7%
mutants, all / control                   90% / 95%                      96.7% / 100%
synthesized cells (sign-off / flow)      59,718 / 59,732                66,242 / 66,256
placed logic cells                       87,260                         76,126
routed instances without fill and taps   92,812                         82,034
SRAM macros                              14                             14
die (box)                                260.874 x 173.880 um, 45,361   264.060 x 176.040 um, 46,485
utilization over the L (routed)          63.3%                          63.0%
SLVT share                               12.9%                          19.1%
=======================================  =============================  =============================

The five worst setup paths at SS lie in the rank 2 lanes, 21 cell stages each
from a register to a register of the same lane:

====================================================  ====================================  ======
Start                                                 End                                   Slack
====================================================  ====================================  ======
g_lane[5] ``level_a_q_2[0]``                          g_lane[5] ``g_rank2.v_b_q_3[5]``      42.8
g_lane[4] ``g_rank2.distance_5[1]``                   g_lane[4] ``out_metric[7]``           44.6
g_lane[4] ``g_rank2.distance_5[1]``                   g_lane[4] ``out_metric[10]``          44.8
g_lane[4] ``g_rank2.distance_5[1]``                   g_lane[4] ``out_metric[14]``          45.7
g_lane[4] ``g_rank2.distance_5[1]``                   g_lane[4] ``out_metric[6]``           46.3
====================================================  ====================================  ======

They are limited by the rank 2 chain itself: layer a's slicer level feeds the
cancellation that forms layer b's input, and the distance sums feed the clamped
add, each a carry-save tree and a carry-propagate adder inside one stage. The
filter's product trees, the worst paths at synthesis, closed by placement.

The five worst hold paths at FF (ps) are short paths with the hold uncertainty
of 8 ps and the 3% late derate on the capture clock:

====================================================  ====================================  ======
Start                                                 End                                   Slack
====================================================  ====================================  ======
g_lane[4] ``level_a_i_2[0]``                          g_lane[4] ``mag3_a_i_2[1]``           8.5
u_store ``write_slots_q[139]``                        store macro 2 (write data)            8.7
u_store ``write_slots_q[142]``                        store macro 2 (write data)            8.8
g_lane[2] ``level_a_q_2[0]``                          g_lane[2] ``mag_a_q_2[12]``           9.9
g_lane[5] ``g_rank2.distance_5[16]``                  g_lane[5] ``g_rank2.distance_5[15]``  9.9
====================================================  ====================================  ======

The lane paths are register to register with no cell between (one stage, the
launching flop), held by hold repair to the margin it aims at; the store paths
run through two hold buffers into the register file's write data pins, whose
typical-only view asks 50 ps of hold.

Lane 5's first threshold of layer b at the ports
------------------------------------------------

The sign-off mutant check left one mutant alive. It holds bit 2 of
fold + ~T at 0 in lane 5's compare of layer b's I rail against 2 kg_b
(``rtl/lane.sv:926``). The compare only changes when fold = T with v negative,
that is v = -(2 kg_b + 1), and the locked bench never sends that value to a
hypothesis that decides anything. The directed bench now has a run,
``test=layer_b_edge``, that sends it to ID 19 (rank 2, c = 1, 64QAM), which is
placed in lane 5.

The RB uses one record pair for all 48 REs. The columns are given in units of
1024: h0 = (-2 - 14j, -8 + 17j, 19 - 20j, -10 - 13j) and h1 = (-7 - 13j,
-12 + 12j, 14 + 10j, -8 - 6j). The sample is ((h0 + h1) x_a + (h0 - h1) x_b)
79 / 1024 with x_a = -1 + 3j and x_b = -2 + 3j, so layer b's I rail lies on
the threshold between -1 and -3. The bench then steps the real part of
antenna 0 until the model puts that rail at exactly -(2 kg_b + 1). The RE that
results is y = (6547 + 1343j, -7110 - 6873j, 6083 + 14536j, 7900 - 2133j). The
model gives v = -2579 and kg_b = 1289 there. Slicing that rail to +-1 instead
of +-3 raises ID 19's layer-b distance by 4, and after the scaling by 79 / 1024
its increment goes from 97 to 98. With NOISE at 0, ID 19 leads at the first
RE by 514 over ID 20 (611). T_stop is set to 514 and T_prune to 0xFFFFFF.

============  ===========================================================
Design        Decision
============  ===========================================================
RTL, model    rank 2 p 0 mod 2, res 1, reason 1 (lead), margin 8
Mutant        rank 2 p 0 mod 2, res 2, reason 1 (lead), margin 16
============  ===========================================================

The run passes on the RTL in both simulators (``sh tests/directed/run.sh``,
six of six runs in each). ``tests/directed/mutants.sh`` builds the mutant in
Verilator as a guarded edit of the compare, for lane 5's IDs and k = 0 only,
and the run kills it::

   lane5_layer_b_first_threshold: killed by layer_b_edge
       ERROR 371.7 ns cycle 409: decision 0: got tag 37 rank 2 p 0 mod 2 res 2
       reason 1 margin 16, the model gives tag 37 rank 2 p 0 mod 2 res 1 reason 1
       margin 8

Each of the run's four checks is also shown to fail on its own edited copy of
the bench: no boundary value found, the value one step off (-2 kg_b),
a rival counted as ID 19, and T_stop one above the lead. The script ends
``mutants: 18 killed, 0 survived, 0 broken``.

With the run among the directed bench's plusargs, the sign-off mutant check
(``--only design,bench,mutants``) catches mutant 30 with
``iht_directed_tb.test=layer_b_edge,seed=6``. Its verdict reads ``all: 100 %
(at least 85), 30 of 30 caught (1 others proved equivalent)`` and ``control:
100 % (at least 70), 20 of 20 caught``. The check's note still gives 93.3% for
the locked bench alone, which is the figure that binds at a release. Mutant 30
and survivor_store.sv:60 (mutant 2) are caught only by the directed bench.

The run was added after r26, so r26's mutant check (29 of 30, survivor 30
above) predates it; the check with it was run on commit e956656 (``--only
design,bench,mutants,coverage``). The lane's own fault script
(``tests/lane/mutants.sh``) has the same fault and kills it in every
configuration that holds lane 5's IDs.

Not run or still open
---------------------

- The sign-off command's release run of release 2.0 was not run for this
  record; release 1.1 stays the release.
- ``make handoff`` on r26's database (rebuilt, its final DEF identical) passes
  every check of the views but the timing models' tolerance: at SS the model
  makes the ring inputs' hold 16.43 ps tighter than flat timing
  (``ring_in_data[17]``, 64.9 ps against 81.3 ps), against the check's 15.0 ps,
  where release 1.1 read 14.62 ps. A placement region that held the ring's
  registers under their pins brought the flat hold slack to 12.7 ps and left
  the gap at 15.91 ps, so the gap does not follow the data path's length; the
  region changed the placement's timing repair (81,843 placed cells) and was
  not kept. The item stands in the pending list as ``liberty-models``, and the
  hand-off make target now judges this check against that list. ``make
  handoff-faults`` finds 21 of 21 damaged views.
- The locked bench alone catches 28 of the 30 mutants of the draw (93.3%),
  which is the figure that binds at a release; the first-RE table mutant and
  lane 5's layer b compare mutant are caught only by the directed bench.
  ``layer_b_edge`` covers the I rail's lowest compare of ID 19 alone.
- Lanes 1 to 4 have no proof against release 1.1's lane; they rest on the
  lane's unit bench and the block's benches.
- Six branches of the lane are not reached by the block's benches, all but
  one switched off by the placement at seven lanes.
- The growth script's causes come from the repairs' cell names, which two
  steps share.
- The locked bench's back-pressure case measures its stimulus (2,500 cycles
  less slot 0's RB time), so its margin depends on the seed and the simulator;
  ``backpressure_first`` of the directed bench holds the first decision of a
  bank for a fixed count instead.
