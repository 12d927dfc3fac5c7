Rank 2 candidate pair, six lanes and release 2.3
================================================

Release 2.2 named rank 2 interferers wrong on channels whose columns are of
unequal gain, correlated or zero, and its repair had taken utilization and the
placed cell count away from the requirements. Release 2.3 mends the candidate
pair at its cause, sizes the outline again for 63% within the die-area goal of
51,000 um2, sets the lane count again by the Size rule and is laid out and
signed off (run r54).

The candidate pair
------------------

Rank 2's zero-forcing estimates were formed from Gram terms and z cut until
G00' + G11' was below 256. A column 15.6 dB weaker than the other kept two or
three bits, nearly parallel columns lost the bits of d, and a zero column gave
d = 0, so layer a was sliced wrong or always to 1 + j. The candidate pair was
then not the max-log pair and the true hypothesis paid hundreds of units an
RE. Two noiseless RBs show it:

- ``test=rank2_weak_port``: column 1 15.6 dB below column 0, ID 18 sent.
  Release 2.2's RTL named ID 20 after 13 REs (dec_data 0x085372 and the tag).
- ``test=rank2_zero_column``: column 1 zero, ID 17 sent. Release 2.2's RTL
  named ID 4 after 48 REs (dec_data 0x003C31).

The variants were judged on a copy of the reference model with a switch for
the cut and the rank one case, on the two RBs and on rank 2 QPSK to 64QAM at
40 dB with port 1 13 dB weaker and with port 1 correlated by 0.95, at rms 3000
and at rms 10,000 (120 RBs a group):

=========================================  ========  ========  ==============  ==============
Estimates                                  Input A   Input B   Groups at       Groups at
                                                               rms 3000        rms 10,000
=========================================  ========  ========  ==============  ==============
8-bit cut of G00 + G11 (release 2.2)       ID 20     ID 4      68 to 93%       not run
no cut, no rank one case                   ID 18     ID 4      96 to 100%      not run
no cut, rank one case where D < T          ID 18     ID 17     96 to 100%      98 to 100%
10-bit cut of G00 + G11, rank one case     ID 18     ID 17     not run         88 to 100%
12-bit cut of G00 + G11, rank one case     ID 18     ID 17     96 to 100%      96 to 100%
11-bit cut of each term, rank one case     ID 18     ID 17     96 to 100%      96 to 100%
=========================================  ========  ========  ==============  ==============

The estimates without a cut were synthesized first: the scheduler grew from
15,583 to 27,818 cells (2,138 to 3,863 um2) with a worst slack of -200 ps in
unit synthesis, and the die-area goal could not have held it at 63%. The cut
that keeps 11 bits of the larger Gram term names the groups as the uncut
arithmetic does at rms 3000, where it does not act, and within three RBs of
120 of it at rms 10,000. Its shift comes from G00 | G11, with no adder on the path.

The rank one case takes u = z' and d = T where D is below the trace, that is
where the smaller eigenvalue of G' is below about one unit. This is the
pseudo-inverse of a rank one Gram matrix, and it splits z between the ports
as the columns do, so on a zero column layer a is sliced on half the sum of
the two layers and layer b on the rest, the max-log pair.

The scheduler forms the estimates as the filter result is stored, in three
registered steps (the cut, the products, the rank one case and the common
shift of d to 14 bits), and keeps them per context, so the lanes are unchanged.
A context is ready one cycle later, by R+13 at a record start, and the bench's
loop-bound checks pass at every RE. Unit synthesis at seven lanes: 23,242
cells and 3,221 um2, worst slack -61.5 ps before repair, against -43.6 ps for
release 2.2's scheduler.

The project's accuracy test (``tests/accuracy/run.sh``, 100 RBs a group, seed
1), the new groups:

=============  ==============  =======  =============  ===============
Group          Channel         SNR dB   Release 2.2    Release 2.3
=============  ==============  =======  =============  ===============
rank 2 QPSK    weak port 1     40       93%            98%
rank 2 16QAM   weak port 1     40       82%            97%
rank 2 64QAM   weak port 1     40       82%            98%
rank 2 QPSK    correlated      40       86%            99%
rank 2 16QAM   correlated      40       76%            100%
rank 2 64QAM   correlated      40       75%            97%
rank 2 QPSK    weak, strong    40       87%            100%
rank 2 16QAM   weak, strong    40       52%            99%
rank 2 64QAM   weak, strong    40       34%            98%
rank 2 QPSK    corr., strong   40       93%            100%
rank 2 16QAM   corr., strong   40       77%            100%
rank 2 64QAM   corr., strong   40       65%            99%
=============  ==============  =======  =============  ===============

Release 2.2's model fails 10 of the 28 groups; release 2.3's passes all 28,
and the 16 groups of independent channels stay at 97 to 100%. The weak-port
QPSK group at rms 3000 passes on release 2.2's model as well (93%). The two
directed runs fail on release 2.2's RTL with the decisions above and pass on
release 2.3's.

