Interferer hypothesis tester: integration notes
===============================================

``iht`` is delivered as one flat hard block on ASAP7, an L-shaped outline of
294.030 x 196.020 um less its north-east corner from x = 176.418 um and
y = 98.010 um. The chip's RF interface block sits in that notch. The ports,
registers and the behaviour behind them are in the interface
specification (*Interferer hypothesis tester: interface*), and the clocks,
modes and resets in the specification (*Interferer hypothesis tester*,
sections Resets and Clocks and modes).

Every figure below comes from run r18, the clean ``make signoff`` run of
commit f621285 (release 1.1), whose database the views are built from,
unless it names another run.

Views
-----

``make handoff`` writes the views into ``$(BUILD)/handoff`` from the final
database (``BUILD`` as for the rest of the flow) and checks each one with a
tool other than the one that wrote it.

==========================  ==========================================================
File                        Content
==========================  ==========================================================
``iht.gds``                 the layout, merged by the open tools; the kit has no
                            layout of the SRAMs, which stay empty cells as in
                            their LEF abstracts
``iht.lef``                 abstract: the L outline, pins, supply pins on M9,
                            obstructions on M1 to M8 over the L
``iht.v``                   routed netlist without fill, tap and decap cells, whose
                            functional copy the equivalence run proves
``iht_physical.v``          routed netlist with every cell and the supply connections
``iht.spef``                parasitics of the routed wires; ``iht_ss.spef``,
                            ``iht_tt.spef`` and ``iht_ff.spef`` link to it
``iht_ss.lib``              timing model of the functional mode at SS, with the grade
``iht_tt.lib``              the same at TT
``iht_ff.lib``              the same at FF
``iht_func.sdc``            constraints for integration, functional mode
``iht_shift.sdc``           constraints for integration, scan shift mode
``iht_grade.tcl``           the grade: derates and transition limits for the corner in
                            force
``iht_clock_layers.rpt``    clock check: trunk layers, insertion and skew
``iht_clock_nets.tsv``      each clock net above the last buffer level with its length
                            on each layer
==========================  ==========================================================

The kit has one set of extraction rules, so the three sign-off corners share
one SPEF.

``checks/`` holds the report of each check, and ``make handoff-faults``
shows every check failing on a damaged copy of its view
(``tests/handoff/faults.sh``). A check fails on a missing file, a line it
does not understand or a missing section.

==============================  ================================================
Report                          Check
==============================  ================================================
``lef.rpt``                     ``iht.lef`` against the routed DEF
``liberty.rpt``                 each model against the flat netlist (Timing
                                models)
``sdc.rpt``, ``sdc_shift.rpt``  ``iht_func.sdc`` and ``iht_shift.sdc`` with
                                ``iht.v`` and ``iht.spef`` against the flow's
                                timing (Constraints)
``physical.rpt``                ``iht_physical.v`` against the routed DEF:
                                every instance by name and master, and every
                                supply pin on the net that the DEF's special
                                nets give it
``clock_nets.rpt``              ``iht_clock_nets.tsv`` against the clock
                                check's per-layer lines, its length on M5 to
                                M7 and its net count
==============================  ================================================

On r18 ``iht_physical.v`` holds the DEF's 296,951 instances of 284 masters:
144,981 logic cells, 5,664 well taps, 74,208 fill and 72,098 decap cells.
All 593,902 supply pins are on VDD or VSS as the DEF gives them. The table
of clock nets holds the report's 128 nets, with 7,955.64 um on M5 to M7
against the report's 7,955.6 um. Each net's length is rounded to 0.01 um in
the table and each layer's sum to 0.1 um in the report, and the check allows
exactly that. A net with less than 0.005 um on a layer reads 0.00 there, so
the table may count fewer nets on a layer than the report (127 against 128
on M3), never more.

Pins and floorplan
------------------

The signal pins lie on the block's edge, 0.084 um long and 0.024 um wide.
Positions are along the edge, from the origin at the south-west corner
(r18).

