Interferer hypothesis tester: integration notes
===============================================

``iht`` is delivered as one flat hard block on ASAP7, an L-shaped outline of
273.780 x 182.520 um less its north-east corner from x = 164.268 um and
y = 91.260 um. The chip's RF interface block sits in that notch. The ports,
registers and the behaviour behind them are in the interface
specification (*Interferer hypothesis tester: interface*), and the clocks,
modes and resets in the specification (*Interferer hypothesis tester*,
sections Resets and Clocks and modes).

Every figure below comes from the release build of release 2.3: run r54,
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

On r54 ``iht_physical.v`` holds the DEF's 204,455 instances of 287 masters:
109,163 logic cells, 5,060 well taps, 41,455 fill and 48,777 decap cells.
All 408,910 supply pins are on VDD or VSS as the DEF gives them. The table
of clock nets holds the report's 129 nets, with 6,245.54 um on M5 to M7
against the report's 6,245.6 um. Each net's length is rounded to 0.01 um in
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
``scan_in[8:0]``                    west   M4     y 5.100 to 5.868
``scan_out[8:0]``                   west   M4     y 58.956 to 61.356
``scan_en``                         west   M4     y 43.404
``chn_data[127:0]``                 west   M4     y 17.004 to 64.332
``clk``                             west   M4     y 95.628
``chn_tag``, ``chn_first``          west   M4     y 80.556 to 82.860
``chn_valid``, ``chn_ready``        west   M4     y 82.764 to 83.724
``rst_n``                           west   M4     y 64.620
``smp_ready``, ``smp_valid``        west   M4     y 86.316 to 86.412
``test_mode``                       west   M4     y 74.892
``smp_tag``, ``smp_first``          west   M4     y 87.948 to 89.484
``smp_data[127:0]``                 west   M4     y 109.452 to 168.300
``dec_valid``, ``dec_ready``,       south  M5     x 155.436 to 189.900
``dec_data[31:0]``
``ring_rst_n``                      north  M5     x 147.756
``ring_clk``                        north  M5     x 148.908
``ring_in_*``, ``ring_out_*``       north  M5     x 147.852 to 154.188
==================================  =====  =====  =========================

North means the north edge of the west arm (y = 182.520 um). The notch edges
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
check on the extracted wires of r54 gives, in ps from the clock port, with
the grade:

========  ============  ==============  ===============================  =====
Corner    Clock         Pins            Insertion min / mean / max       Skew
========  ============  ==============  ===============================  =====
SS        ``clk``       all registers   243.6 / 264.1 / 283.7            40.2
SS        ``clk``       port registers  244.1 / 255.7 / 265.8            21.8
SS        ``clk``       SRAM clock      251.6 / 260.8 / 269.8            18.3
SS        ``ring_clk``  all registers   147.2 / 150.5 / 152.6            5.4
FF        ``clk``       all registers   153.7 / 164.0 / 176.1            22.4
FF        ``clk``       port registers  154.4 / 161.4 / 169.6            15.2
FF        ``clk``       SRAM clock      158.6 / 167.8 / 179.4            20.7
FF        ``ring_clk``  all registers   93.8 / 95.0 / 96.2               2.4
========  ============  ==============  ===============================  =====

The port registers and SRAM clock pins lie within 20.1 ps of the mean at SS
and 15.4 ps at FF, against the 45.5 ps that the clock check allows.
``iht_clock_layers.rpt`` has TT as well.

- ``clk`` (909 ps) enters at the west pin. Its trunk, 119 of the 129 nets
  above the last buffer level, runs on M5 to M7 apart from pin access, and
  so do its global route guides. Each SRAM clock buffer shares the input
  net of the leaf buffer nearest its pin and drives its SRAM clock pins
  (16 in all) over a leaf net of its own. It stands beside that leaf, or
  halfway to the pin where the leaf is more than 20 um from it. On r54 six
  of the 16 buffers stand 7.8 to 16.1 um from their leaf, and the other ten
  within 2.6 um.
  ``iht_clock_nets.tsv`` lists every trunk net's length on each layer.
- ``ring_clk`` (10 ns) enters on the north edge and is asynchronous to
  ``clk``. Its tree serves 249 registers, with about 150 ps of insertion at
  SS. Its trunk, the other 10 nets above the last buffer level, keeps to M5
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
reference model's. On r54 the four-state runs matched 12 decisions in each
order and the eight early-release random runs four each.