The scheduler's unit bench derives the estimates apart from the model and
counts every case of the new arithmetic (cut shifts 0 and 7, the rank one
case at T > 0, at 0 < D < T and at T = 0 with z nonzero, both saturations and
the second shift from 0 to 8); ten mutants of the new code are all killed.
The lane unit bench re-derives the estimates the same way; 62 of 62 lane
mutants are killed.

Utilization and size
--------------------

On release 2.0's outline release 2.2 had 68.0% routed. With the die-area goal
at 51,000 um2 the outline is grown again by the floorplan's rule, and the lane
count set again by the Size rule from placements of 5 to 8 lanes of the final
RTL.

The first study, on outlines sized with the rule's 19% growth, gave outlines
above 51,000 um2 at every lane count, and placement's timing repair added
15,680 buffers at seven lanes. The cause was the design repair: it buffered
the matched filter's decoded selects, whose up to 128 operand muxes stand in
one column, for slew from the far end back, as chains of up to 37 buffers in
series (1.5 ns). Timing repair then started 1,420 ps short. A fanout limit
left the chains as they were, because each stage already met it. Placement
now gives each net of more than 32 loads a tree of buffers for groups of at
most 16 near loads before the design repair, as for the scan enable. At seven
lanes timing repair then started 253 ps short and added 26 buffers.

With the trees placement adds 14.5% of cell area at seven lanes and 14.3% at
six (taps counted), so the rule now takes 15%. On each lane count's own rule
outline:

=====  ============  ======  ===========  ==========  ======  ======================
Lanes  Synthesized   Placed  Utilization  Setup (ps)  Die     Timing repair
                                                      (um2)
=====  ============  ======  ===========  ==========  ======  ======================
5      83,253        107,264 65.3%        +33.1       50,861  rebuilt logic, +6% area
6      80,578        93,253  62.8%        +26.1       49,970  5 buffers
7      80,621        107,029 63.8%        +48.9       50,563  17,208 buffers
8      100,083       125,602 64.8%        +18.5       56,687  13 buffers
=====  ============  ======  ===========  ==========  ======  ======================

At five and seven lanes sizing left 37 and 11 endpoints a few ps short, and
the repair's next pass rebuilt logic or buffered paths that met. Six lanes
come nearest to 80,000 and are the block's lane count. On the same outline of
50,861 um2 six and seven lanes placed 93,180 and 93,643 logic cells, so the
lane count sets little of the size; the scheduler's estimates, the lanes'
fraction bits and the wide-net trees set most of it.

Six lanes need five rows a context, so an RE costs five passes and the worst
RB 243.2 cycles in the sign-off bench (at most 251), and the survivor store
three macros, 13 SRAM macros in all. The outline is a 273.780 x 182.520 um box
(49,970 um2) less its north-east corner from x = 164.268 and y = 91.260 um,
with the macros in release 2.0's arrangement and the pins on their edges and
regions.

The benches that took seven lanes as the design's own count now read it from
the top: the directed bench, the lane bench (every lane of six first), the loop
bench, the scheduler bench, the port trace and the unit picture.

Hand-off views
--------------

The views' constraint check held the views to the flow's paths timed with the
layout tool's joint reading of a gate's inputs that carry one signal, while
the views' timer takes them one by one. On r39 the worst setup paths run
through the scheduler's products, whose AO cells have such inputs, and the
median difference came out +0.81 ps against the 0.5 ps the check allows (the
largest +5.3 ps, at an AO221x1 whose A1 and B1 share a net). The flow's side
of the check is now timed with the inputs one by one, as the views and the
sign-off timing are; the flow still closes with the joint reading.

Runs
----

r39 is the clean ``make signoff SIGNOFF_ARGS=--record`` of 43fe659 in a fresh
clone with an empty build folder. It ended in SIGNOFF FAIL on two checks of
the benches, and the project's equivalence check gave no answer:

::

    coverage   error run: run test=backpressure,seed=12 of iht_tb does not pass: BENCH FAIL (1 errors),
               ... run did not reach its case: a decision held with ten RBs outstanding (337 cycles)
    mutants    error run: the bench does not build: %Error: tests/directed/iht_directed_tb.sv:1064:19:
               Can't find definition of 'u_metric_loop' in dotted scope/variable: 'dut.u_metric_loop'
    equivalence  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

- The locked bench's back-pressure run held ``dec_ready`` low 2,500 cycles
  from a swap. At six lanes a bank's first decision comes about 400 cycles
  later than at seven, so the coverage run of seed 12 held a decision with ten
  RBs outstanding for 337 cycles of the 400 it needs. The hold now ends 1,000
  cycles after the first decision is offered.
- The directed bench had gained a check of its lane count through
  ``dut.u_metric_loop``, which the sign-off command's mutant build does not
  allow. Its runner now compares the bench's default count with the design's.
- The hand-off views' constraint check failed on r39's layout (median
  +0.81 ps, above). The hand-off timing now reads shared inputs one by one.
