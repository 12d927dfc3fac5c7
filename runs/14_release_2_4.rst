Exact rank 2 estimates and release 2.4
=======================================

Release 2.3 named rank 2 right on a port 13 dB weaker, on columns correlated
by 0.95 and on a zero column, but not where a column is much weaker still or
the columns are nearly parallel. Release 2.4 forms rank 2's zero-forcing
estimates from the matched filter's exact terms, grows the outline by the
floorplan's rule for the larger scheduler within the die-area goal of
53,000 um2, and is laid out and signed off (run r61).

The estimates
-------------

Release 2.3 formed the estimates from zs and the Gram terms, which the filter
had already shifted right by 16, and cut them to 11 bits of the larger Gram
term. A column 20 dB weaker kept about four bits on strong channels, and on
weak channels the shift by 16 left G11s at about 5. On nearly parallel columns
D is the small difference of two products of cut terms. Layer a was then
sliced wrong and the candidate pair was not the max-log pair. One noiseless RB
shows it:

- ``test=rank2_faint_port``: column 0 12000 on every antenna, column 1 of
  magnitude 800 and orthogonal to it (23.5 dB weaker), ID 18 sent. Release
  2.3's RTL named ID 16, reason 3, margin 27 (dec_data 0x06FC3D and the tag):
  G'11 = 4 and z'_1 = (1, -4) sliced layer a to 3 - 3j, not the sent 3 - j.

The width of the cut was judged on a copy of the reference model that takes
the exact terms and keeps B bits of the larger Gram term, with z' saturated
at 8 times that, on rank 2 QPSK to 64QAM at 40 dB (600 RBs a kind, seed 1,
draws of that copy, not of the accuracy test):

==================  ===========  ========  ==========  ===========  ========  ==========
Estimates           20 dB        rho 0.99  13 dB,      20 dB        rho 0.99  13 dB,
                    rms 10,000             rho 0.95    rms 3000               rho 0.95
                                           rms 10,000                         rms 3000
==================  ===========  ========  ==========  ===========  ========  ==========
release 2.3         75.7%        91.3%     59.3%       66.7%        85.7%     27.8%
exact terms, B 13   95.0%        96.5%     89.5%       98.0%        98.2%     79.5%
exact terms, B 14   98.0%        96.8%     94.8%       98.2%        98.3%     83.3%
exact terms, B 15   99.3%        97.0%     97.0%       98.2%        98.7%     84.3%
exact terms, B 16   99.2%        97.0%     97.3%       98.2%        98.7%     84.5%
exact terms, B 18   99.5%        97.0%     97.5%       98.2%        98.8%     84.8%
exact terms, B 22   99.5%        97.2%     97.2%       98.2%        98.8%     85.0%
==================  ===========  ========  ==========  ===========  ========  ==========

From 15 bits on the names no longer follow the width: the noise of the
samples sets them, as it does for exact estimates. The block keeps 16 bits,
one above the knee, so that a column 20 dB weaker keeps about 9 bits and one
23.5 dB weaker about 8. The 16-bit cut also leaves the exact Gram terms' shift
at most 18, in five bits.

The matched filter now hands over its exact sums (z 35 bits, G00 and G11 34,
G01 35) and, with the Gram terms, the record's shift, which it finds from its
registered Gram terms a cycle before z is ready (the shared array holds them
two cycles ahead; from 13 lanes up the Gram array's G11 is summed in z1's
cycle and the shift follows it there). The scheduler forms zs and the shifted
Gram terms of the metric from the exact ones, keeps the cut Gram terms and the
shift per context, and forms the estimates in the same three registered steps,
so a context is still ready by R+13 and the loop keeps its 14 cycles. Unit
synthesis at six lanes, before any repair:

=================================================  ==========  ========  =============
Scheduler                                          Cells       um2       Worst slack
=================================================  ==========  ========  =============
release 2.3                                        23,088      3,219     -55.1 ps
exact terms, shift found in the scheduler          30,929      4,279     -122.5 ps
shift from the filter, saturation decided beside   30,553      4,249     -84.1 ps
the same, u summed in halves (release 2.4)         31,776      4,353     -80.4 ps
=================================================  ==========  ========  =============

