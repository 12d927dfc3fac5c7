Power recovery and release 2.1
==============================

Release 2.1 is release 2.0 with less power in the standard cells: the same
outline, pins, macro places, clocks, port budgets and function at the ports,
cycle for cycle. It adds 90 clock gates to the RTL (108 in all) and two
recovery passes to the flow. The standard cells' power at TT on the sign-off
workload (``power_mw - macro_power_mw`` of the power check) falls from
42.12 mW (release 2.0, run r30) to 34.49 mW (run r32), against the goal of
35.9 mW.

Where the power goes
--------------------

``make power-split`` (``scripts/power_split.py``) splits the power check of a
build by group, unit, clock gate, register group, buffer kind and clock tree
level, from the check's instance table, the workload's toggle counts and the
routed netlist. It fails on a missing file or figure, an unparsed line, and
group totals that differ from the report by more than 0.5%;
``make power-split-faults`` shows 11 damaged inputs failing. On r30 the groups
agree with the report exactly:

==============  =======  ========  =========  =======  =======
Group (r30)     Cells    Internal  Switching  Leakage  Total
==============  =======  ========  =========  =======  =======
clock               543     2.370      4.650    0.017    7.036
sequential       12,536    17.308      1.090    0.031   18.428
combinational    68,941     7.393      9.109    0.155   16.657
macro                14   109.235      0.097    1.805  111.136
==============  =======  ========  =========  =======  =======

By unit (mW, r30): matched filter 6.19, lane 5 5.72, lane 4 4.32, scheduler
3.90, hub 3.56, store and place line 1.97, lane 3 1.90, ingest 1.81, lane 2
1.55, lane 1 1.42, lane 0 1.09, RE and channel buffers 0.45, scan and reset
0.40, lane 6 0.40, ring and pull 0.35, clock tree 7.04.

The 18 clock gates of r30 sat at unit level. The seven lane gates were open
98.9% of the workload's cycles and the filter's 97.3%, so they gated almost
nothing. 5,339 flops stood behind no gate, and 94.2% of their clock edges
found them holding their value (a flop changes only at an edge where D
differs from Q, so the held edges are the rising edges less the output's
transitions). The largest such groups were the scheduler's filter words (900
flops, 1.12 mW, 98.9% held) and Gram words (720 flops, 0.90 mW, 99.9%), and
ingest's held beats and column 0 (674 flops, 98 to 100%). The design
repair's ``load_slew`` buffers (8,327 cells) took 4.50 mW and the hold
buffers (5,296) 0.65 mW. The clock tree's leaf levels (7 and 8) took 5.68 of
its 7.04 mW, most of it the switching of the flops' clock pins.

Fixes and their gains
---------------------

Each idea was judged first at placement with ``make place-power``
(``flow/report_power.tcl``: the stage's database at TT with the workload's
activity from a simulation of the synthesized netlist, ``make activity``).
At placement the clock is ideal and the tree is missing, so the figure reads
4.8 mW below the sign-off figure on r30 and only differences count. On r30
the final database under the same script reads 42.60 mW against the check's
42.12 mW.

=========================================  =======  ======  ========  ===============
Step (standard cells, mW)                  Place    Tree    Sign-off  Run
=========================================  =======  ======  ========  ===============
release 2.0                                37.28    43.04   42.12     r30
flow recovery alone, release 2.0's RTL                      39.54     flow trial I
gates outside the lanes, release 2.0 flow  35.59    38.48             trial 1
all 108 gates and the flow recovery        32.53    37.56   34.02     trial 2
first release build                                         34.12     r31
release 2.1                                                 34.49     r32
=========================================  =======  ======  ========  ===============

The place and tree figures of trial 1 come from the synthesized and the
tree-stage netlist's own activity; at placement the layout tool's rebuilt
logic (4,027 cells) carried propagated activity and read about 2 mW high.

