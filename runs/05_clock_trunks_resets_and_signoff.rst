Clock trunks, reset orders and the clean sign-off (r15)
=======================================================

Run r15 is the layout of commit fce6748, built by ``make signoff`` in a fresh
clone with an empty build folder. It carries one layout change against r14, a
buffer for each clock gate that shares a trunk net with buffers. The reset
checks were widened to every release order without a design change.

Clock trunks on M4
------------------

On r14 two of 134 trunk nets ran partly on M4 (``clknet_leaf_7_clk`` 13.5 um,
``clknet_leaf_6_clk`` 5.4 um), although the tree's layer range and a layer
setting by name held them to M5 to M7. Both lie near the hub, at x = 226 to
257 um and y = 32 to 44 um. There was no cause there in the layout:

- M5 strap pairs stand every 5.4 um and leave free tracks beside both M4 runs,
  and M6 is clear from y = 30.2 to 34.9 um;
- the nearest macro is a survivor register file 50 um to the west;
- the congestion report has one marker on the whole die, at (191, 91).

The global route guides gave the answer. ``clknet_leaf_7_clk`` had 17
guides, all on M1 to M4, and none on M5 to M7, at each of three points of the
route stage. Over all 134 trunk nets, the 124 that reach no clock gate had no
guide below M5, and the five that reach buffers and gates together had 10 to
33 um of guides there. The global router takes a clock net that reaches a
clock gate for a leaf net and gives it the signal layers. The detailed router
lifted three of those five nets and followed the guides on the other two.
Routing the trunks in a pass of their own would not change the guides, so the
fourth attempt takes the gates off the trunk nets instead: every clock gate on
a net that also feeds buffers gets a buffer of its own beside it (six gates on
r15).

=========================================  ===============  ===============
Figure (flow, r14 and r15)                 r14              r15
=========================================  ===============  ===============
Trunk nets within M5 to M7                 132 of 134       140 of 140
M4 on leaf_7 / leaf_6 (um)                 13.52 / 6.88     0.05 / 0.19
Setup at SS (ps)                           +13.0            +16.9
Hold at SS / FF (ps)                       +20.1 / +9.3     +23.5 / +8.9
Skew at port registers / SRAMs, SS (ps)    16.5 / 15.9      12.0 / 11.6
Spread of all register arrivals, SS (ps)   29.9             35.6
Utilization over the L                     63.0%            63.0%
=========================================  ===============  ===============

The gated branches are one buffer deeper, so the spread over all registers
grew by 5.7 ps while the port registers and SRAMs came closer to the mean.
Nets that reach clock gates alone still get the signal layers, and pass only
because their gates stand within about 3 um of each other.

Reset release in either order
-----------------------------

The four-state reset simulation of the routed netlist kept the pull
handshake unknown when ``rst_n`` was released first. The source is the pull's
quiet counter, which counts 48 cycles of a low acknowledge before each
request. While the ring's reset has not yet cleared the acknowledge, the count
runs from an unknown input, turns unknown bit by bit, and never becomes known
again, because nothing clears it once the acknowledge is a known 0. In a
circuit the acknowledge has a value. A high one only holds the count at 0,
since the ring lowers it when it sees no request. A low one lets the request
rise after 48 cycles and wait for the ring to leave reset and answer with its
default set. The core takes no data without the request and a synchronized
acknowledge both high, so it never takes the ring's power-up contents.

The routed netlist was run from random register and SRAM contents (two
states, seeds 1 to 8) in each release order, with a reset of the ring alone
during a pull and of the core alone during an acknowledge. Every pull
completed and every committed threshold set reached the core within 105 to
112 cycles, against the 250 that the run allows. The four-state check now
holds both resets until the ring's registers have cleared, then releases
them in each order. It cannot follow a core that leaves reset earlier, which
the random-start runs cover. The interface specification dropped its order
rule. Two new faults (an acknowledge held low, a transfer bit stuck) fail the
random-start run.

Clean sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of fce6748 with an
empty build folder, 64 minutes with the sign-off command on 10 cores (the layout 4
minutes, the sign-off command's rtl check 59)::

    signoff              SIGNOFF PASS iht: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    slack                PASS  setup_ss_wns_ps 16.9 ps, met; hold_ss_wns_ps 23.5 ps, met; hold_ff_wns_ps 8.9 ps, met
    floorplan-placed     PASS  check_floorplan: 9 passed, 0 failed (place.def)
    floorplan-routed     PASS  check_floorplan: 9 passed, 0 failed (final.def)
    vt                   PASS  SLVT 17.5% of 145253 instances (limit 28%)
    clock                PASS  clock: check_clock: 2 passed, 0 failed (final.def)
    equivalence          PASS
    scan-shift           PASS  scan: 9 chains, 14702 flops, pass
    reset-rst-first      PASS  reset: 4 control outputs known after reset, pass (order rst-first)
    reset-ring-first     PASS  reset: 4 control outputs known after reset, pass (order ring-first)
    reset-together       PASS  reset: 4 control outputs known after reset, pass (order together)
    reset-random         PASS  random: 24 passed, 0 failed
    sign-off: every check passed

The sign-off command's figures (``runs/signoff.csv``, written by this run)::

    PASS  slack        setup/func/SS 0.02276 ns, u_mfilt.x_r[0][2] to u_mfilt.common_part[0][25]
    PASS  power        157.2 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           drop/VDD 2.0469 % (at most 3); drop/VSS 2.6844 % (at most 3), 18.8 mV
    PASS  goals        bench_cycles_per_rb 243.1 (at most 251); die_area_um2 57636 (at most 57636)
    figures: synth_cells=96613 cell_area_um2=18124 setup_slack_ns=0.02276 hold_slack_ns=0.009539

The clone stood outside the project's usual place, where the lock has
nothing to compare, so the lock check was not applicable in that run. It
passes in the release run below, on the same build. The equivalence line of
that run printed only the tool's closing message, and the script now prints
the verdict line instead.
