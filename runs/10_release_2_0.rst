Release 2.0
===========

Release 2.0 is the layout of run r30, commit b58ac2b, built by a clean
``make signoff`` in a fresh clone with an empty build folder and then judged
by the sign-off command's release run and the hand-off checks on the same
build. It is the design of the second freeze (runs r26 and
``09_compaction_filter_rate_and_second_freeze.rst``) with four changes: the
design's assertions wait one edge longer after the first reset, the timing
models read gates' shared inputs one by one, the reset checks carry stream
traffic after an early core release, and the directed bench holds decisions
in every run. The locked limits now hold the second freeze's outline (die
area at most 46,486 um2).

Timing models: the ring inputs' hold
------------------------------------

On r26 the SS model read the ring inputs' hold 16.43 ps tighter than flat
timing (``ring_in_data[17]``: 64.9 ps in the model, 81.3 ps flat), beyond the
check's 15 ps. A placement region for the ring's registers had left 15.91 ps,
so the gap did not follow the data path's length.

We timed each ring input's worst hold path in both timings side by side at
each corner: the flat netlist in OpenSTA as the model check times it, and the
final database in the layout tool with the same port conditions, as the
model writer reads it (``make hold-terms``, ``scripts/ring_hold_terms.tcl``
and ``.py``). The layout tool's flat slack equals the model's (64.68 against
64.90 ps at ``ring_in_data[17]``), so the writer adds nothing of its own; the
gap lies between the two timers. Split at the register that the layout tool
finds worst, the terms at SS are:

====================  ======  ======  =====  ======  ====  ======
Port                  Flat    Layout  Data   Insert  Hold  Other
====================  ======  ======  =====  ======  ====  ======
``ring_in_data[16]``  50.77   43.35   -20.89 +0.04   -0.63 +14.21
``ring_in_data[17]``  81.33   64.68   -20.52 +0.04   -0.77 +4.70
``ring_in_data[18]``  92.63   79.15   -21.04 +0.04   -0.55 +8.20
``ring_in_data[20]``  94.45   89.18   -18.73 +0.04   -0.38 +13.91
``ring_in_data[22]``  96.91   83.72   -18.46 +0.04   -0.38 +5.69
``ring_in_data[23]``  90.46   80.44   -20.60 +0.04   -0.45 +11.09
====================  ======  ======  =====  ======  ====  ======

The clock's insertion at the capturing register agrees to 0.05 ps with the
same derates, the uncertainty (8 ps) is the same, and the model writer's arc
scaling touches only clock-to-output arcs. The whole gap is one arc: each of
these ports reaches ``u_ring.ring_out_data[n]`` through an AO332 whose A2 and
A3 carry the port's buffered net, and the layout tool reads the two pins as
switching together, 18.5 to 21.1 ps faster than OpenSTA, which takes them one
by one. Flat timing finds a shadow register 4.7 to 14.2 ps below its slack to
``ring_out_data[n]`` worst, which sets how much of the arc shows at the port.
The same reading was already known as the largest term of the constraint
check's differences (integration notes, Constraints).

The fix is at the cause: the models are written with the inputs one by one
(hook ``model_inputs``), so that they read the block as flat timing does. The
layout stages keep the joint reading, under which hold was repaired, so the
block holds hold under both. With the hook the layout tool agrees with flat
timing to 0.07 ps at every ring input and corner. The check's bounds are
unchanged, and ``liberty-models`` left the pending list.

=======  ======  ===============================  ===============================
Corner   Check   r26, joint reading (above/below)  r30, one by one (above/below)
=======  ======  ===============================  ===============================
SS       setup   +0.53 / -6.30                    +0.53 / -3.77
SS       hold    +1.58 / -16.43                   +1.58 / -0.49
TT       setup   +0.27 / -3.93                    +0.27 / -0.46
TT       hold    +1.47 / -10.20                   +1.47 / -0.23
FF       setup   +0.20 / -5.93                    +0.20 / -5.93
FF       hold    +1.43 / -7.73                    +1.43 / -0.14
=======  ======  ===============================  ===============================

The split report checks that its terms add up to each slack difference to
0.02 ps, and a hand-off fault case with one hold time damaged in the flat log
fails on it.

Assertions before the first reset
---------------------------------

From random starts in the project's simulator, the design's assertions fired
at the first edge in 4 of 16 seeds (8 to 22 messages), and the filter's alone
in 3 of 64 more. The random start keeps a variable's start value, so the
flags were 0, but where the start state had the reset synchronizer releasing
at the first edge, that edge both set the flag and was checked: ``disable
iff`` reads the flag after the edge, the property the values before it. The
filter's assertion had no flag. Every flag now opens one edge after the first
edge that sees the reset, and the filter has one (commit e10b5c4, the new RTL
freeze). The project's bench bounds use the same pattern.

