Interferer hypothesis tester: integration notes
===============================================

``iht`` is delivered as one flat hard block on ASAP7, an L-shaped outline of
281.070 x 187.380 um less its north-east corner from x = 168.642 um and
y = 93.690 um. The chip's RF interface block sits in that notch. The ports,
registers and the behaviour behind them are in the interface
specification (*Interferer hypothesis tester: interface*), and the clocks,
modes and resets in the specification (*Interferer hypothesis tester*,
sections Resets and Clocks and modes).

Every figure below comes from the release build of release 2.5: run r62,
its ``make signoff`` run, for the sign-off figures, and ``make handoff`` on
the same layout for the views and their checks (Building the views). A
figure of release 1.1 (run r18) or earlier stands only where a comparison
needs it, and says so.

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
                            functional copy (no scan outputs, ``scan_en`` low) the
                            equivalence run proves equivalent to the RTL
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

On r62 ``iht_physical.v`` holds the DEF's 218,102 instances of 285 masters:
113,614 logic cells, 5,226 well taps, 45,612 fill and 53,650 decap cells.
All 436,204 supply pins are on VDD or VSS as the DEF gives them. The table
of clock nets holds the report's 139 nets, with 7,003.48 um on M5 to M7
against the report's 7,003.5 um. Each net's length is rounded to 0.01 um in
the table and each layer's sum to 0.1 um in the report, and the check allows
exactly that. A net with less than 0.005 um on a layer reads 0.00 there, so
the table may count fewer nets on a layer than the report, never more.

Pins and floorplan
------------------

The signal pins lie on the block's edge, 0.084 um long and 0.024 um wide.
Positions are the pins' centres along the edge, from the origin at the
south-west corner.

==================================  =====  =====  =========================
Ports                               Side   Layer  Position (um)
==================================  =====  =====  =========================
``scan_in[8:4]``                    west   M4     y 5.100 to 5.484
``scan_in[3:0]``                    west   M4     y 181.932 to 182.220
``scan_out[8:0]``                   west   M4     y 59.436 to 60.972
``scan_en``                         west   M4     y 38.412
``chn_data[127:0]``                 west   M4     y 16.524 to 62.124
``clk``                             west   M4     y 91.596
``chn_tag``, ``chn_first``          west   M4     y 88.716 to 91.500
``chn_valid``, ``chn_ready``        west   M4     y 91.692 to 91.980
``rst_n``                           west   M4     y 93.996
``smp_ready``, ``smp_valid``        west   M4     y 91.884 to 93.228
``test_mode``                       west   M4     y 94.380
``smp_tag``, ``smp_first``          west   M4     y 94.860 to 99.276
``smp_data[127:0]``                 west   M4     y 108.876 to 167.340
``dec_valid``, ``dec_ready``,       south  M5     x 169.740 to 194.316
``dec_data[31:0]``
``ring_rst_n``                      north  M5     x 152.172
``ring_clk``                        north  M5     x 153.228
``ring_in_*``, ``ring_out_*``       north  M5     x 152.268 to 158.604
==================================  =====  =====  =========================

North means the north edge of the west arm (y = 187.380 um). The notch edges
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
check on the extracted wires of r62 gives, in ps from the clock port, with
the grade:

========  ============  ==============  ===============================  =====
Corner    Clock         Pins            Insertion min / mean / max       Skew
========  ============  ==============  ===============================  =====
SS        ``clk``       all registers   248.9 / 268.0 / 284.5            35.7
SS        ``clk``       port registers  255.4 / 261.4 / 267.7            12.3
SS        ``clk``       SRAM clock      231.4 / 260.3 / 269.1            37.8
SS        ``ring_clk``  all registers   133.3 / 140.2 / 144.4            11.1
FF        ``clk``       all registers   156.9 / 167.2 / 177.5            20.6
FF        ``clk``       port registers  157.7 / 166.4 / 174.4            16.7
FF        ``clk``       SRAM clock      152.5 / 166.5 / 174.6            22.1
FF        ``ring_clk``  all registers   82.1 / 90.5 / 92.5               10.4
========  ============  ==============  ===============================  =====