The first try found the shift from G00 | G11 in the cut step itself, and its
search, the shifter and the saturation of z' after it made the step's worst
path (-122.5 ps). The filter now finds the shift, and the saturation is
decided for every shift beside the shifter (-84.1 ps). On the first placement
the products were the worst ends (-389 ps before repair at
``port_full[2][34]``), so each u is now summed in two halves, on the upper and
lower ten bits of z', which are added in the next step beside the compare of
d with the trace. The filter grew from 12,616 to 13,300 cells.

The accuracy test (``tests/accuracy/run.sh``) has six new groups, rank 2 IDs
17 to 19 and 21 to 23, 100 RBs an ID, at 40 dB, with port 1's entries
h1 = rho h0 + sqrt(1 - rho^2) w before they are made weaker, and a bar for
each group:

=============================  =======  ===========  ===========  ====  ===================
Group                          rms      Release 2.3  Release 2.4  Bar   Release 2.4,
                                        (seed 1)     (seed 1)           seeds 1 to 8
=============================  =======  ===========  ===========  ====  ===================
20 dB weaker                   10,000   77.8%        99.0%        90%   98.5 to 99.5%
rho 0.99                       10,000   90.2%        97.5%        90%   96.5 to 98.3%
13 dB weaker, rho 0.95         10,000   60.7%        96.8%        90%   95.2 to 96.8%
20 dB weaker                   3000     67.0%        97.3%        90%   96.8 to 98.2%
rho 0.99                       3000     85.7%        99.2%        90%   97.5 to 99.5%
13 dB weaker, rho 0.95         3000     30.7%        85.3%        80%   81.8 to 85.3%
=============================  =======  ===========  ===========  ====  ===================

The last group is held to 80%, because the exact max-log metric itself names
about 90% there; the others keep 90%. Release 2.3's model fails five of the
six (the second passes at 90.2%); release 2.4's passes all 34 groups with
every seed from 1 to 8, and the 28 groups before keep their RBs and their
figures (96 to 100%). ``test=rank2_faint_port`` fails on release 2.3's RTL
with the decision above and passes on release 2.4's (ID 18, margin 5);
``test=rank2_weak_port`` and ``test=rank2_zero_column`` stay ID 18 and ID 17.

The scheduler's unit bench drives the exact terms and the shift and derives
the estimates apart from the model. It reaches every cut shift from 0 to 18,
every second shift from 0 to 18, z' and u' at both limits and the rank one
case at T > 0, at 0 < D < T and at T = 0; a run too short to reach them fails
on coverage. Twenty mutants of the new estimate code (a product dropped, the
halves' alignment and sign, z' width, cut and saturation, G' not kept, the
rank one compare inverted, the second shift off by one either way, u' and zs
saturation, the bits of G00s) are all killed, as are three of the filter's
(the exact sums narrowed by a bit and two on the shift). The lane bench takes
its ports from the exact terms and re-derives the cut; 62 of 62 lane mutants
are killed, and 18 of 18 loop mutants.

Outline and placement
---------------------

The floorplan's rule gives the larger netlist a box of 281.070 x 187.380 um
less the north-east corner from x = 168.642 um, y = 93.690 um (52,667 um2, a
core L of 40,128 um2 for a target of 39,936 um2). r55 placed the new RTL on
release 2.3's outline at 67.5%.

On the rule's outline placement's first timing repair took the design from
-297 ps at 4,490 ends to -16 ps at 58 by sizing, and its next step then
buffered 18,583 cells, most of them on paths that met (21,128 added in all,
r57), which left utilization at 64.1% placed. That repair now sizes and
rebuilds only, and the repair on the legal places after detailed placement
buffers what is left: 62.9% placed, +20.6 ps, and 64.3% routed (r59). A
repair limited to a few cells at a time changed nothing from -297 ps, and the
next repair added 19,848 buffers (r60). Placement's buffering still adds
7,476 cells, and the block places 107,555 logic cells from 87,905 synthesized
(``make growth``: 8,371 cells of design repair, 7,476 of timing repair, 2,449
of the wide-net trees).

The tree stage's own clock check on estimated wires put the RE buffer macro
``g_bank[1].g_depth[1].g_half[0]`` 46.8 ps past the mean at FF (r58, limit
45.5 ps): its buffer stood halfway to a leaf 52 um away. A macro buffer whose
leaf is more than 40 um from the pin now hangs one level higher, on the net
that feeds the leaf's driver, about one buffer delay earlier. Two macros take
it, and the tree stage puts every SRAM clock pin within 26.6 ps of the mean,
the routed wires within 36.2 ps. r58 also failed the guide rule on one trunk
net (``clknet_2_0__f_clk``, two gcells on M4 at x = 158.5 um, y = 60.4 um);
r59's tree routes it on M5 to M7, guides included.