==================================  =====  =====  =========================
Ports                               Side   Layer  Position (um)
==================================  =====  =====  =========================
``scan_in[8:0]``                    west   M4     y 5.100 to 5.868
``chn_data[127:0]``                 west   M4     y 14.028 to 61.548
``scan_out[8:0]``                   west   M4     y 29.676 to 31.980
``scan_en``                         west   M4     y 60.012
``clk``                             west   M4     y 86.700
``chn_tag``, ``chn_first``,         west   M4     y 94.860 to 97.260
``chn_valid``, ``test_mode``,
``chn_ready``
``rst_n``                           west   M4     y 97.452
``smp_valid``, ``smp_ready``,       west   M4     y 98.508 to 100.428
``smp_tag``, ``smp_first``
``smp_data[127:0]``                 west   M4     y 123.084 to 180.588
``dec_valid``, ``dec_ready``,       south  M5     x 198.924 to 202.092
``dec_data[31:0]``
``ring_rst_n``, ``ring_clk``,       north  M5     x 159.948 to 166.380
``ring_in_*``, ``ring_out_*``
==================================  =====  =====  =========================

North means the north edge of the west arm (y = 196.020 um). The notch edges
and the east edge carry no pins, and the notch holds no cell or wire of the
block: it is a keep-out that the RF interface block may fill.

LEF has no outline other than a rectangle, so the abstract's ``SIZE`` is the
bounding box and the L is carried by the obstructions. M1 to M8 are blocked
by one polygon each, exactly the L, and the notch is left open on every
layer. M8 is blocked as well as M1 to M7 because the block's own supply mesh
runs on it. A placer that reads only ``SIZE`` sees the notch as taken; the RF
interface block must then be placed with the overlap allowed, or against the
obstructions.

Clocks
------

The budgets at the ports count from the mean clock arrival at the
registers, so the chip balances its own tree to that arrival. The clock
check on the extracted wires of r18 gives, in ps from the clock port, with
the grade:

========  ============  ==============  ===============================  =====
Corner    Clock         Pins            Insertion min / mean / max       Skew
========  ============  ==============  ===============================  =====
SS        ``clk``       all registers   253.6 / 275.0 / 298.2            44.6
SS        ``clk``       port registers  254.5 / 265.7 / 278.0            23.5
SS        ``clk``       SRAM clock      259.0 / 270.6 / 281.7            22.7
SS        ``ring_clk``  all registers   64.9 / 66.6 / 68.3               3.4
FF        ``clk``       all registers   158.8 / 170.5 / 183.8            25.0
FF        ``clk``       port registers  164.1 / 168.9 / 177.3            13.2
FF        ``clk``       SRAM clock      165.7 / 174.4 / 183.7            18.1
FF        ``ring_clk``  all registers   38.4 / 40.0 / 41.6               3.2
========  ============  ==============  ===============================  =====

The port registers and SRAM clock pins lie within 20.5 ps of the mean at SS
and 13.3 ps at FF, against the 45.5 ps that the clock check allows.
``iht_clock_layers.rpt`` has TT as well.

- ``clk`` (909 ps) enters at the west pin. Its trunk, the 128 nets above
  the last buffer level, runs on M5 to M7 apart from pin access, and so do
  its global route guides. Each SRAM clock buffer stands beside a leaf buffer
  and drives its macro over a leaf net of up to 49 um.
  ``iht_clock_nets.tsv`` lists every trunk net's length on each layer.
- ``ring_clk`` (10 ns) enters on the north edge and is asynchronous to
  ``clk``. Its tree serves 249 registers, with about 70 ps of insertion at
  SS.
- In shift mode both clocks run at 10 ns through the same trees. The
  ``scan_en`` port drives its own buffer tree, rooted at the port.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer in their own domain. Each must be
held low for at least 4 rising edges of its own clock, and both clocks must
run during either reset.

==============  =====================================================
Reset           Effect of this reset alone
==============  =====================================================
``rst_n``       drops the RBs in flight and the decisions not yet
                taken, clears the error count, realigns both streams
                by tag and pulls the thresholds again before it takes
                an RB
``ring_rst_n``  sets the ring registers to their defaults and ERRORS
                to 0; the core keeps its thresholds until its next
                pull
==============  =====================================================

``smp_ready``, ``chn_ready`` and ``dec_valid`` fall in the cycle in which
the logic behind them enters reset, so no transfer completes during a reset.

The two resets can be released in either order or on the same edge. A core
that leaves reset before the ring waits for the ring's acknowledge to stay low
for 48 cycles, raises its request and holds it until the ring leaves reset
and answers with its default set. The routed netlist is simulated in four
states with each release order, and from random register and SRAM contents
with each order and with a reset of each domain alone in mid-pull
(``tests/xreset/``).

