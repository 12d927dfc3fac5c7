Area recovery and seven lanes
=============================

Release 1.1 (commit f621285, run r18) signs off at five lanes with 96,547
synthesized cells and 13 SRAM macros, against the requirements' 80,000 placed
cells and 16 macros. This record covers the first part of release 2.0: where
the cells were, how the lanes, the hub and the matched filter were made
smaller at unchanged function, how the lane count was set again, and the full
pass on the new RTL.

Where the cells were
--------------------

``make unit-cells`` synthesizes each unit alone with the flow's synthesis
settings at SS with the grade (``constraints/unit.sdc``: the block's clock and
uncertainty, inputs from a register, outputs into one), and splits each lane by
function: every register keeps its RTL name, and every other cell is given to
the registers whose inputs it drives through logic, split evenly where it
drives several groups (``scripts/unit_cells.py``, groups in
``scripts/lane_functions.txt``). The table is release 1.1's RTL (commit
f621285) run with these scripts; the hub, scheduler and survivor store at five
lanes, the lane with every ID.

================  ======  =========
Unit              Cells   Registers
================  ======  =========
lane (one)        11,129  1,231
matched filter    12,616  997
hub               11,529  2,948
scheduler         9,534   2,581
ingest            4,548   1,196
survivor store    965     311
ring              850     247
pull              828     222
RE buffer         332     2
channel buffer    292     1
================  ======  =========

Five lanes and the rest add up to 97,139 cells, against 96,560 for the whole
block in one synthesis. The lane by function:

====================  =====  =========  =====
Function              Logic  Registers  Cells
====================  =====  =========  =====
distance sums         1,928  59         1,987
cancellation          1,894  46         1,940
K-table products      1,569  93         1,662
metric add and clamp  1,276  48         1,324
odd multiples         915    379        1,294
slicers               818    12         830
offsets               488    175        663
pipeline registers    337    324        661
precode               485    76         561
residue               149    10         159
====================  =====  =========  =====

The four K-table products are the layer a and layer b gains, K (G00 - G11) and
K h. The netlist parser reads 11,119 of the 11,129 instances that synthesis
counts; the ten left are not split.

The lane was one design for all 25 hypotheses: every lane carried eight K
constants behind multiplexers, seven compares per slicer, the whole rank 2
chain and the metric of every stage, whatever hypothesis it scored.

Lanes built for their own hypotheses
------------------------------------

Every hypothesis now keeps one place, a lane and a row, in its context's
survivor rows, instead of being compacted after each prune (the plan's section
Metric loop). A lane then sees only the IDs of its places, and its parameter
names them. Three attempts on the lane:

1. The fields of the ID forced to constants where the lane's IDs agree, with
   the lane otherwise unchanged. Twelve lanes still came to 9,707 to 10,105
   cells each: the constant fields were registered at every stage, synthesis
   keeps constant registers (the register policy that the sign-off rtl check
   needs), and nothing behind a register folded.
2. The lane written for its IDs: a constant field has no register, layer b,
   the cancellation and the residue stand only where rank 2 reaches, the
   compares and odd multiples only up to the lane's levels, and ``out_id``
   goes (the hub takes each ID from the placement by the pass's row). At
   twelve lanes the lanes came to 47,474 cells together, 3,956 a lane.
3. A lane without rank 2 scores at its fourth stage and adds the clamped
   increment at the fifth, which drops the second carry-save tree and the
   metric-plus-offset adder: about 280 cells less in each such lane, 45,441
   at twelve lanes (3,787 a lane).

At the lane count of the block (seven, below) the lanes by function, from
``make unit-cells`` on commit 2a81cc0:

======  ==============================  =====  =========
Lane    IDs (rank, modulation)          Cells  Registers
======  ==============================  =====  =========
0       1, 5, 9, 13 (1, QPSK)           1,628  376
1       2, 6, 10, 14 (1, 16QAM)         2,424  421
2       3, 7, 11, 15 (1, 64QAM)         2,809  444
3       4, 8, 12, 16 (1, 256QAM)        3,414  489
4       17, 21, 18, 22 (2, QPSK/16QAM)  7,139  989
5       19, 23, 20, 24 (2, 64/256QAM)   9,962  1,186
6       0 ("none")                      604    234
======  ==============================  =====  =========

The lanes come to 27,980 cells, 4,000 a lane. The target of 3,500 a lane is
missed after the three attempts. What limits it is rank 2: lanes 4 and 5 take
17,101 cells, and in lane 5 the two distance sums take 2,169, the cancellation
1,911, the odd multiples 1,227 and the K products 1,148.

The hub without compaction came from 11,529 to 6,976 cells alone at five lanes
(the compress network and the compacted registers go, ties of metrics are
broken by ID); at seven lanes it is 7,477.

Proofs and simulation
---------------------

- The specialised lane was put to the checker against release 1.1's lane, both
  behind a wrapper that limits ``in_id`` to the lane's IDs (twelve lanes, lane
  1, free registers, a budget of 1,200 s). It ended with no answer (exit 2,
  "no relation between the registers was found"). No lane change is proven;
  the lanes rest on simulation.