RTL clock gates (freeze 6d54056). Registers that load under an enable were
moved behind a gate whose enable is exactly the load condition, or a superset
of it where the loaded value is never read, and which also opens in reset.
Every gate takes its test enable from ``scan_en``. At placement the flops'
power changed by: scheduler -2.73 mW (filter, Gram, context and decision
words of each context, result and penalty registers), ingest -1.16 (held
beats, column 0, tags, error count), pull -0.30, hub -0.20, filter -0.17.
The lanes took 26 gates on the registers loaded only from the shared RE
inputs (the base and its copies, G00 - G11 in the rank 2 lanes), opened by a
new bundle flag from the metric loop, an estimated 0.4 mW; the other lane
registers hold because their data repeats, which no event predicts. With the
gates, hold repair at the tree stage added 7,208 buffers against r30's
3,541, since registers behind a gate are clocked later.

Flow recovery. Two passes run after the last sizing of the whole design. On
the global routes every cell with more than 30 ps of setup slack takes the
smallest twin of its flavour that keeps 30 ps on the paths through it and
keeps the slew of its net and of the nets one stage further under 72 ps
(nets that met 85.5 ps there read up to 111 ps once extracted). On the
extracted wires LVT and SLVT cells go to RVT, or SLVT to LVT, under a 25 ps
setup margin, registers keeping their flavour where their hold slack falls
under 5 ps. Clock cells, gates and held port buffers keep theirs. On release
2.0's RTL this took 42.12 to 39.54 mW at sign-off (flops 18.43 to 17.31,
logic 9.01 to 8.57, repair buffers 4.50 to 3.74, clock tree 7.00 to 6.95) and
spent 13.3 ps of setup (+42.8 to +29.5 ps); SLVT fell from 17.9% to 9.7% of
instances.

Tried without gain, at placement or the tree stage:

- sizing before the design repair: 846 of 5,536 nets over a limit could be
  met by a stronger twin, +0.03 mW;
- the repair's routing allowance: on r30, routed slews exceed the placement
  estimate by at most 4.3 ps for pins at 70 to 90 ps, but the layout tool's
  own allowance (989 nets) has no option that turns it off, an explicit
  zero margin changes nothing, and a margin of 5 ps adds 322 buffers; the
  allowance stays the tool's;
- removing every repair buffer after timing repair and repairing again:
  1,617 fewer buffers, +0.12 to +0.33 mW from the cells that grew instead;
- the repair's area and power pricing and its own power recovery: within
  0.3 mW either way, or setup lost;
- clock tree: LVT buffers -0.15 mW for 48 ps more insertion; clusters of 60
  to 64 sinks within 80 to 120 um -0.30 to -0.70 mW at the tree stage, but
  20 ps or more of setup lost at routing, so the tree is unchanged.

Clock tree and trunk layers
---------------------------

With 108 gates the tree has 396 trunk nets against 120. On r31 the eight RE
buffer macros' clock buffers hung on one trunk net driven by a BUFx4f, whose
slew reached 92.8 ps at SS (electrical failed) and put the macros 54.3 ps
after the mean at the tree stage. The driver of a trunk net that takes macro
buffers is now a BUFx12f at least. A cap of two macro buffers a net was tried
first and put one buffer 129 um from its macro, 104 ps late.

The congestion that the route stage's repairs leave made the incremental
router take two trunk nets below M5 on r31. Rerouting such a net alone with
its layers held gave the same route. The ECO stage now lifts such a net's
guides to M5 and routes it again: on a trial build of this RTL three nets
were found, one cleared and two kept a few microns on M4. r32 is the same
layout: ``clknet_3_1__f_clk`` keeps 2.4 and 2.7 um on M4 and
``clknet_leaf_21_clk`` 1.7 to 5.8 um, with guides there, so the clock check
fails clock-layers and clock-guides.

The tree-stage clock check, on estimated wires, puts the macro
``u_re_buffer.g_bank[1].g_depth[1].g_half[1]`` 45.6 ps (TT) and 50.3 ps (FF)
from the mean against 45.5 ps, since its buffer stands beside a leaf 60.5 um
away. On the routed wires every SRAM clock pin lies within 19.8 ps of the
mean and every port register within 17.3 ps.