Supply
------

The chip feeds the block at its M9 pins, 14 straps of 1.6 um for each of VDD
and VSS at a pitch of 21.6 um. The VDD straps are centred at x = 8.56 um plus
multiples of 21.6 um and the VSS straps 3.2 um west of them. Over the west
arm they run from y = 2.151 to 193.869 um, and over the east arm to 97.010
um. Inside, M8 and M9 form a mesh over M5 and M6 straps and the M1 and M2
rails, and every SRAM has M5 straps over its M4 supply pins.

Measured on r18 by the sign-off power and drop analysis, at TT on the
bench's sustained workload (``test=workload``, seed 1):

- power 157.6 mW, of which the report gives 101.1 mW to the macros; the
  sign-off configuration adds 4 mW to each of the 13 SRAM macros, as the
  specification asks;
- static drop 2.05% on VDD and 2.685% on VSS (18.8 mV), against the block's
  share of 3% per rail.

The drop is fed over the full length of the M9 pins. The chip's own drop
down to those pins adds to it, and the macros' own drop inside is not
modelled.

Scan
----

Nine chains hold the 14,660 scan flops. The four reset synchronizer
flops are the only registers left out.

=======  ============  =====
Chain    Clock         Flops
=======  ============  =====
0 to 2   ``clk``       1,801 each
3 to 7   ``clk``       1,802 each
8        ``ring_clk``  247
=======  ============  =====

- Shift mode has ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at
  10 ns and 4.5 ns budgets on every port against its own clock.
- ``test_mode`` hands the raw resets to the registers, bypassing the
  synchronizers. The tester holds both resets inactive while it shifts.
- Every scan flop takes the previous flop's inverted output, so a chain
  inverts its data at each flop. A pattern generator must use the stitched
  netlist's order and polarity.
- In the functional mode the chip ties ``scan_en`` and ``test_mode`` low.
  The scan ports then carry flop data and keep the streams' budget (chains 0
  to 7) or the ring's (chain 8).

Timing models
-------------

Each model is written in a session with its corner alone, from
``iht_func.sdc`` less the driving cell on the clock ports, with the grade in
force. The layout tool's model writer derates the setup and hold checks at
the inputs but leaves the clock-to-output arcs at their plain delays, about
50 ps short at SS. The hand-off script therefore scales those arcs by the
largest late derate of the corner (1.10 at SS, 1.08 at FF, 1.05 at TT) and
the early ones by 0.95.

``scripts/check_liberty.tcl`` times every budgeted port twice at each
corner in OpenSTA, through the model and through the flat netlist with the
SPEF and the grade, with the same clocks, drivers and loads and a port delay
of 0. A model slack may exceed the flat one by at most 3.5 ps and fall short
of it by at most 15 ps. The bounds were set from the first comparison on r14
(at most 2.96 ps above and 12.41 ps below). On r18:

=======  ======  =========================  ==============================
Corner   Check   Model above flat, at most  Model below flat, at most
=======  ======  =========================  ==============================
SS       setup   0.42 ps                    6.17 ps (``ring_in_data[0]``)
SS       hold    3.01 ps (``smp_data``)     14.62 ps (``ring_in_data``)
TT       setup   0.26 ps                    3.82 ps
TT       hold    2.99 ps                    10.61 ps
FF       setup   0.13 ps                    5.47 ps (``scan_out[8]``)
FF       hold    2.52 ps                    7.03 ps
=======  ======  =========================  ==============================

The ring inputs' hold pessimism (14.62 ps at SS, 14.84 ps on r16) lies
close to its bound.

- Above flat (the model is optimistic): only the hold checks of the stream
  inputs reach 3 ps. In the model the port's driving cell sees the pin as one
  lumped capacitance, where the flat netlist gives it the RC of the net, and
  we take that to be the cause; it has not been traced further. Integrators
  should keep 3.5 ps of hold margin at those inputs when they time with the
  models.
- Below flat (the model is pessimistic): the scaled clock-to-output arcs,
  where nets (1.05 at SS) or the data path at FF (1.05) carry less late
  derate than the scale, and the hold checks of the ring inputs, which the
  writer makes up to 14.6 ps tighter than the flat timing at SS.