``tests/start/run.sh`` runs the RTL with assertions on from an unknown start
and 16 random starts, resets held 40 cycles and released, and fails on any
message before the release; the seeds must reach a reset released at the
first edge and one held low there. Two RTL faults, one in the scheduler and
one in the filter, must each be caught by their assertion after the release.
On main's earlier RTL it fails (seeds 7, 9, 14 and 16); on e10b5c4 it ends
``start: 21 runs, no assertion before reset (of 16 random starts, 4 released
the reset at the first edge and 3 held it low there); faults caught after
reset sched_loop_timer_reset by sched.sv:531, mfilt_request_always by
mfilt.sv:332: PASS``.

``make freeze-check`` synthesizes the RTL of the second freeze (f10a82a) and
compares it with the working tree's netlist: ``freeze-check: netlist of the
working tree equals that of f10a82a's RTL, 458891 lines: PASS``. On a copy
with one logic edit it fails. r30's routed DEF equals r26's but for its
header line, so the layout is unchanged by the new freeze.

Retirement and held decisions
-----------------------------

The specification now defines retirement: an RB retires when its decision
moves from its stopped context to the decision port, where it is offered on
``dec_*`` (``sched.sv``, the move that clears ``dec_full``). The interface
states that an offered decision stays on ``dec_*``, unchanged, until it is
taken, and that only ``rst_n`` withdraws it. Before this release only the
directed bench's ``backpressure_first`` run ever held a decision. Every
directed run now holds the first eligible decision and about one in three
after it for 2 to 16 cycles, chosen by a hash of the seed, prints ``FIGURE
held_offers`` (4, 5, 3, 6, 2 and 1 in the six runs) and fails when it held
none. Run lengths grow by at most 1%. Two new faults, a one-cycle gap in
``dec_valid`` during a hold and a tag that reloads while held, fail all six
runs on the held-decision check (``tests/directed/mutants.sh``, 21 of 21).

Reset checks with traffic
-------------------------

After the first pull, the four-state reset runs send an RB alone and then a
full bank of ten in every release order, and compare each decision with the
reference model, the held one included (12 a run). In the ``rst-first``
order the core is now released at its minimum length while the ring's
registers are still unknown, with the ring's acknowledge held high until the
ring's reset clears it. The eight random-start runs that release ``rst_n``
first send four RBs each and compare every decision. Five new damaged
netlists (a stop threshold bit and a decision bit stuck, ``dec_valid`` stuck
either way) fail these checks; the pull-only checks passed two of them.

CI
--

``.ci/run`` removes its build folder and makes it again before the first
step, so every run begins empty.

Clean sign-off on r30
---------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of b58ac2b with an
empty build folder, 2,246 s (layout 233 s)::

    signoff              SIGNOFF PASS iht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack                PASS  slack gate: setup_ss_wns_ps 30.7 ps, met; slack gate: hold_ss_wns_ps 13.5 ps, met; slack gate: hold_ff_wns_ps 8.5 ps, met
    floorplan-placed     PASS  check_floorplan: 9 passed, 0 failed (place.def)
    floorplan-routed     PASS  check_floorplan: 9 passed, 0 failed (final.def)
    vt                   PASS  SLVT 19.1% of 82034 instances (SLVT 15643, LVT 15980, RVT 50397, macros 14, other 0; ...)
    clock                PASS  clock: check_clock: 3 passed, 0 failed (final.def)
    equivalence          PASS  ... Verdict: EQUIVALENT (exit 0) ...
    scan-shift           PASS  scan: 9 chains, 12532 flops, pass
    reset-rst-first      PASS  reset: 4 control outputs known after reset, 12 decisions match the model, pass (order rst-first)
    reset-ring-first     PASS  reset: 4 control outputs known after reset, 12 decisions match the model, pass (order ring-first)
    reset-together       PASS  reset: 4 control outputs known after reset, 12 decisions match the model, pass (order together)
    reset-random         PASS  random: 24 passed, 0 failed, 527 s
    sign-off: every check passed

The mutant check reads ``all: 100 % (at least 85), 30 of 30 caught`` and
``control: 100 % (at least 70), 20 of 20 caught``, with the notes ``93.3% by
the design's own bench alone, which is what binds at a release`` and
``control: 100.0%``. The drop reads ``drop/VDD 1.0147 % (at most 3)`` and
``drop/VSS 1.2067 % (at most 3), 8.45 mV``. The routed DEF equals r26's but
for its header line, and the flow's slack and area reports are r26's.

Release run
-----------

