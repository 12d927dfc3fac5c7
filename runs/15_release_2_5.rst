Clock-path slew and release 2.5
===============================

Release 2.4's layout (r61) had pins of the clock network over the SDC's 60 ps
limit on clock paths. The sign-off command's electrical check holds every pin
to the limits' 90 ps, and its clock check reads only the register clock pins
at TT, so it passed. Release 2.5 is the same RTL (frozen at 49a8b3e) with a
rule in the tree stage that keeps the tree's nets within that limit, and with
an electrical check of the routed design that fails the flow on any pin over a
slew, load or fanout limit in either mode. It is laid out and signed off in
run r62.

Cause
-----

The SRAM clock buffers and the clock gates' own buffers are hung on the
tree's nets after the tree builder has sized them. On r61 ``clknet_5_2__f_clk``,
a BUFx6f that drives thirteen leaf buffers, took the buffers of the four RE
buffer macros at ``g_depth[0]``, whose nearest leaves it feeds. The four
BUFx12f inputs add 9.4 fF to the 14.6 fF of the leaves' inputs. On the routed wires at SS its driver and its 17 loads were over
the limit, in both modes (flow's electrical check of r61's layout, func):

.. code-block:: text

    u_re_buffer.g_bank[1].g_depth[0].g_half[1].u_sram.u_macro_clk_buffer/A   60.00   68.69   -8.69 (VIOLATED)
    u_re_buffer.g_bank[1].g_depth[0].g_half[0].u_sram.u_macro_clk_buffer/A   60.00   68.67   -8.67 (VIOLATED)
    clkbuf_leaf_19_clk/A                   60.00   68.61   -8.61 (VIOLATED)
    ...
    clkbuf_5_2__f_clk/Y                    60.00   65.26   -5.26 (VIOLATED)

The next worst tree net was at 48.7 ps.

Fix
---

The grade exports the clock-path limit as ``::clock_path_slew_ps``. Once the
clocks are propagated, the tree stage takes every ``clknet_*`` net whose
estimated slew, at any of its pins, is above 0.9 of that limit (54 ps) and
gives it the next larger cell of the tree's list (BUFx4f, BUFx6f, BUFx12f,
BUFx16f) as its driver until it is within. The timing and hold repair and the
legalization that follow then see the new driver. On r62 it changed one:

.. code-block:: text

    clock slew: 1 tree drivers made larger for 54.0 ps: clknet_5_2__f_clk 66.8 to 43.3 ps (BUFx12f_ASAP7_75t_SL)

The estimate before routing read that net 1.0 ps lower than the routed wires
on r61. On r62 the clock network's worst routed slew is 54.45 ps, at the input
of the buffer of ``u_re_buffer.g_bank[0].g_depth[1].g_half[1].u_sram.u_macro``
on ``clknet_5_1__f_clk`` (driver 49.97 ps), which the rule left as it was.

The check
---------

``flow/check_electrical.tcl`` reads the routed design with one mode's SDC on
the extracted wires at SS and FF and counts the pins over a slew, load or
fanout limit, and, apart from the timer's count, the pins of the clock network
(every pin that a clock reaches as a clock) above the clock-path limit.
``make flow-ci`` fails through ``scripts/flow_gate.sh`` on a nonzero count in
either mode's report or in the routed checks, and on an empty report or a
line that it can't read; ``make signoff`` gives it a line of its own. On r61's
layout it reports, in either mode:

.. code-block:: text

    func_slew_violations 18
    func_capacitance_violations 0
    func_fanout_violations 0
    func_clock_pins_over_clock_limit 18

That report is the failing case of ``tests/checks/flow_gate.sh``, which CI
runs: a report of zeros passes, and r61's report, a line without a value, an
empty report and a missing one fail.

Sign-off
--------

r62 is a clean ``make signoff SIGNOFF_ARGS=--record`` of 9e915de in a fresh
clone with an empty build folder. It ended in SIGNOFF PASS, 27 checks passed
and seven not applicable, and every own check passed (2,408 s, layout 301 s):

.. code-block:: text

    signoff              SIGNOFF PASS iht: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    electrical           PASS  electrical func: 0 pins over a slew limit, 0 over a load limit, 0 over a fanout limit; ... clock network worst 54.45 ps of 60.0 ...
    slack                PASS  slack gate: setup_ss_wns_ps 12.7 ps, met; slack gate: hold_ss_wns_ps 21.9 ps, met; slack gate: hold_ff_wns_ps 8.8 ps, met
    vt                   PASS  SLVT 22.4% of 113614 instances (SLVT 25439, LVT 25273, RVT 62889, macros 13, other 0; ... limit 28%)
    clock                PASS  clock: check_clock: 3 passed, 0 failed (final.def)
    equivalence          PASS  ... Verdict: EQUIVALENT (exit 0) ...
    reset-random         PASS  random: 24 passed, 0 failed
    power-split          PASS  sign-off power 151.291 mW, of which macros 101.075 mW (13 macros, 52 mW of them from power.macro_mw), standard cells 50.216 mW

The sign-off command's electrical items, for instance
``slew/func/SS: 0 pins over; worst load_slew269399/Y 0.0804 ns (at most 0.09)``,
name the 90 ps limit alone. The ECO stage found no violation on the routed
design, so no ECO was made.

Before and after, sign-off figures at SS for timing and at TT on the workload
for power:

================================  ============  ============
Figure                            r61 (2.4)     r62 (2.5)
================================  ============  ============
clock-network pins over 60 ps     18            0
clock network's worst slew        68.69 ps      54.45 ps
worst slew, any pin (sign-off)    80.6 ps       80.4 ps
setup, func SS                    +17.1 ps      +21.2 ps
hold, func SS / FF                +21.4 /       +22.0 /
                                  +9.34 ps      +8.95 ps
shift setup                       +476.8 ps     +484.9 ps
power                             151.3 mW      151.3 mW
standard cells' power             50.2 mW       50.2 mW
IR drop VDD / VSS                 1.11/1.29%    1.15/1.27%
SLVT share                        22.1%         22.4%
utilization, placed / routed      62.9/64.3%    62.9/64.3%
die area                          52,667 um2    52,667 um2
================================  ============  ============

Placement is the same as r61's (the place stage's figures and count agree),
and so are the pins and the macros' places. The RTL, the benches' figures
(243.2 cycles per RB, coverage 100% of lines and 98.6% of branches, mutants
100% and 95%) and the size (87,892 synthesized, 107,555 placed logic cells)
are release 2.4's.

``make handoff`` on the work tree's build, whose routed DEF equals r62's byte
for byte, passed every check of the views (16.5 minutes, beside the last part
of the sign-off run), and ``make handoff-faults`` failed all 23 damaged views
(12 minutes, beside a CI run). A clean clone of 9e915de run as ``.ci/run``
with an empty HOME and environment passed 35 of 35 steps in 4,332 s, the new
``flow-gate-faults`` step among them.

The layout of r62 (drawn by ``make doc-picture``) is ``doc/layout.png``, and
the placement by unit (``make unit-picture UNIT_RUN=r62``) ``doc/units.png``.

Not done or not run
-------------------

- The tree stage's rule reads estimated slews on the tree's nets alone. The
  SRAM clock buffers' own output nets are not clock nets to it and are judged
  only on the routed wires, by the electrical check.
- The rule makes drivers larger and does not rebalance the tree; the clock
  checks and the timing repairs after it judge the result.
- The sign-off command does not apply the SDC's clock-path limit beyond the
  register clock pins; the project's electrical check stands in for it.
