Release 1.1
===========

Release 1.1 is the layout of run r18, commit f621285, built by a clean
``make signoff`` in a fresh clone with an empty build folder and then judged
by the sign-off command's release run and the hand-off checks on the same
build. The RTL is that of release 1.0 (bcadb62). The layout changes in one
place, the clock tree's SRAM clock buffers.

Clock trunk on M4
-----------------

On r16 one of the 128 clock nets above the last buffer level,
``clknet_5_2__f_clk``, ran 5.26 um on M4 at (67.58, 147.76). The clock tree
stage placed each SRAM clock buffer on its macro's clock pin and hung its
input on the net that feeds the nearest leaf buffer, a net above the last
buffer level. Every such net therefore reached to the macro pins, and the
RE buffer's pins face the channel between its two macro rows, where the
macros' M5 straps take the tracks. On r16 eight of the 16 SRAM clock
buffers stood there, four in the channel at y = 147.4 um and four at the top
edge of the macro rows at y = 190.6 um, and two of the latter were 39 and
43 um from any other load of their trunk net. The global route
kept ``clknet_5_2__f_clk`` on M6 through the channel; the detailed router
left its guides and joined the two buffers on M4. On r15 it had not, so the
miss depended on the route, and the cause was the trunk's reach into the
channel.

The fifth attempt moves each SRAM clock buffer beside the leaf buffer whose
input net it joins. A trunk net then ends among the registers, and the wire
into the channel is the buffer's own output, a leaf net that may use the
signal layers. The longest of those nets is 49 um. The routing and ECO
stages now write the global route's guides, and the clock check judges them
like the wires: every guide of a net above the last buffer level must lie on
M5 to M7 or within 2 um of one of the net's pins. Six new cases of the
checks' bench show the guide check failing (a span on M4 or M8, an unparsed
line, a missing net, a missing file).

The guides of r16 were not written by its flow. A global route of r16's
clock tree database with the route stage's settings gave them for the
comparison below.

===========================================  ======================  ======================
Clock check (flow, SS unless named)          r16                     r18
===========================================  ======================  ======================
Trunk nets on M5 to M7 beyond pin access     127 of 128              128 of 128
Trunk wire on M5 to M7                       8,071.3 um              7,955.6 um
Trunk wire below M5 within 2 um of pins      68.1 um                 65.9 um
Guides on M5 to M7 / below, at pins          4,764 / 3,245           4,696 / 3,230
Guides below M5 away from pins               0                       0
Port registers from the mean                 18.7 of 45.5 ps         20.5 of 45.5 ps
SRAM clock pins from the mean                15.0 of 45.5 ps         16.0 of 45.5 ps
SRAM clock pins at FF from the mean          12.7 of 45.5 ps         13.3 of 45.5 ps
Spread of all register arrivals              35.9 ps                 44.6 ps
SRAM clock pin transition                    not recorded            25 to 49 ps (limit 60)
Worst slack to / from an SRAM, setup         223.1 / 135.5 ps        188.7 / 131.1 ps
Worst slack to / from an SRAM, hold          42.3 / 173.0 ps         47.2 / 175.2 ps
Flow setup / hold SS / hold FF               +20.3 / +23.9 / +8.9    +19.6 / +23.0 / +8.7
===========================================  ======================  ======================

The guides of r16 were already on M5 to M7, so the guide check alone would
not have caught r16's miss; it shows that no trunk net of r18 depends on the
detailed router leaving its guides. The spread over all registers grew by
8.7 ps, since the leaf nets that now also feed an SRAM clock buffer are
slower. The SRAMs' own paths keep well over 100 ps of setup slack and 40 ps
of hold slack at SS (open timer on the extracted DEF). The flow's electrical
report, which loads both corners, has 17 clock pins over the 60 ps
transition limit by up to 7.2 ps, against 24 by up to 24.7 ps on r16; the
sign-off command's electrical check, one corner at a time, passed on both.