Function and timing
-------------------

- The port trace of 2.1's RTL equals release 2.0's (b58ac2b) cycle for
  cycle on all 31 runs (12 of the locked bench, 13 of the project's bench, 6
  of the directed bench), every run passing its own bench (``make trace``,
  ``tests/trace/``, 31 s). ``make trace-faults``: a decision one cycle late,
  decision data loaded while idle, a stuck decision bit and a filter gate
  held open are each caught. In the same runs each of the 108 gates saw its
  enable low and high.
- The routed netlist is proven equal to 2.1's RTL (own check equivalence,
  EQUIVALENT, 34 s on r32), and the sign-off rtl check passes.
- 2.1's RTL against 2.0's with the gates read as enables
  (``make rtl-equivalence``): NOT-EQUIVALENT after 251 s. The difference
  lies at the channel buffer SRAM's write data pins (``wd_in[126]``) in a
  cycle whose write and chip enables are low: ingest's column 0 now also
  loads on even beats that are not written, a superset of release 2.0's
  enable. From reset the checker ends the same way at the survivor store's
  write data (registers that now load in reset too), again with the write
  enable low. The checker compares a macro's data pins whatever its enable,
  so it cannot decide whether the difference reaches a port; the port trace
  is the evidence that it does not.
- Coverage 100% lines and 98.7% branches (439 of 445) by the locked bench
  alone, as release 2.0.
- Mutants 96.7% and 95.0% with the extra benches, 90.0% and 95.0% by the
  locked bench alone (85% and 70% needed). Two survive every bench:
  ``bundle_new`` stuck at 1 and the compare ``issue_slot != bundle_slot``
  stuck at 1 in the metric loop. Both only open the lanes' shared gates on
  more cycles, so no port shows them; the trace's gate table does not catch
  them either, and no better test was written. This misses the 100% asked
  with the extra benches.
- Scan: 9 chains, 12,569 flops, shift passes; the four-state reset checks in
  the three orders (12 decisions each) and the 24 random-start runs pass;
  the start-up test passes.
- Setup and hold at sign-off, before (r30) and after (r32), in ps: setup at
  SS +42.8 and +28.4, hold at SS +16.8 and +22.3, hold at FF +8.45 and
  +8.99, shift setup +597.6 and +677.0.

Five worst setup paths at SS (r32; cells in the path, launch clock included):

=======  ==========================================================  =====
Slack    Start and end                                               Cells
=======  ==========================================================  =====
+28.4    lane 5 ``mag_a_q_1[1]`` to ``level_a_q_2[0]``               46
+28.7    lane 5 ``g_rank2.raw_b_1[5]`` to ``g_rank2.kg_b_2[11]``     46
+30.4    lane 3 ``kg_a_1[2]`` to ``kg7_a_2[21]``                     48
+30.4    filter ``s[0][8]`` to ``square_part[0][29]``                41
+30.7    lane 3 ``mag_a_q_1[1]`` to ``level_a_q_2[0]``               44
=======  ==========================================================  =====

Five worst hold paths at FF (r32):

=======  ==========================================================  =====
Slack    Start and end                                               Cells
=======  ==========================================================  =====
+9.0     lane 2 ``level_a_i_2[0]`` to ``mag_a_i_2[15]``              20
+9.7     ``chn_data[49]`` to ingest ``port_beat[186]``               24
+10.0    filter ``common_part[0][13]`` to ``common_part[0][12]``     20
+10.1    ``chn_first`` to ingest ``port_beat[273]``                  24
+10.1    ``smp_tag[0]`` to ingest ``port_beat[128]``                 25
=======  ==========================================================  =====

Release build
-------------

r32 is a clean ``make signoff SIGNOFF_ARGS=--record`` of commit 30a323a in a
fresh clone with an empty build folder (2,310 s, layout 611 s). Its lines:

::

    signoff              SIGNOFF PASS iht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack                PASS  slack gate: setup_ss_wns_ps 4.7 ps, met; hold_ss_wns_ps 22.2 ps, met; hold_ff_wns_ps 7.7 ps, met
    floorplan-placed     PASS  check_floorplan: 9 passed, 0 failed (place.def)
    floorplan-routed     PASS  check_floorplan: 9 passed, 0 failed (final.def)
    vt                   PASS  SLVT 10.4% of 92345 instances
    clock                FAIL  clock-skew fails (tree stage) and clock-layers and clock-guides fail (routed)
    equivalence          PASS  EQUIVALENT (exit 0)
    scan-shift           PASS  scan: 9 chains, 12569 flops, pass
    reset-*              PASS  12 decisions match the model in each order; random: 24 passed, 0 failed
    trace                PASS  31 runs equal, 0 misses
    power-split          FAIL  the metric loop's bundle flag registers matched no unit rule

The split's unit rule was mended after the run (the flag registers count for
the scheduler) and the split of r32's power check then passed, its groups
equal to the report's:

==============  =======  ========  =========  =======  =======
Group (r32)     Cells    Internal  Switching  Leakage  Total
==============  =======  ========  =========  =======  =======
clock             1,034     2.378      3.553    0.029    5.961
sequential       12,573    11.667      0.994    0.017   12.679
combinational    78,724     6.612      9.159    0.079   15.850
macro                14   109.235      0.102    1.805  111.142
==============  =======  ========  =========  =======  =======

By unit (mW, r32, against r30): scheduler 1.11 (3.90), ingest 0.66 (1.81),
ring and pull 0.14 (0.35), hub 3.04 (3.56), store and place line 1.72
(1.97), matched filter 5.59 (6.19), lanes 15.31 (16.39), clock tree 5.96
(7.04). 1,822 flops stand behind no gate (5,339 on r30); the flops see 6,995
rising clock edges a cycle against 10,764. The design repair's buffers fell
to 5,784 cells and 2.39 mW, and hold buffers rose to 8,095 cells and 0.73 mW.

``signoff run signoff/iht.toml --release`` on r32's build: **SIGNOFF PASS** (29 checks, lock, goals and
record included, 1,752 s), with ``signoff/pending`` empty and no row in
``tb/pending``. The record check judged r32's figures, written by the run's
``--record`` into the clone's ``runs/signoff.csv``; main keeps r30's record,
since its design is release 2.0's. At the release the mutants are judged by
the locked bench alone: 27 of 30 (90.0%) and 19 of 20 (95.0%), the
survivors being the two gate-enable mutants above, the survivor store's
first-RE table (``survivor_store.sv:61``) and bit 2 of a layer b compare's
first sum (``lane.sv:997``), the last two caught by the directed bench as in
release 2.0.

::

    PASS  rtl          7 of 7 items passed, 1741 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS iht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` on r32's build stopped at the views' constraint check: on
the 100 worst setup paths at SS the views' slack lies up to 20.67 ps above
the flow's (``g_lane[3].u_lane.distance_a_3[27]``: 25.35 against 4.69 ps),
median +3.54 ps, against 15 ps and 0.5 ps; the largest share of one cell arc
is +6.64 ps (an AO32x1). Hold agrees within 0.07 ps. The cause was not
traced. Before it, the abstract's check passed (404 pins, the same outline)
and the timing models passed the model check (at most 1.86 ps optimistic and
7.59 ps pessimistic). A diff of r32's abstract against r30's shows 353 of
the 404 pins moved: the floorplan places pins by the netlist's connections,
so the gated netlist moved them. ``make handoff-faults`` was not run.

Release 2.1 is therefore not released. The goal of 35.9 mW is met, but the
clock check, the views' constraint check and the pins keep the design from
being a drop-in signed off with every own check. Main's design went back to
release 2.0's, since CI judges every own check on it.

.. image:: 11_layout.png

The picture is r32's routed layout.