- The project's equivalence check (its replace mode with free
  registers) found no relation between the registers on r39's netlist, nor on
  the synthesized one, with a reset named or a budget of 7,200 s. The
  scheduler alone showed the cause: its reads ``gram[mf_slot]`` and
  ``cuts[mf_slot]`` take a four-bit slot into ten contexts, and a slot past
  the last gives x in the RTL and any value in the netlist. With both reads
  by a compare of the slot with each context, as the scheduler's other reads
  are written, the scheduler alone and then the whole routed design are
  proved equal (RTL freeze fe1a5cf). No reachable state changes, since the
  filter returns the slots of the contexts only.

r40 to r50 are the lane study's placements (``runs.rst``), made before r39 on
scratch copies of the work tree. r51 is the clean ``make signoff`` of 9b64e08,
with the two benches mended, on r39's layout: SIGNOFF PASS (27 checks) and
every own check but equivalence, which still gave no answer.

The slot compare changed synthesis a little (80,150 cells against 80,578), and
the layout of r52 ended at 66.6% utilization routed. Placement had reached
+22.3 ps, but its last design repair added 40 buffers for slew after its last
timing repair, and legalization then left -5.9 ps. The clock tree stage started
12 endpoints short (-26.7 ps), and its timing repair rebuilt 7,736 cones of
logic, 3.8% more cell area. The placement stage now runs its last design repair
before its last timing repair: placement ends at +21.3 ps, the clock tree stage
at +12.8 ps, and the routed design at 64.1%. r52's sign-off run was stopped.

r53 is the clean ``make signoff`` of 494ec96 in a fresh clone: SIGNOFF PASS (27
checks) and every own check but the clock check on the tree's estimated wires.
The leaf nearest to one RE buffer SRAM stood 33 um from its clock pin, and the
estimate read that pin 46.2 ps from the mean register arrival at FF, over the
45.5 ps allowed (17.7 ps on the routed wires). A stronger macro clock buffer at
the leaf read it later still (49.0 ps). The macro clock buffer now stands
halfway to its pin where the nearest leaf is more than 20 um away, and the
estimate reads the pin 39.7 ps from the mean at FF.

r54 is the clean ``make signoff SIGNOFF_ARGS=--record`` of 388a8ee in a fresh
clone with an empty build folder, and the release build of release 2.3
(2,745 s from an empty folder, beside a CI run):

::

    signoff              SIGNOFF PASS iht: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
                         levels, faults, record
    slack                PASS  slack gate: setup_ss_wns_ps 15.4 ps, met; hold_ss_wns_ps 21.0 ps, met;
                         hold_ff_wns_ps 8.6 ps, met
    floorplan-routed     PASS  check_floorplan: 9 passed, 0 failed (final.def)
    vt                   PASS  SLVT 21.4% of 109163 instances (limit 28%)
    clock                PASS  clock: check_clock: 3 passed, 0 failed (final.def)
    equivalence          PASS  Verdict: EQUIVALENT (exit 0)
    reset-random         PASS  random: 24 passed, 0 failed
    trace                PASS  39 runs equal, 0 misses
    power-split          PASS  sign-off power 148.142 mW, of which macros 101.079 mW, standard cells
                         47.063 mW
    sign-off: every check passed

The sign-off command's figures: setup +24.6 ps at SS, hold +21.0 ps at SS and
+9.16 ps at FF, shift setup +610.4 ps, 148.1 mW, drop 1.13% on VDD and 1.12%
on VSS, 243.2 cycles per RB, coverage 100% of lines and 98.6% of branches,
mutants 100% (30 of 30) and 95% (19 of 20). The control survivor is the
context's stored shift written at every result instead of at a record's
first; the value written is then the one the register holds, so no test can
tell it apart. ``make handoff`` on the work tree's build, whose routed DEF
equals r54's, passed every check of the views, and ``make handoff-faults``
failed all 23 damaged views.

Before and after, at TT on the workload and at SS for timing (sign-off):

======================  ==========  ==========
Figure                  r38 (2.2)   r54 (2.3)
======================  ==========  ==========
lanes                   7           6
setup, func SS          +31.8 ps    +24.6 ps
hold, func FF           +9.64 ps    +9.16 ps
synthesized cells       76,316      80,137
placed logic cells      96,795      92,909
power                   157.6 mW    148.1 mW
standard cells' power   46.4 mW     47.1 mW
IR drop VDD / VSS       1.06/1.52%  1.13/1.12%
utilization, routed     68.0%       65.2%
die area                46,485 um2  49,970 um2
SLVT share              14.9%       21.4%
cycles per RB           195.0       243.2
======================  ==========  ==========

The layout of r54 (drawn by ``make doc-picture``) is ``doc/layout.png``.

Not done or not run
-------------------

- The 16-lane build was simulated (``test=sixteen_lanes``, 98.7 cycles per RB,
  at most 99) but not laid out.
- The lane proofs compare release 2.0's lanes with release 1.1's, and
  ``make rtl-equivalence`` compares against release 2.0's RTL; neither applies
  to the changed arithmetic and neither was run.
- Rank 2 256QAM on weak or correlated columns is not in the accuracy test,
  because the exact max-log metric cannot tell it from 64QAM there either (53%
  and 84% named right by the reference model at rms 3000).
- The lane study placed each lane count once; placement has no seed, and its
  spread was not measured.