The port registers lie within 12.6 ps of the mean at SS and 9.5 ps at FF,
and the SRAM clock pins within 36.6 ps at SS and 14.7 ps at FF, against the
45.5 ps that the clock check allows.
``iht_clock_layers.rpt`` has TT as well.

- ``clk`` (909 ps) enters at the west pin. Its trunk, 128 of the 139 nets
  above the last buffer level, runs on M5 to M7 apart from pin access, and
  so do its global route guides. ``iht_clock_nets.tsv`` lists every trunk
  net's length on each layer. Each SRAM clock buffer shares the input
  net of the leaf buffer nearest its pin and drives its SRAM clock pins
  (16 in all) over a leaf net of its own. It stands beside that leaf, or
  halfway to the pin where the leaf is more than 20 um from it. Where the
  leaf is more than 40 um away, the buffer hangs one level higher, on the
  net that feeds the leaf's driver. On r62 two buffers hang higher, those
  of the RE buffer macros ``g_bank[1].g_depth[1].g_half[0]`` and
  ``g_half[1]``, whose leaves lie 51.2 and 43.7 um from their pins in the
  routed layout (at most 52.0 um at the tree stage). Both halfway points
  fall inside an RE buffer macro, so legalization moved the buffers back to
  3.5 and 11.7 um from their leaves. One buffer stands halfway, 9.1 um from
  a leaf 20.7 um from its pin (the write clock of the survivor macro
  ``g_macro[0]``), and the other 13 stand within 5.3 um of their leaves.
  Among them is the read clock's buffer of the same macro, 1.2 um from the
  same leaf, which the routed layout puts 20.6 um from that pin. The tree
  stage applies the rule before its repair and legalization, and we have
  not traced that case further. Distances are along x plus y, between the
  cells' origins for a buffer and its leaf and from the leaf's output pin
  for a leaf and a macro pin.
- The SRAM clock buffers and the clock gates' own buffers are hung on tree
  nets that the tree builder has already sized. A tree net whose slew on
  the estimated wires is then above 0.9 of the 60 ps clock-path limit
  (54.0 ps) gets the next larger tree cell as its driver, until it is within
  that or its driver is the largest (BUFx16f). The tree stage does this
  before its repair. On r62 it changed one driver. The net
  ``clknet_5_2__f_clk`` feeds 13 leaf buffers and the SRAM clock buffers of
  four RE buffer macros, and its driver is a BUFx12f rather than the tree
  builder's BUFx6f, which takes the net's estimated slew from 66.8 to
  43.3 ps. On the routed wires of r62 the clock network's worst slew is
  54.45 ps against the 60 ps limit, at the input of the SRAM clock buffer of
  ``g_bank[0].g_depth[1].g_half[1]``, and no pin is over a slew, load or
  fanout limit in either mode.
- ``ring_clk`` (10 ns) enters on the north edge and is asynchronous to
  ``clk``. Its tree serves 249 registers, with about 140 ps of insertion at
  SS. Its trunk, the other 11 nets above the last buffer level, keeps to M5
  to M7 as well.
- In shift mode both clocks run at 10 ns through the same trees. The
  ``scan_en`` port drives its own buffer tree, rooted at the port.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, and each passes through a
two-flop synchronizer in its own domain for assertion as well as release.
The synchronized reset follows the pin after two rising edges of the
domain's clock, and the registers clear at the third. Each must be held low
for at least 4 rising edges of its own clock, and both clocks must run
during either reset.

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
(``tests/xreset/``). After the first pull, the four-state runs send an RB
alone and then a full bank of ten in every order, and the random-start runs
that release ``rst_n`` first send four RBs; every decision must equal the
reference model's. On r62 the four-state runs matched 12 decisions in each
order and the eight early-release random runs four each.

Supply
------