The model writer leaves out path exceptions given with ``-through`` or
``-to``. The resets therefore carry setup and hold arcs against their clocks
in the models, although the block bounds them only to 909 ps and checks no
hold on them. The chip should keep the resets asynchronous, as
``iht_func.sdc`` does.

Constraints
-----------

``iht_func.sdc`` and ``iht_shift.sdc`` stand alone: clocks, case analysis,
drivers, loads, port budgets, the reset and crossing bounds, all written as
numbers and names of the netlist. The port budgets refer to the register
clock pin nearest the mean arrival (``-reference_pin``), so they hold at
every corner. The derates come from ``iht_grade.tcl``, which is sourced after
the SDC in a session whose libraries give the corner:

::

    read_sdc iht_func.sdc
    source iht_grade.tcl

In ``iht_shift.sdc``, ``scan_en`` is held at 1 on the SE pin of each of the
14,660 scan flops rather than at the port. OpenSTA takes a clock gate whose
test enable is held at 1 for a constant clock and leaves every register
behind it without a clock. With the case analysis at the port it timed only
21 of the flow's 100 worst hold endpoints at SS on r16, and read a worst hold
slack of 26.1 ps where the flow has 23.9 ps. The 17 clock gates pass the
clock in shift mode either way, so their test enable is left free.

Checks of the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_views_sdc.tcl`` times ``iht.v`` with ``iht.spef``, the
mode's SDC and the grade in OpenSTA, with both corners loaded as the flow
loads them. It compares the result with the flow's own timing of the final
database in the same mode, which ``flow/handoff_timing.tcl`` writes: the
layout tool with the constraints of the mode and the flow's extraction. For
setup at SS, hold at SS and hold at FF it compares the worst slack and the
slack at each of the hundred worst endpoints, and splits each difference over
the stages of the path where both timers take the same pins. The comparison
is written to ``checks/sdc_func_paths.rpt`` and ``checks/sdc_shift_paths.rpt``.
On r18, the release database, with the difference taken as the views' slack
less the flow's:

=====  ========  ===========  ===========  ==============  ==============  ======
Mode   Check     Flow worst   Views worst  Largest above   Largest below   Median
=====  ========  ===========  ===========  ==============  ==============  ======
func   setup SS  19.627 ps    19.641 ps    +6.75 ps        -0.03 ps        +0.27
func   hold SS   22.950 ps    22.927 ps    +0.36 ps        -0.03 ps        0.00
func   hold FF   8.703 ps     8.680 ps     +8.86 ps        -0.04 ps        0.00
shift  setup SS  397.733 ps   397.678 ps   +5.26 ps        -2.04 ps        -0.02
shift  hold SS   22.950 ps    22.927 ps    +0.36 ps        -0.03 ps        0.00
shift  hold FF   8.703 ps     8.680 ps     +8.86 ps        -0.04 ps        0.00
=====  ========  ===========  ===========  ==============  ==============  ======

On r16 the same comparison gave +9.84 ps above (func setup), 1.61 ps below
(shift setup) and a median of +0.30 ps. The largest differences of r18 are
at the same kinds of cell: +8.86 ps on the FF hold path to
``u_ring.ring_out_data[17]`` through the same AO332x1 arc, and +6.75 ps on a
lane's setup path with 5.83 ps at one OA331x1 arc. The paths traced below
are r16's, except the next one.

The 2.04 ps below on r18 are on the shift-mode path from ``rst_n`` to
``u_metric_loop.u_sched.fetch_wanted[0]``, which only the reset's
``set_max_delay`` of 4.5 ns times (slack 3739.3 ps in the flow, 3737.3 ps in
the views). We traced it arc by arc in both timers on r18's final database,
rebuilt from commit f621285. Every arc gives the same delay to 0.1 ps but
two. At ``_123077_`` (OA21x2) the path enters on B, while A2 comes from the
``test_mode`` tree and is held at 1 in the shift mode. The two timers give
the arc from B nearly the same delay (21.75 and 22.12 ps) but different
output slews, 10.18 ps in the flow against 14.76 ps in the views, from input
slews of 24.5 and 26.3 ps after the OR2x2 ahead of it. The buffer that the
OA21x2 drives then takes 1.54 ps longer in the views. The difference
therefore comes from the slew of one complex gate with a constant side input,
and the tables that each timer picks for that state are the likely reason;
that was not checked further. On the seven-lane database of run r24 the same
path reads 1.50 ps above the flow (3787.7 against 3786.2 ps), and the largest
shift-mode figure below the flow is 0.17 ps, on ``chn_ready``; every check of
``make handoff`` passes there and 21 of 21 damaged views fail.