- The lane's unit bench (``tests/lane``) now builds each lane of seven lanes,
  two of six, every lane of twelve and two of five, with IDs from the lane's
  places only, against its own model of the plan's arithmetic, and fails a
  configuration that does not reach every slicer level, both clamp ends,
  exact threshold hits and zero gains of its IDs. All 23 configurations pass.
  ``tests/lane/mutants.sh`` applies 38 faults to a copy of the lane; all 38
  are killed.
- The metric loop's unit bench (``tests/loop``) checks every written row
  against the placement and has a run of equal metrics (``place_ties``).
- The block's bench (13 runs) passes at five, six, seven and twelve lanes in
  the project's simulator.
- The matched filter's first change, widths alone, was proven equal to
  release 1.1's filter unit against unit. The half array changes the latency
  and was only simulated (the filter's unit bench with exact values, latency
  and spacing, and a new clamp mutant; the block's bench).

The matched filter
------------------

After the lanes, the matched filter was the largest unit. Its three product
trees took about 7,300 of its cells. Its array now has six products and two
squarers, which take two antennas a cycle, so a fetch takes four cycles (eight
at a record start) and the latency is 8 cycles (12). Alone it came from 12,616
to 7,618 cells. The filter then sets the block's rate, 4.5 cycles per RE.

The lane count
--------------

The rule of the requirements sets the lane count nearest 80,000 placed cells.
The placed count is estimated from the synthesized count with release 1.1's
growth from synthesis to placement (r18: 96,560 synthesized, 138,524 placed
logic cells without taps, a factor of 1.435). Whole-block synthesis with the
specialised lanes, the new hub and release 1.1's filter:

=====  ===========  =============  ======
Lanes  Synthesized  Placed (est.)  Macros
=====  ===========  =============  ======
5      67,612       97,000         13
6      65,578       94,100         13
7      65,666       94,200         14
8      81,546       117,000        14
11     87,560       125,600        16
12     87,953       126,200        16
=====  ===========  =============  ======

Six lanes came nearest, and a first layout at six lanes (r19, commit 24247ac)
routed with +19.1 ps of setup. The sign-off command's bench then failed its
back-pressure run: the run needs a decision held at least 400 cycles with ten
RBs outstanding, and in the sign-off simulator it got 326. At six lanes
"none" sits alone in a fifth row, so every RE in which it survives costs a pass
of its own (1,316 of 13,429 passes in that run), and fixed places cost passes
once hypotheses are pruned: the same run needs 13,429 passes with fixed places
and would need 9,492 with compaction. Five lanes fared worse (194 cycles).
Giving the first RB of a bank priority cured the stall but took the worst case
from 243.1 to 280.7 cycles per RB, since the bank's last RBs then run alone.

At seven lanes each lane takes a run as long as a context's rows, so four rows
hold every hypothesis and "none" has a lane of its own (604 cells). Seven lanes
synthesize to 88 cells more than six, take the worst case to 195.0 cycles per
RB with release 1.1's filter and hold the back-pressure decision 667 cycles.
The block has seven lanes and four survivor macros, 14 SRAM macros in all,
not 16. With the new filter it synthesizes to 59,732 cells, an estimate of
85,700 placed, and the back-pressure run holds its decision 406 cycles of the
400 it needs, the thinnest margin of the bench.

Floorplan and placement
-----------------------

The outline is an L at 63% over the L, sized again from the seven-lane
synthesis by ``flow/floorplan.tcl``'s rule (cells after the scan swap grown by
a quarter, with the macros): a 260.874 x 173.880 um box (45,361 um2), less its
north-east corner from x = 156.546 um and y = 86.940 um, with a core L of
34,431 um2 for a target of 34,360 um2. The macros keep release 1.1's
arrangement; the survivor store's four macros stand in two stacks of two
against the notch's west edge. The die area goal of release 1.1 (57,636 um2)
is met with 12,275 um2 to spare.

=================================  ==============  ==============  ==============  ==============
Flow figure                        r19 (6 lanes)   r21             r22             r24
=================================  ==============  ==============  ==============  ==============
Commit                             24247ac         9161a54         34de770         e64e95e
Synthesized cells                  65,578          59,732          59,732          59,732
Placed logic cells (no taps)       94,909          87,260          87,260          87,260
Placement setup at SS              +32.4 ps        +18.3 ps        +18.3 ps        +18.3 ps
Routed setup at SS                 +19.1 ps        +16.4 ps        +30.2 ps        +32.4 ps
Hold at SS / FF after the ECO      +26.3 / +5.1    +24.7 / +9.5    +26.8 / +9.9    +24.8 / +9.8
Utilization over the L             63.1%           63.3%           63.3%           63.3%
Clock checks                       pass            clock-guides    pass            pass
=================================  ==============  ==============  ==============  ==============