The chip feeds the block at its M9 pins, 26 straps of 1.6 um for each of VDD
and VSS at a pitch of 10.8 um. The VDD straps are centred at x = 8.56 um plus
multiples of 10.8 um and the VSS straps 3.2 um west of them. The 15 western
straps of each net run from y = 2.151 um to 185.229 um over the west arm, and
the 11 eastern ones from y = 2.151 um to 92.690 um. The first of the short
ones is a VSS strap at x = 167.36 um, which still lies over the west arm, just
west of the notch. Inside, M8 and M9 form a mesh over M5 and M6 straps and
the M1 and M2 rails, and every SRAM has M5 straps over its M4 supply pins.

Measured on r62 by the sign-off power and drop analysis, at TT on the
bench's sustained workload (``test=workload``, seed 1):

- power 151.3 mW, of which the report gives 101.1 mW to the macros; the
  sign-off configuration adds 4 mW to each of the 13 SRAM macros, as the
  specification asks;
- static drop 1.15% on VDD (8.03 mV) and 1.27% on VSS (8.89 mV), against the
  block's share of 3% per rail.

The drop is fed over the full length of the M9 pins. The chip's own drop
down to those pins adds to it, and the macros' own drop inside is not
modelled.

Scan
----

Nine chains hold the 15,410 scan flops. The four reset synchronizer
flops are the only registers left out.

=======  ============  =====
Chain    Clock         Flops
=======  ============  =====
0 to 4   ``clk``       1,895 each
5 to 7   ``clk``       1,896 each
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

The layout tool times the inputs of one gate that carry the same signal as
switching together, which makes an early arc through that gate faster.
OpenSTA, the sign-off timing and a chip's flat timing take those inputs one
by one. The models are written with the inputs one by one (the hook
``model_inputs``), so that they read the block as flat timing does. The
block itself was repaired with the joint reading, so its hold holds under
both.

``scripts/check_liberty.tcl`` times every budgeted port twice at each
corner in OpenSTA, through the model and through the flat netlist with the
SPEF and the grade, with the same clocks, drivers and loads and a port delay
of 0. A model slack may exceed the flat one by at most 3.5 ps and fall short
of it by at most 15 ps. On r62, 2,376 slacks of 396 ports:

=======  ======  ==========================  ==============================
Corner   Check   Model above flat, at most   Model below flat, at most
=======  ======  ==========================  ==============================
SS       setup   0.41 ps                     3.99 ps (``chn_ready``)
SS       hold    2.19 ps (``scan_in[5]``)    0.49 ps (``scan_out[7]``)
TT       setup   0.20 ps                     0.91 ps
TT       hold    1.99 ps                     0.24 ps
FF       setup   0.13 ps                     6.39 ps (``smp_ready``)
FF       hold    1.99 ps                     0.21 ps
=======  ======  ==========================  ==============================

- Above flat (the model is optimistic): in the model the port's driving
  cell sees the pin as one lumped capacitance, where the flat netlist gives
  it the RC of the net, and we take that to be the cause; it has not been
  traced further. Integrators should keep 2.2 ps of hold margin at the scan
  and stream inputs when they time with the models.
- Below flat (the model is pessimistic): the scaled clock-to-output arcs,
  where nets (1.05 at SS) or the data path at FF (1.05) carry less late
  derate than the scale. At FF the scale exceeds the data path's derate by
  0.03, and ``smp_ready`` and ``chn_ready`` have the largest figures (6.39
  and 6.38 ps), ahead of ``scan_out[8]`` on the ring clock (6.12 ps).

Both bounds were set from the first comparison, on r14 (2.96 ps above and
12.41 ps below), about a fifth above those figures, rounded up to 0.5 ps. The
rule that the constraint checks use, the largest figure plus half, is met by
r62's figures, with little room above: 2.19 ps above takes 3.3 of 3.5 ps, and
6.39 ps below takes 9.6 of 15 ps. Neither bound has changed since r14.

Ring inputs' hold
~~~~~~~~~~~~~~~~~