Sign-off
--------

r61 is a clean ``make signoff SIGNOFF_ARGS=--record`` of 831fe14 in a fresh
clone with an empty build folder.
It ended in SIGNOFF PASS, 27 checks passed and seven not applicable, and
every own check passed (2,486 s, layout 299 s):

.. code-block:: text

    signoff              SIGNOFF PASS iht: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    slack                PASS  slack gate: setup_ss_wns_ps 10.3 ps, met; slack gate: hold_ss_wns_ps 21.3 ps, met; slack gate: hold_ff_wns_ps 9.4 ps, met
    floorplan-routed     PASS  check_floorplan: 9 passed, 0 failed (final.def)
    vt                   PASS  SLVT 22.1% of 113699 instances (SLVT 25147, LVT 24967, RVT 63572, macros 13, other 0; ... limit 28%)
    clock                PASS  clock: check_clock: 3 passed, 0 failed (final.def)
    equivalence          PASS  ... Verdict: EQUIVALENT (exit 0) ...
    scan-shift           PASS  scan: 9 chains, 15410 flops, pass
    reset-random         PASS  random: 24 passed, 0 failed
    trace                PASS  40 runs equal, 0 misses
    power-split          PASS  sign-off power 151.299 mW, of which macros 101.075 mW (13 macros, 52 mW of them from power.macro_mw), standard cells 50.224 mW

The sign-off figures: setup +17.1 ps at SS, hold +21.4 ps at SS and +9.34 ps
at FF, shift setup +476.8 ps, no slew or load beyond the 90 ps limit that
the sign-off command's electrical check applies (worst slew 80.6 ps at SS),
151.3 mW at TT on the workload, drop 1.11% on
VDD and 1.29% on VSS, DRC and LVS clean, 243.2 cycles per RB, coverage 100%
of lines and 98.6% of branches (98.8% and 96.9% by the locked bench alone),
mutants 100% (30 of 30) and 95% (19 of 20). The control survivor is the
context's stored shift written at every result instead of at a record's
first; the value written is then the one the register holds, so no test can
tell it apart.

Before and after, at TT on the workload and at SS for timing (sign-off):

======================  ==========  ==========
Figure                  r54 (2.3)   r61 (2.4)
======================  ==========  ==========
setup, func SS          +24.6 ps    +17.1 ps
hold, func SS / FF      +21.0 /     +21.4 /
                        +9.16 ps    +9.34 ps
shift setup             +610.4 ps   +476.8 ps
synthesized cells       80,137      87,892
placed logic cells      92,909      107,555
power                   148.1 mW    151.3 mW
standard cells' power   47.1 mW     50.2 mW
IR drop VDD / VSS       1.13/1.12%  1.11/1.29%
utilization, placed     62.5%       62.9%
utilization, routed     65.2%       64.3%
die area                49,970 um2  52,667 um2
SLVT share              21.4%       22.1%
cycles per RB           243.2       243.2
======================  ==========  ==========

``make handoff`` on the work tree's build, whose routed DEF equals r61's,
passed every check of the views (18 minutes, beside a CI run), and ``make
handoff-faults`` failed all 23 damaged views (12 minutes). A clean clone of
1136eff run as ``.ci/run`` with an empty HOME and environment passed 34 of 34
steps in 4,041 s.

r61's layout does not meet the SDC's 60 ps limit on clock paths, which that
check does not apply beyond the register clock pins: 18 pins of the clock
network are over it at SS in both modes, worst 68.69 ps, read later by the
flow's electrical check (``15_release_2_5.rst``).

Not done or not run
-------------------

- The lane study (5, 7 and 8 lanes) was not repeated on the exact estimates;
  the Size table's other rows are release 2.3's.
- The 16-lane build was simulated, not laid out.
- The lane proofs compare release 2.0's lanes with release 1.1's, and
  ``make rtl-equivalence`` compares with release 2.0's RTL; neither applies to
  the present arithmetic, and neither was run.
- The estimates have no proof of their arithmetic; they rest on the
  scheduler's unit bench, the block benches and the sign-off mutants.