Supply
------

The chip feeds the block at its M9 pins, 25 straps of 1.6 um for each of VDD
and VSS at a pitch of 10.8 um. The VDD straps are centred at x = 8.56 um plus
multiples of 10.8 um and the VSS straps 3.2 um west of them. Over the west
arm they run from y = 2.151 um to 180.464 um (VDD) and 180.369 um (VSS),
and over the east arm to 90.260 um. Inside, M8 and M9 form a mesh over M5
and M6 straps and the M1 and M2 rails, and every SRAM has M5 straps over its
M4 supply pins.

Measured on r54 by the sign-off power and drop analysis, at TT on the
bench's sustained workload (``test=workload``, seed 1):

- power 148.1 mW, of which the report gives 101.1 mW to the macros; the
  sign-off configuration adds 4 mW to each of the 13 SRAM macros, as the
  specification asks;
- static drop 1.13% on VDD (7.9 mV) and 1.12% on VSS, against the block's
  share of 3% per rail.

The drop is fed over the full length of the M9 pins. The chip's own drop
down to those pins adds to it, and the macros' own drop inside is not
modelled.

Scan
----

Nine chains hold the 14,405 scan flops. The four reset synchronizer
flops are the only registers left out.

=======  ============  =====
Chain    Clock         Flops
=======  ============  =====
0 and 1  ``clk``       1,769 each
2 to 7   ``clk``       1,770 each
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
of it by at most 15 ps. On r54, 2,376 slacks of 396 ports:

=======  ======  ==========================  ==============================
Corner   Check   Model above flat, at most   Model below flat, at most
=======  ======  ==========================  ==============================
SS       setup   0.48 ps                     3.29 ps (``scan_out[0]``)
SS       hold    1.54 ps (``chn_data[49]``)  0.49 ps (``scan_out[7]``)
TT       setup   0.21 ps                     0.77 ps
TT       hold    1.39 ps                     0.26 ps
FF       setup   0.08 ps                     6.51 ps (``scan_out[8]``)
FF       hold    1.30 ps                     0.22 ps
=======  ======  ==========================  ==============================

- Above flat (the model is optimistic): in the model the port's driving
  cell sees the pin as one lumped capacitance, where the flat netlist gives
  it the RC of the net, and we take that to be the cause; it has not been
  traced further. Integrators should keep 1.6 ps of hold margin at the scan
  and stream inputs when they time with the models.
- Below flat (the model is pessimistic): the scaled clock-to-output arcs,
  where nets (1.05 at SS) or the data path at FF (1.05) carry less late
  derate than the scale. At FF the scale exceeds the data path's derate by
  0.03, and ``scan_out[8]``, on the ring clock, has the largest figure.

Both bounds were set from the first comparison, on r14 (2.96 ps above and
12.41 ps below), about a fifth above those figures, rounded up to 0.5 ps. The
rule that the constraint checks use, the largest figure plus half, is met by
r54's figures with room: 1.54 ps above takes 2.3 of 3.5 ps, and 6.51 ps
below takes 9.8 of 15 ps. Neither bound has changed since r14.

Ring inputs' hold
~~~~~~~~~~~~~~~~~

Written with the inputs switching together, as in release 1.1, the models
made the ring inputs' hold tighter than flat timing, by 14.62 ps at SS on
r18, close to the 15 ps bound. On r54 the layout tool's joint reading puts
them up to 14.69 ps below flat timing (``ring_in_data[20]`` at SS).
``make hold-terms`` splits each ring input's hold slack at each corner into
its terms (``work/ring_hold_terms_ss.rpt`` and the same for TT and FF). It
times the flat netlist in OpenSTA as the model check does, and the final
database in the layout tool with the same port conditions, once as the
layout stages read it and once with the models' setting. Each difference is
split at the register that the layout tool finds worst: the data path from
the port, the clock's insertion at that register with its derates, the hold
time, the uncertainty, the port's own delay, and what flat timing gives back
by finding another register worst. The terms must add up to the difference
at that register to 0.02 ps, or the report fails. At SS on r54, in ps, a
positive term making the layout tool's slack the larger:

====================  =====  ======  =====  ======  ====  ======  ======================
Port                  Flat   Layout  Data   Insert  Hold  Other   Gate
====================  =====  ======  =====  ======  ====  ======  ======================
``ring_in_data[17]``  43.7   36.3    -18.1  +0.01   -0.4  +11.2   ``_097559_`` AO332x1
``ring_in_data[18]``  44.8   35.8    -17.9  0.00    -0.6  +9.6    ``_097560_`` AO332x1
``ring_in_data[19]``  89.0   76.2    -18.3  0.00    -0.6  +6.2    ``_097561_`` AO332x1
``ring_in_data[20]``  96.5   81.9    -17.9  0.00    -0.4  +3.7    ``_097562_`` AO332x1
``ring_in_data[21]``  86.5   73.4    -17.8  0.00    -0.6  +5.4    ``_097563_`` AO332x1
``ring_in_data[22]``  73.5   62.1    -17.9  +0.01   -0.6  +7.1    ``_097564_`` AO332x1
``ring_in_data[23]``  71.1   64.5    -17.9  0.00    -0.6  +12.0   ``_097565_`` AO332x1
====================  =====  ======  =====  ======  ====  ======  ======================

- The data path: each of these ports reaches ``u_ring.ring_out_data[n]``
  through an AO332 whose A2 and A3 pins both carry the port's buffered net.
  The layout tool takes 17.8 to 18.3 ps off that one arc by reading the two
  pins as switching together, and the rest of the path agrees to 0.08 ps.
- The ring clock's insertion agrees to 0.03 ps at every ring input, with the
  same derates in both timings (1.10 late on clock cells and 1.05 on clock
  nets at SS, 0.95 early on data). The model writer's scaling touches only
  the clock-to-output arcs, not the hold constraints.
- The hold time moves by 0.40 to 0.65 ps, since the faster arc leaves a
  sharper slew at D. The uncertainty (8 ps) is the same in both, and the model
  leaves it out of its constraint, for the check to add from the SDC.
- Flat timing finds a ``u_ring.shadow`` register worst at these ports
  (``shadow[n + 24]`` for bits 19, 22 and 23, ``shadow[n]`` for bits 17,
  18, 20 and 21), 3.7 to 12.0 ps below its slack to
  ``ring_out_data[n]``. The gap is the joint reading less that, so it did
  not follow the data path's length when the ring's registers were moved
  (one attempt on r26).

``ring_in_data[16]`` reaches ``u_ring.ring_out_data[16]`` through the
AO332x1 ``_097558_`` in the same way, but there the layout tool finds
``u_ring.shadow[40]`` worst, as flat timing does, and the two differ by
0.23 ps at SS. The other 26 inputs on the ring clock (``scan_in[8]`` among
them) differ by at most 0.33 ps at SS. The largest gap is 14.69 ps at SS,
9.93 ps at TT and 9.25 ps at FF, all at ``ring_in_data[20]``. With the
models' setting the layout tool's timing agrees with flat timing to within
0.09 ps at every ring input and corner, and the written models pass the
check (table above). Chips whose timer reads inputs that share a signal as
switching together should keep 15 ps of hold margin at
``ring_in_data[23:16]``.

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
14,405 scan flops rather than at the port. OpenSTA takes a clock gate whose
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
``checks/sdc_func_paths.rpt`` and ``checks/sdc_shift_paths.rpt``. On r54,
with the flow's worst slack given in both readings and each difference taken
as the views' slack less the flow's one by one:

=====  ========  ==========  ===========  ===========  ==============  ==============  ======
Mode   Check     Flow joint  Flow worst   Views worst  Largest above   Largest below   Median
=====  ========  ==========  ===========  ===========  ==============  ==============  ======
func   setup SS  15.435 ps   15.557 ps    15.611 ps    +0.09 ps        -0.05 ps        +0.05
func   hold SS   20.998 ps   20.998 ps    20.982 ps    +0.04 ps        -0.04 ps        0.00
func   hold FF   8.614 ps    8.614 ps     8.603 ps     +0.08 ps        -0.07 ps        0.00
shift  setup SS  608.483 ps  608.483 ps   608.216 ps   +0.05 ps        -0.30 ps        +0.01
shift  hold SS   20.998 ps   20.998 ps    20.982 ps    +0.04 ps        -0.04 ps        0.00
shift  hold FF   8.614 ps    8.614 ps     8.603 ps     +0.08 ps        -0.07 ps        0.00
=====  ========  ==========  ===========  ===========  ==============  ==============  ======