Written with the inputs switching together, as in release 1.1, the models
made the ring inputs' hold tighter than flat timing, by 14.62 ps at SS on
r18, close to the 15 ps bound. On r62 the layout tool's joint reading puts
them up to 10.48 ps below flat timing (``ring_in_data[23]`` at SS).
``make hold-terms`` splits each ring input's hold slack at each corner into
its terms (``work/ring_hold_terms_ss.rpt`` and the same for TT and FF). It
times the flat netlist in OpenSTA as the model check does, and the final
database in the layout tool with the same port conditions, once as the
layout stages read it and once with the models' setting. Each difference is
split at the register that the layout tool finds worst: the data path from
the port, the clock's insertion at that register with its derates, the hold
time, the uncertainty, the port's own delay, and what flat timing gives back
by finding another register worst. The terms must add up to the difference
at that register to 0.02 ps, or the report fails. At SS on r62, in ps, a
positive term making the layout tool's slack the larger:

====================  =====  ======  =====  ======  ====  ======  ======================
Port                  Flat   Layout  Data   Insert  Hold  Other   Gate
====================  =====  ======  =====  ======  ====  ======  ======================
``ring_in_data[16]``  38.0   30.5    -17.9  +0.05   -0.6  +10.9   ``_097709_`` AO332x1
``ring_in_data[17]``  51.0   45.2    -17.8  +0.04   -0.6  +12.6   ``_097710_`` AO332x1
``ring_in_data[19]``  78.9   73.4    -20.8  +0.05   -0.6  +16.0   ``_097712_`` AO332x2
``ring_in_data[20]``  48.5   48.1    -17.8  +0.05   -0.6  +18.1   ``_097713_`` AO332x1
``ring_in_data[21]``  95.5   85.3    -18.0  +0.04   -0.6  +8.4    ``_097714_`` AO332x1
``ring_in_data[22]``  45.0   43.4    -18.2  +0.05   -0.5  +17.2   ``_097715_`` AO332x1
``ring_in_data[23]``  59.5   49.0    -17.4  +0.04   -0.6  +7.5    ``_097716_`` AO332x1
====================  =====  ======  =====  ======  ====  ======  ======================

- The data path: each of these ports reaches ``u_ring.ring_out_data[n]``
  through an AO332 whose A2 and A3 pins both carry the port's buffered net.
  The layout tool takes 17.5 to 20.9 ps off that one arc by reading the two
  pins as switching together, and the rest of the path agrees to 0.14 ps.
- The ring clock's insertion agrees to 0.05 ps at every ring input, with the
  same derates in both timings (1.10 late on clock cells and 1.05 on clock
  nets at SS, 0.95 early on data). The model writer's scaling touches only
  the clock-to-output arcs, not the hold constraints.
- The hold time moves by 0.54 to 0.61 ps, since the faster arc leaves a
  sharper slew at D. The uncertainty (8 ps) is the same in both, and the model
  leaves it out of its constraint, for the check to add from the SDC.
- Flat timing finds a ``u_ring.shadow`` register worst at these ports
  (``shadow[n + 24]`` for bits 17, 22 and 23, ``shadow[n]`` for bits 16,
  19, 20 and 21), 7.5 to 18.1 ps below its slack to
  ``ring_out_data[n]``. The gap is the joint reading less that, so it did
  not follow the data path's length when the ring's registers were moved
  (one attempt on r26).

``ring_in_data[18]`` reaches ``u_ring.ring_out_data[18]`` through the
AO332x2 ``_097711_`` in the same way, but there the layout tool finds
``u_ring.shadow[42]`` worst, as flat timing does, and the two differ by
0.25 ps at SS. The other 26 inputs on the ring clock (``scan_in[8]`` among
them) differ by at most 0.29 ps at SS. The largest gap is 10.48 ps at SS
and 7.19 ps at TT, both at ``ring_in_data[23]``, and 5.09 ps at FF, at
``ring_in_data[21]``. With the models' setting the layout tool's timing
agrees with flat timing to within 0.10 ps at every ring input and corner,
and the written models pass the check (table above). Chips whose timer
reads inputs that share a signal as switching together should keep 15 ps of
hold margin at ``ring_in_data[23:16]``.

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
15,410 scan flops rather than at the port. OpenSTA takes a clock gate whose
test enable is held at 1 for a constant clock and leaves every register
behind it without a clock. With the case analysis at the port it timed only
21 of the flow's 100 worst hold endpoints at SS on run r16 (release 1.0).
The 19 clock gates pass the clock in shift mode either way, so their test
enable is left free.

