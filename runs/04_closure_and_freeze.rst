Setup closure, the clock tree's macro pins and RTL freeze (r09 to r14)
======================================================================

Run r09 carried the pull's error snapshot fix, the last functional change, and
missed setup. Runs r10 to r14 closed it with one RTL change and four flow
changes, each taken from a report, and the RTL was frozen with r11.

Setup at SS
-----------

Sign-off on r09 (``--only slack``)::

    fail setup/func/SS: -0.005764 ns (at least 0),
        u_metric_loop.u_sched.lane_g00[1]$_DFF_P_/QN to u_metric_loop.g_lane[3].u_lane.kg_a_1[4]$_DFF_P_/D;
        30 of 30604 endpoints miss, by 0.09961 ns in all

All 30 endpoints were ``kg_a_1`` at the head of the five lanes, fed from the
scheduler's Gram register. The flow's path report shows about 790 ps of logic
in 33 cells, all SLVT: the sum G00 + G11, the sum or difference with 2 G01,
the constant multiplier's carry-save tree and its final adder. Placement met
the path by 15 ps with ideal clocks, and the tree cost 30 ps of it: the
launching register sat 60 ps later on the tree than the capturing one behind
its lane's clock gate. The repair stopped with the note that further steps
gained less than their area at its default price, with a quarter of the core's
cell area still free.

- r10 priced speed ten times higher in every repair (a layout hook). The flow's
  own figure went from -16.6 to -12.2 ps. That is about -2 ps in sign-off, which
  reads some 10 ps better than the flow on this design, so not enough.
- r11 moved the two leading adders out of the lanes: the scheduler registers
  G00 + G11 + 2q for each q from its bundle multiplexer, which has slack, and
  each lane picks two of the four sums. The arithmetic is unchanged, bit for
  bit, and 84 registers were added. The flow's setup went to +22.7 ps.

Clock tree
----------

The clock check, run on the routed layout for the first time, found two faults
that the sign-off command does not judge.

- r11 clocked two survivor register files 125 ps before the mean register
  arrival. Their clock buffers hung beside a "leaf" buffer that drove clock
  gates alone, two levels above the real leaves. Leaves must now drive
  registers; r12 has the 16 SRAM clock pins within 22 ps of the mean.
- The router treats a clock net that reaches a clock gate as a leaf, and gave
  such trunk nets the signal layers. r12 holds every net above the last buffer
  level to M5-M7 by name, and r14 moves a buffer that feeds one gate alone
  beside it. Two nets of 134 still have 5 and 13 um on M4 and stay pending.

Sign-off's electrical check on r12 then found the ``scan_en`` port net at
98.5 ps against 90 ps, since the enable tree's root stood at the centre of its
loads. r14 puts the root at the port.

Runs
----

====  ========================  ========  ===============  ============  ==============
Run   Change                    WNS (ps)  Hold SS/FF (ps)  Util          Sign-off setup
====  ========================  ========  ===============  ============  ==============
r09   pull fix, outline fixed   -16.6     +22.4 / +8.5     63.6%         -5.8 ps
r10   repair priced for speed   -12.2     +23.2 / +9.1     64.0%         not run
r11   Gram sums in scheduler    +22.7     +19.1 / +9.4     63.0%         not run
r12   leaves drive registers    +20.1     +20.6 / +9.7     63.0%         +30.6 ps
r14   scan enable root, gates   +13.0     +20.1 / +9.3     63.0%         +21.3 ps
====  ========================  ========  ===============  ============  ==============

r13 (the gate buffers alone) was overtaken by r14 before it was checked. The
sign-off figure of r12 comes from a whole run that was stopped once r14 was
ready, after slack, electrical, power, DRC, LVS, gate simulation and the
constraint checks had reported.

Whole sign-off run on r14
-------------------------

``signoff run signoff/iht.toml -D build=build/r14 --record`` on commit
f1182ff, 57 minutes on 12 cores, most of it the rtl check (3440 s)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=157.57 period_ns=0.909 setup_slack_ns=0.021265 hold_slack_ns=0.009783 ...
    SIGNOFF PASS iht: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop was 2.05% on VDD and 2.68% on VSS. ``runs/signoff.csv`` is written
by that run's ``--record`` and holds its 16 main figures. A clean clone's CI
build of the same commit gave a byte-identical ``final.def``, so the flow
repeats exactly with its pinned thread count.

The project's own checks on r14: the clock check passes skew (port registers
16.5 ps and SRAM clock pins 15.9 ps from the mean at SS, against 45.5 ps) and
fails the trunk layers on two nets (13.5 and 5.4 um on M4), which
``signoff/pending`` lists; the floorplan, scan and flavour checks pass
(63.0% over the L, 14,702 scan flops in nine chains, SLVT 19.4%); scan shift
passes through all nine chains; the four-state reset check passes; the routed
netlist is equivalent to the RTL.

RTL freeze
----------

The RTL is frozen at commit cf93733. The area that fixes the outline comes from
its synthesis: 14,629 um2 of cells once the flops are scan flops, grown by a
quarter for the tree and repair, and 9,432 um2 of macros, which at 63% over
the L give a core target of 43,997 um2. The outline is a 294.030 x 196.020 um
box less its north-east corner from x = 176.418 um and y = 98.010 um, whose
L-shaped core (2.16 um inside) holds 44,010 um2. On r14 the placed cells take
18,316 um2 with taps, without fill, and the layout stands at 63.0% over the L.
After the freeze, an RTL change needs a reason from a report, a review or a
failing test, and CI runs coverage and mutants on every change.