The final slack report gives 15.4, 21.0 and 8.6 ps, the joint figures of the
functional mode. With both sides reading the inputs one by one, no compared
slack differs by more than 0.30 ps. The largest figure above, +0.09 ps on
the setup path to ``u_metric_loop.g_lane[4].u_lane.kg_a_1[21]``, is spread
over the clock and data paths, none of its cell arcs or wires more than
0.03 ps. The largest below, -0.30 ps on the reset's bounded path in the
shift mode from ``rst_n`` to ``u_ingest.port_valid[0]``, has -0.16 ps at one
INVx1 (``_110103_``) and -0.11 ps at the BUFx3 after it (``_110109_``), and we
have not traced it further. The paths traced below are those of releases
1.0 and 1.1 (runs r16 and r18), which show the causes at a larger size.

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
flow's worst slacks (15.43, 21.00 and 8.61 ps) from the written SPEF as from
its own extraction. The differences come from delay calculation:

- The layout tool reads the inputs of a gate that carry the same signal as
  switching together, making late arcs later and early arcs earlier. OpenSTA
  takes them one by one, so the views read better than the flow's closing
  figures, and the check holds them to the flow's timing one by one. On
  r16's setup path to ``u_metric_loop.u_hub.g11_kept[2]`` the flow added
  4.4 ps at an OA331x1 and 4.7 ps at the OA331x2 behind it, before the 1.10
  derate, and OpenSTA read that endpoint 9.84 ps better. On r18's FF hold
  path to ``u_ring.ring_out_data[17]`` the flow took 9.0 ps off the A2 arc
  of an AO332x1. On r54 the joint reading takes 0.12 ps off the worst setup
  slack at SS in the functional mode, and leaves the worst setup slack of the
  shift mode and the worst hold slacks as they are. The joint reading also
  changes output slews, which moves the setup and hold times at the
  endpoints. With both sides one by one, these differ by at most 0.07 ps on
  r54.
- OpenSTA carries the largest slew among a cell's inputs to its output,
  where the layout tool carries a smaller one. On r16's shift-mode paths
  from ``rst_n`` into ``u_ingest.held_first`` an OA21x2 left 15.1 ps of slew
  in OpenSTA and 10.9 ps in the flow, the buffer after it was 1.2 ps slower,
  and the views read up to 1.61 ps worse. On r54 no path reads more than
  0.30 ps worse.
- The worst setup slack differs by 0.05 ps. Its data path gives 0.06 ps,
  spread over its cells with none above 0.03 ps, its launch and capture
  clocks cancel, and clock reconvergence pessimism takes 0.01 ps back.
- The driving cell of a port and its net are split differently between the
  port and the first wire, and add up to within 0.003 ps. Clock
  reconvergence pessimism differs by at most 0.07 ps.

A compared slack passes from 2.5 ps below to 15.0 ps above the flow's, and
the median difference of each check must lie within 0.5 ps. Each bound is
the largest r16 figure (1.61 ps below, 9.84 ps above, a median of 0.30 ps)
with a margin of half of it, rounded up to 0.5 ps. The bounds have not
changed since. r54's figures lie within them with that margin: 0.30 ps below
needs 0.45 of 2.5 ps, 0.09 ps above needs 0.13 of 15 ps, and a median of
0.05 ps needs 0.07 of 0.5 ps. The bounds are uneven because they were set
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
times them with the inputs one by one, to within 0.30 ps on r54, and better
than the flow's closing figures where the joint reading applies (the worst
setup slack at SS by 0.2 ps). How much the joint reading takes off paths
other than the worst was not measured on r54. Sign-off times each corner
alone, without the other corner's derates, and so reads better still
(setup +24.6 ps at SS on r54).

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
changed. On r54's layout the views and checks took 25 minutes beside a
sign-off run, most of it the clock check and the OpenSTA sessions of the
timing model, constraint and hold term checks. ``make handoff-faults`` took
12 minutes on the same layout, and each of its 23 damaged views failed its
check. ``make hold-terms`` writes the ring inputs' hold terms alone.