Checks of the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_views_sdc.tcl`` times ``iht.v`` with ``iht.spef``, the
mode's SDC and the grade in OpenSTA, with both corners loaded as the flow
loads them. It compares the result with the flow's own timing of the final
database in the same mode, which ``flow/handoff_timing.tcl`` writes: the
layout tool with the constraints of the mode and the flow's extraction. The
flow closes its timing with the layout tool's joint reading of a gate's
inputs that carry one signal (Timing models), while OpenSTA takes them one
by one. The hand-off timing therefore takes the flow's worst slacks in the
joint reading first, then switches to the inputs one by one (the hook
``model_inputs``, as for the models) and times the worst slacks and paths
that the views are held to. For setup at SS, hold at SS and hold at FF the
check compares the worst slack and the slack at each of the hundred worst
endpoints, and splits each difference over the stages of the path where both
timers take the same pins. In the functional mode it also holds the joint
worst slacks (``work/flow_func_joint_slack.rpt``) to the flow's final slack
report, which gives them to 0.1 ps, so that the timing the views are held to
is that of the layout the flow closed. The comparison is written to
``checks/sdc_func_paths.rpt`` and ``checks/sdc_shift_paths.rpt``. On r62,
with the flow's worst slack given in both readings and each difference taken
as the views' slack less the flow's one by one:

=====  ========  ==========  ===========  ===========  ==============  ==============  ======
Mode   Check     Flow joint  Flow worst   Views worst  Largest above   Largest below   Median
=====  ========  ==========  ===========  ===========  ==============  ==============  ======
func   setup SS  12.663 ps   12.704 ps    12.853 ps    +0.152 ps       -0.056 ps       +0.066
func   hold SS   21.887 ps   21.887 ps    21.881 ps    +0.049 ps       -0.036 ps       -0.004
func   hold FF   8.846 ps    8.846 ps     8.868 ps     +0.045 ps       -0.060 ps       0.000
shift  setup SS  477.765 ps  477.991 ps   477.904 ps   +0.052 ps       -0.166 ps       -0.002
shift  hold SS   21.887 ps   21.887 ps    21.881 ps    +0.049 ps       -0.036 ps       -0.004
shift  hold FF   8.846 ps    8.846 ps     8.868 ps     +0.045 ps       -0.060 ps       0.000
=====  ========  ==========  ===========  ===========  ==============  ==============  ======

The final slack report gives 12.7, 21.9 and 8.8 ps, the joint figures of the
functional mode. With both sides reading the inputs one by one, no compared
slack differs by more than 0.166 ps. That largest figure, below, is on the
reset's bounded path in the shift mode from ``rst_n`` to
``u_ingest.held_next[169]``. It is spread over the buffers and inverters of
the reset's net, from +0.016 ps at an INVx2 (``_097977_``) to -0.034 ps at a
BUFx3 (``wide_net_buffer_3105``), and we have not traced it further. The
largest above, +0.152 ps on the setup path to
``u_metric_loop.u_sched.det_full[25]``, comes mostly from the data path
(+0.150 ps), in which one OA211x2 (``_137315_``) gives +0.061 ps. The paths
traced below are those of releases 1.0 and 1.1 (runs r16 and r18), which
show the causes at a larger size.

The 2.04 ps below on r18 were on the shift-mode path from ``rst_n`` to
``u_metric_loop.u_sched.fetch_wanted[0]``, which only the reset's
``set_max_delay`` of 4.5 ns times. We traced it arc by arc in both timers on
r18's final database. Every arc gave the same delay to 0.1 ps but two. At an
OA21x2 the path enters on B, while A2 comes from the ``test_mode`` tree and
is held at 1 in the shift mode. The two timers gave the arc from B nearly the
same delay (21.75 and 22.12 ps) but different output slews, 10.18 ps in the
flow against 14.76 ps in the views, and the buffer after it took 1.54 ps
longer in the views. The tables that each timer picks for that state are the
likely reason; that was not checked further.