``signoff run signoff/iht.toml --release`` on the same build, 1,876 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  coverage     7 of 7 items passed, 168 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  mutants      2 of 2 items passed, 319 s
    PASS  lvs          7 of 7 items passed, 334 s
    PASS  routing      6 of 6 items passed, 458 s
    PASS  drc          3 of 3 items passed, 669 s
    PASS  ir           2 of 2 items passed, 737 s
    PASS  rtl          7 of 7 items passed, 1865 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 16 checks passed as well (placement, structure, grid, design,
macros, crossings, equiv, electrical, parasitics, corners, gatesim, power,
constrained, clocks, exceptions, sdc). ``signoff/pending`` is empty and
``tb/pending`` does not exist.

``make handoff`` on the same build passed every check of the views in 585 s,
and ``make handoff-faults`` saw all 22 damaged views fail (7 minutes)::

    check_lef: PASS 404 pins against 404 in the DEF, outline ... notch from x 158.436 and y 88.02
    check_liberty: PASS timing models at SS/TT/FF against the flat netlist, at most 3.5 ps optimistic and 15.0 ps pessimistic, 2376 slacks compared
    check_views_sdc: PASS iht_func.sdc, iht.v and iht.spef against the flow's timing of final.odb, 100 worst paths a check, from 2.5 ps below to 15.0 ps above, median within 0.5 ps
    check_views_sdc: PASS iht_shift.sdc, iht.v and iht.spef against the flow's timing of final.odb, ...
    check_physical: PASS 169344 instances against 169344 in the DEF, 290 masters, 338688 supply pins on VDD, VSS
    check_clock_nets: PASS 120 nets against 120 in the clock check, 5597.60 um on M5 to M7 against 5597.6 um

Figures of release 2.0
----------------------

=============================================  ==================================  =========================
Target                                         r30                                 Source
=============================================  ==================================  =========================
Setup at SS (909 ps)                           +42.8 ps                            sign-off slack
Hold at SS / FF                                +16.8 / +8.45 ps                    sign-off slack
Shift setup (10 ns)                            +597.6 ps                           sign-off slack
Die area (at most 46,486 um2)                  46,485.1 um2, box 264.060 x 176.040  sign-off goals
Core L                                         35,306 um2                          floorplan
Synthesized cells                              66,242 (flow's synthesis 66,256)    sign-off size, flow
Placed logic cells / routed instances          76,126 / 82,034                     flow, own check vt
SRAM macros                                    14                                  flow
Power at TT, workload                          153.3 mW (macros 111.1 mW)          sign-off power
Static drop VDD / VSS                          1.01% / 1.21%                       sign-off ir
SLVT share                                     19.1%                               own check vt
Utilization over the L, placed / routed        61.5% / 63.0%                       flow report
Cycles per RB                                  195.0                               sign-off goals
Coverage, lines / branches                     100% / 98.7%                        sign-off coverage
Mutants with the extra benches, all / control  100% / 100%                         sign-off mutants
Mutants by the locked bench alone              93.3% / 100%                        sign-off mutants, note
=============================================  ==================================  =========================

Worst paths
-----------

The five worst setup paths at SS lie in the rank 2 lanes, 21 cell stages
each from a register to a register of the same lane (ps):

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
cancellation that forms layer b's input, and the distance sums feed the
clamped add, each a carry-save tree and a carry-propagate adder inside one
stage.

The five worst hold paths at FF (ps):

====================================================  ====================================  ======  ======
Start                                                 End                                   Slack   Stages
====================================================  ====================================  ======  ======
g_lane[4] ``level_a_i_2[0]``                          g_lane[4] ``mag3_a_i_2[1]``           8.5     1
u_store ``write_slots_q[139]``                        store macro 2 (write data)            8.7     3
u_store ``write_slots_q[142]``                        store macro 2 (write data)            8.8     3
g_lane[5] ``g_rank2.distance_5[16]``                  g_lane[5] ``g_rank2.distance_5[15]``  9.9     1
g_lane[2] ``level_a_q_2[0]``                          g_lane[2] ``mag_a_q_2[12]``           9.9     1
====================================================  ====================================  ======  ======

The lane paths are register to register with no cell between, held by hold
repair to the margin it aims at with the 8 ps uncertainty and the 3% late
derate on the capture clock; the store paths run through two hold buffers
into the register file's write data pins, whose typical-only view asks 50 ps
of hold.

The layout picture (``doc/layout.png``) is r30's routed DEF.

Not run or still open
---------------------

- 14 SRAM macros against 16 and 4,000 cells a lane against 3,500, as in
  r26's record.
- Lanes 1 to 4 rest on benches, without a proof against release 1.1's lane.
- The locked bench alone catches 93.3% of the draw; two mutants need the
  directed bench.
- The back-pressure case of the locked bench depends on the seed and the
  simulator's random stream.
- The SRAM views are typical only, and the hand-off SPEF is the flow's
  extraction.
- The ring-first and together random-start reset runs send no traffic; the
  four-state runs cover those orders with traffic.
- CI with the empty build folder was not run in this session; the previous
  CI run (commit 2ecdad1) passed in 2,746 s.