r20 (commit e8f110c, seven lanes with release 1.1's filter) routed with
+18.5 ps and was stopped at its clock check when the new filter came in.

r21 failed the clock check's guide rule on one net, ``clknet_leaf_0_clk``,
which fed three clock gates and no buffer: its wires kept to M5 to M7, but its
global route guides ran on M3 and M4 (up to 23.4 um at y = 81.5 um). The tree
stage gave a gate its own buffer only where its net also fed a buffer; a net
that feeds several gates now gets the same, so that trunk nets feed buffers
alone. r22 passes all three clock checks with 132 trunk nets.

The full pass
-------------

A whole sign-off of the clean build of r22 (commit 34de770) failed two
checks. The rtl check could not read the RTL: two write-window assertions of
the metric loop took the store's registers through plain assignments, which
the sign-off command's reader refuses across a module boundary; they now stand
inside the assertions (commit 5965c54, the RTL freeze). The static drop was
4.25% on VDD and 4.79% on VSS at the store's fourth register file, which shares
one M8 pair of the 21.6 um mesh with its neighbour; the mesh on M8 and M9 is
now at 10.8 um, with 24 M9 pins a net. That run (r23, commit 0fc560e) read
0.98% and 1.16%, and failed the slew check on one net of the ``test_mode``
tree (92.2 ps against 90 ps, 120 um long), which the flow never repaired
because case analysis holds it constant in both modes; the routing stage now
frees it for one design repair, as it did the scan enable tree.

r24 is the clean ``make signoff`` run of commit e64e95e in a fresh clone with
an empty build folder (26 minutes, the layout in 149 s). The sign-off
command's whole run:

::

   SIGNOFF PASS iht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack      setup/func/SS 0.041673 ns, hold/func/FF 0.00945 ns, setup/shift/SS 0.539756 ns
   mutants    90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   coverage   lines 100 %, 1154 of 1154; branches 98.434 %, 440 of 447
   ir         VDD 0.98 %, VSS 1.16 % at 150.77 mW
   figures    synth_cells=59718 die_area_um2=45361 cell_area_um2=11991 bench_cycles_per_rb=219

Every own check passed: slack gate, floorplan rules on the placed and routed
design, SLVT share (12.9%), the clock check (132 trunk nets on M5 to M7 in
wires and guides, skew within 45.5 ps), equivalence of the routed netlist to
the RTL, scan shift through nine chains of 12,052 flops, and the reset checks
in three orders and 24 random starts.

The placed design has 87,260 logic cells, 1.461 times the synthesized count
and 9% above 80,000; with the clock tree and the hold repair the routed
design has 92,812.

Mutants that the locked bench misses
------------------------------------

The sign-off command's mutant check passes, but four of its mutants survive
the locked bench. The pending list cannot hold a row for a check that passes,
so they are listed here:

- ``rtl/survivor_store.sv:60``, a bit of the constant table of filled places
  inverted: at the first RE an empty place, or a filled one, changes state.
  Not analysed further.
- ``rtl/lane.sv:926``, bit 2 of a layer b threshold compare's sum stuck at 0
  in lane 5. The compare reads only the sum's top bit, the carry out of bit
  21, which the stuck output bit does not enter, so by reading the mutant
  cannot change any output; the sign-off command did not prove it
  equivalent.
- ``rtl/mfilt.sv:278``, the filter's operand valid held at 1.
  Not analysed further.
- ``rtl/sched.sv:332``, the stop flag inverted in the row-mask update. The
  mask then never shrinks inside an RB, so a row whose survivors were all
  pruned is read again with the slots it held before, whose metrics lag the
  others by an RE. By reasoning they are pruned again at once and do not
  change a decision; that was not checked by simulation. The survivor store's
  assertion that a row is read only after it was written catches the fault in
  the project's bench runs, but the sign-off command drops assertions from its
  mutants.

A tie-break by lane order in place of ID order survives the locked bench too
(found with the loop unit bench's own mutants) and is killed only by the loop
unit bench's run ``place_ties``.

``make handoff`` on r24's database (rebuilt in a clean clone, its final DEF
identical to r24's) passes every check of the views, and ``make
handoff-faults`` finds 21 of 21 damaged views once two fault cases no longer
name release 1.1's tap instance and clock net count.

Not run for this record: the sign-off command's release run and a design
review reading of the changed plan.