The parasitics are not a source of difference: the layout tool gives the
flow's worst slacks (12.66, 21.89 and 8.85 ps on r62) from the written SPEF
as from its own extraction. The differences come from delay calculation:

- The layout tool reads the inputs of a gate that carry the same signal as
  switching together, making late arcs later and early arcs earlier. OpenSTA
  takes them one by one, so the views read better than the flow's closing
  figures, and the check holds them to the flow's timing one by one. On
  r16's setup path to ``u_metric_loop.u_hub.g11_kept[2]`` the flow added
  4.4 ps at an OA331x1 and 4.7 ps at the OA331x2 behind it, before the 1.10
  derate, and OpenSTA read that endpoint 9.84 ps better. On r18's FF hold
  path to ``u_ring.ring_out_data[17]`` the flow took 9.0 ps off the A2 arc
  of an AO332x1. On r62 the joint reading takes 0.23 ps off the worst setup
  slack of the shift mode and 0.04 ps off that of the functional mode, and
  leaves the worst hold slacks as they are. The joint reading also changes
  output slews, which moves the setup and hold times at the endpoints. With
  both sides one by one, these differ by at most 0.06 ps on r62.
- OpenSTA carries the largest slew among a cell's inputs to its output,
  where the layout tool carries a smaller one. On r16's shift-mode paths
  from ``rst_n`` into ``u_ingest.held_first`` an OA21x2 left 15.1 ps of slew
  in OpenSTA and 10.9 ps in the flow, the buffer after it was 1.2 ps slower,
  and the views read up to 1.61 ps worse. On r62 no path reads more than
  0.17 ps worse.
- The worst setup slack of the functional mode differs by 0.15 ps. Its data
  path gives +0.143 ps, of which +0.061 ps at the OA211x2 ``_137315_``
  named above. Its launch and capture clocks share the tree down to
  ``clkbuf_4_5_0_clk``. The views put the launch 0.082 ps and the capture
  0.097 ps later than the flow, and clock reconvergence pessimism takes
  0.010 ps of the difference back.
- The driving cell of a port and its net are split differently between the
  port and the first wire, and add up to within 0.003 ps. Clock
  reconvergence pessimism differs by at most 0.065 ps.

A compared slack passes from 2.5 ps below to 15.0 ps above the flow's, and
the median difference of each check must lie within 0.5 ps. Each bound is
the largest r16 figure (1.61 ps below, 9.84 ps above, a median of 0.30 ps)
with a margin of half of it, rounded up to 0.5 ps. The bounds have not
changed since. r62's figures lie within them with that margin: 0.166 ps below
needs 0.25 of 2.5 ps, 0.152 ps above needs 0.23 of 15 ps, and a median of
0.066 ps needs 0.10 of 0.5 ps. The bounds are uneven because they were set
while the flow's side of the check was timed with the joint reading, which
only ever makes the flow the more pessimistic. A constraint that tightens
the views, such as a shorter period or a larger uncertainty, therefore
shows below the flow and fails at 2.5 ps. One that loosens them
moves every path of its clock, and with it the median. The fault cases
include both (``tests/handoff/faults.sh``), and one more changes a joint
figure away from the final slack report. Until r16 the check held the
worst slacks alone to 0.5 ps and then 1 ps. That tolerance would fail
whenever a worst path crossed a gate with a shared signal, and passed any
error smaller than it.

Integrators who time with OpenSTA will see the block's paths as the flow
times them with the inputs one by one, to within 0.17 ps on r62, and better
than the flow's closing figures where the joint reading applies (the worst
setup slack of the shift mode by 0.23 ps and of the functional mode by
0.04 ps). How much the joint reading takes off paths other than the worst
was not measured on r62. Sign-off times each corner alone, without the other
corner's derates, and so reads better still (setup +21.2 ps at SS on r62).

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
changed. On r62's layout the views and checks took 16.5 minutes beside the
sign-off run, most of it the clock check and the OpenSTA sessions of the
timing model, constraint and hold term checks. ``make handoff-faults`` took
12 minutes on the same layout beside a CI run, and each of its 23 damaged
views failed its check. ``make hold-terms`` writes the ring inputs' hold
terms alone.