Clean sign-off on r18
---------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of f621285 with an
empty build folder, 65 minutes with the sign-off command on 10 cores (the
layout 4 minutes, the sign-off command's rtl check 60)::

    signoff              SIGNOFF PASS iht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack                PASS  setup_ss_wns_ps 19.6 ps, met; hold_ss_wns_ps 23.0 ps, met; hold_ff_wns_ps 8.7 ps, met
    floorplan-placed     PASS  check_floorplan: 9 passed, 0 failed (place.def)
    floorplan-routed     PASS  check_floorplan: 9 passed, 0 failed (final.def)
    vt                   PASS  SLVT 14.6% of 144981 instances (limit 28%)
    clock                PASS  clock: check_clock: 3 passed, 0 failed (final.def)
    equivalence          PASS  Verdict: EQUIVALENT
    scan-shift           PASS  scan: 9 chains, 14660 flops, pass
    reset-rst-first      PASS  reset: 4 control outputs known after reset, pass (order rst-first)
    reset-ring-first     PASS  reset: 4 control outputs known after reset, pass (order ring-first)
    reset-together       PASS  reset: 4 control outputs known after reset, pass (order together)
    reset-random         PASS  random: 24 passed, 0 failed
    sign-off: every check passed

The clock check's verdicts on the routed wires::

    clock-layers   PASS  128 of 128 clock nets above the last buffer level routed, 7955.6 um on M5 to M7,
                         65.9 um below within 2.0 um of their pins (577 leaf nets not judged)
    clock-guides   PASS  128 of 128 clock nets above the last buffer level guided, 4696 guides on M5 to M7,
                         3230 below within 2.0 um of their pins (final.guide)
    clock-skew     PASS  489 port registers and 16 SRAM clock pins within 45.5 ps on clk, 500.0 ps on
                         ring_clk of the mean register arrival, corners SS/TT/FF

The sign-off command's figures (``runs/signoff.csv``, written by this run)::

    PASS  slack        setup/func/SS 0.027656 ns, hold 0.009075 ns at FF, shift setup 0.401603 ns
    PASS  power        157.6 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           drop/VDD 2.0486 % (at most 3); drop/VSS 2.685 % (at most 3), 18.8 mV
    PASS  goals        bench_cycles_per_rb 243.1 (at most 251); die_area_um2 57636 (at most 57636)
    PASS  rtl          7 of 7 items passed
    figures: synth_cells=96547 cell_area_um2=18221 wire_length_um=695046

The layout is the same as r17's, built from the work tree before the
commit: both final DEFs have the same SHA-256. A rehearsal of the same run on
commit 4708eee, with the old pending row still listed, also ended in SIGNOFF
PASS; its own clock gate failed on that row, which asked for its removal
(commit 17e5de4).

Against r16, the SLVT share fell from 18.6% to 14.6% (21,207 SLVT cells
against 26,994). The placement is unchanged, so the difference comes from
the clock tree stage and the repair after it; it has not been traced
further. Power fell by 0.2 mW.

Release run on r18
------------------

``signoff run signoff/iht.toml --release`` on the build of r18, from commit
20378a1 (f621285 with the record of the clean run), 60 minutes on 10
cores::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed, 3354 s
        note: not a full proof: 963 of 33760 compare points rest on 20000 random cycles
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS iht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass, and so does every own check of the project. The rtl
check rests 963 compare points on random cycles, against 286 on r16. The
points it names first are address inputs of one RE buffer macro, which stay
behind retimed registers and never changed in the random cycles.

Hand-off views
--------------

``make handoff`` built the views from the same database and each check
passed; ``make handoff-faults`` failed every damaged view (21 of 21)::

    check_lef: PASS 404 pins against 404 in the DEF, notch from x 176.418 and y 98.01
    check_liberty: PASS timing models at SS/TT/FF against the flat netlist, at most 3.5 ps optimistic
        and 15.0 ps pessimistic, 2376 slacks compared
    check_views_sdc: PASS iht_func.sdc, iht.v and iht.spef against the flow's timing of final.odb,
        100 worst paths a check, from 2.5 ps below to 15.0 ps above, median within 0.5 ps
    check_views_sdc: PASS iht_shift.sdc, (the same)
    check_physical: PASS 296951 instances against 296951 in the DEF, 284 masters, 593902 supply pins
        on VDD, VSS
    check_clock_nets: PASS 128 nets against 128 in the clock check, 7955.64 um on M5 to M7 against
        7955.6 um
    handoff faults: 21 passed, 0 failed

The two timers' largest differences on the release database are +8.86 ps
(views better, the FF hold path to ``u_ring.ring_out_data[17]`` through the
AO332x1 arc that the flow corrects, as on r16) and 2.04 ps below (the
shift-mode setup path to ``u_metric_loop.u_sched.fetch_wanted[0]``, not
traced on r18), within the bounds that were derived from r16's figures. The figure below takes 82% of its bound, and the same rule applied
to r18 would give 3.5 ps; the bounds were not changed after the release
build. The ring inputs' hold pessimism in the timing models is 14.62 ps at
SS, against the 15 ps bound.

Other changes
-------------

- The equivalence recipe moved into the tools' include, so no file outside
  ``tools/`` names the equivalence checker.
- The view SDC check compares the two timers on the hundred worst paths of
  each check, and its bounds come from the largest differences measured
  (``doc/integration.rst``, section Constraints).
- The shift SDC, the netlist with physical cells and the clock-net table each
  have a read-back check that fails on damaged copies.
- The unit picture and the plan's section Placement by unit are drawn from
  r18.
- The block's bench has a thirteenth run, ``full_scale``, which drives the
  lane's increment into both ends of its clamp. The sign-off bench takes
  twelve runs at most, so the sign-off command's bench and mutant checks do
  not run it, and they still do not reach the high end of the clamp.