The parasitics are not a source of difference: the layout tool gives the
flow's worst slacks (20.30, 23.92 and 8.90 ps) from the written SPEF as from
its own extraction. The differences come from delay calculation:

- The layout tool corrects the delay of a cell whose inputs switch together,
  making late arcs later and early arcs earlier. OpenSTA makes no such
  correction, so the views read better than the flow, and every difference
  above 1 ps is of this kind. On the setup path to
  ``u_metric_loop.u_hub.g11_kept[2]`` the flow adds 4.4 ps at an OA331x1 and
  4.7 ps at the OA331x2 behind it, before the 1.10 derate. OpenSTA has that
  path 10.6 ps earlier and takes another one to the same endpoint, 9.84 ps
  better than the flow. On the FF hold path to ``u_ring.ring_out_data[17]``
  the flow takes 9.0 ps off the A2 arc of an AO332x1 (8.56 ps after the
  early derate). The correction also changes output slews, which moves the
  setup and hold times at the endpoints by up to 0.47 ps.
- OpenSTA carries the largest slew among a cell's inputs to its output,
  where the layout tool carries a smaller one. On the shift-mode paths from
  ``rst_n`` into ``u_ingest.held_first`` an OA21x2 leaves 15.1 ps of slew in
  OpenSTA and 10.9 ps in the flow, the buffer after it is 1.2 ps slower, and
  the views read up to 1.61 ps worse. No functional-mode path reads more than
  0.07 ps worse.
- The worst setup slack differs by 0.56 ps. Of that, 0.44 ps is the
  endpoint's setup time, 29.02 ps in the flow and 28.58 ps in OpenSTA, where
  the layout tool's own report of that arc gives 28.58 ps as the table value.
  We have not traced it further. The other 0.12 ps are cell arcs of the data path.
- The driving cell of a port and its net are split differently between the
  port and the first wire, and add up to within 0.002 ps. Clock
  reconvergence pessimism differs by at most 0.13 ps.

A compared slack passes from 2.5 ps below to 15.0 ps above the flow's, and
the median difference of each check must lie within 0.5 ps. Each bound is
the largest r16 figure (1.61 ps below, 9.84 ps above, a median of 0.30 ps)
with a margin of half of it, rounded up to 0.5 ps. The bounds were set on
r16 and then held on r18 unchanged, where the shift-mode figure below
(2.04 ps) takes 82% of its bound; the same rule applied to r18's figures
would give 3.5 ps below and 13.5 ps above. The bounds are uneven
because the correction only ever makes the flow the more pessimistic. A
constraint that tightens the views, such as a shorter period or a larger
uncertainty, therefore shows below the flow and fails at 2.5 ps. One that
loosens them moves every path of its clock, and with it the median. The
fault cases include both: on r18 a setup uncertainty of 35 ps fails at
11.64 ps against 19.63 ps on the worst path, and one of 20 ps fails with a
median of +7.27 ps. Until r16 the check held the worst slacks alone to 0.5 ps and then
1 ps. That tolerance would fail whenever a worst path crossed a corrected
cell, and passed any error smaller than it.

Integrators who time with OpenSTA will see the block's paths as the flow
does, or better by up to about 10 ps where the correction applies. Sign-off
times each corner alone, without the other corner's derates, and so reads
better still (setup +27.7 ps at SS).

Estimates
---------

The SRAM macros have typical views only, which serve every corner with an
extra 10% of on-chip variation. Every path into or out of a macro, the SRAM
clock pins' insertion and skew, the macros' share of power and so the static
drop are estimates. The port paths end or start at registers and touch no
macro.

Building the views
------------------

::

    make BUILD=build/flow handoff          # views and their checks
    make BUILD=build/flow handoff-faults   # each check on a damaged view

The target builds the flow up to the final database first where its inputs
changed. On r18 the views and checks took about 15 minutes and the 21
fault cases about 19, each beside a sign-off run, most of it the OpenSTA
sessions of the constraint and timing model checks.
