Repair of release 2.0 and release 2.2
======================================

Release 2.0's RTL had four faults that show at the ports with legal input.
Release 2.2 mends each at its cause, adds a test that fails on release 2.0's
RTL and passes on the repair, and is laid out once more on release 2.0's
outline and floorplan. This record gives the causes, the arithmetic that
was chosen and why, the area and timing work on the new logic, and the runs.

The four faults
---------------

- A clean rank 1 QPSK interferer was named 256QAM from 20 dB up. The layer
  score floored the scaled gain kg = (K gs) >> 10 and multiplied it by s^2 up
  to 225, and K itself was rounded to 1/1024, so a dense constellation's score
  came out several units low on every RE. On the clean RB of
  ``test=clean_qpsk`` release 2.0 named ID 4 (dec_data 0x003C31).
- A clean rank 2 interferer was named rank 2 256QAM. Layer a was sliced on
  v(c), which still holds layer b's share gd(c) x_b, so the candidate was not
  the max-log point on most REs. ``test=clean_rank2`` gave ID 20 for ID 18.
- From 13 lanes up an RE cost more than ceil(25/L) cycles, because the matched
  filter shared its products between z and the Gram terms (2.25 cycles an RE).
  ``test=sixteen_lanes`` measured 110.6 cycles per RB at 16 lanes.
- The design's assertions fired in scan shift mode, because the clock gates
  pass every edge there while the assertions took the registers as held.
  ``test=shift_mode`` stopped at the hub's place-order check at 7 and 16 lanes.

Each new test was run on release 2.0's RTL with the repaired reference model
and failed there with the lines above; each passes on the repair.

Arithmetic
----------

The choice was made on a model of the specification's arithmetic written
apart from the project's, against an exact max-log metric (every candidate of
layer a enumerated, layer b sliced for each), on the issue's random test:
clean RBs on channels with independent Gaussian entries of rms 3000, 20 and
40 dB, NOISE the rounded noise variance and at least 1.

- Four fraction bits on the scaled gain and the observations, with K t formed
  once and floored once, remove the bias of the layer score: the clean QPSK RB
  is named ID 1, and rank 1 QPSK at 20 and 40 dB is named right in every RB.
  A variant with two fraction bits still named ID 4.
- Zero forcing of layer a, then cancellation into layer b, names rank 2 as the
  exact metric does; slicing layer a on v(c) with the new fraction bits alone
  still named 16QAM and 64QAM rank 2 right in only 30 to 35% of RBs.
- The penalty floored to whole units (P = 1 at NOISE 1, for 1.39) left rank 2
  64QAM at 20 dB at 91% of 100 RBs, losing to 256QAM of the other precoder; the
  penalty at four fraction bits inside the same final shift names 99 to 100%.

The reference model (``tb/iht_model_pkg.sv``) was then written from the
chosen arithmetic and matched the separate model on 10,000 random vectors at
every step below. The project's accuracy test (``tests/accuracy/run.sh``,
100 RBs a group, seed 1) on the final arithmetic:

==============  =======  =====  =====  =====================
Group           SNR dB   NOISE  Right  Named instead
==============  =======  =====  =====  =====================
rank 1 QPSK     10       14     100%
rank 1 QPSK     20       1      100%
rank 1 QPSK     40       1      100%
rank 1 16QAM    40       1      100%
rank 1 64QAM    40       1      100%
rank 1 256QAM   40       1      100%
rank 2 QPSK     20 / 40  1      100% / 100%
rank 2 16QAM    20 / 40  1      100% / 99%   ID 24
rank 2 64QAM    20 / 40  1      96% / 100%   IDs 24, 12
rank 2 256QAM   20 / 40  1      96% / 98%    IDs 19, 23
none            10 / 40  14, 1  100% / 100%
==============  =======  =====  =====  =====================

With release 2.0's model the same test names 10 of the 16 groups right in
fewer than 90% of RBs (rank 1 QPSK 15% and 33%, rank 2 16QAM 28% and 23%).

The zero-forcing estimates
--------------------------

The estimates u0, u1 and d depend on z and the Gram terms only, so the
scheduler forms them once per RE for every lane, within the read and bundle
cycles that the loop already has. Three versions were synthesized:

==========================================  ================  ===============
Version                                     Estimate logic    Synthesis
                                            (unit, um2)       estimate
==========================================  ================  ===============
G' to 10 bits, twelve 18 x 11 products,     844               -421 ps at the
shift back and saturate in the bundle                         estimates
same, z cut by the shift (13 bits) and the  not taken apart   -343 ps, then
group's terms taken at its start                              outside the 20
                                                              worst paths
G' to 8 bits, z' to 11 bits, complex        663               outside the 20
products in three real ones (kept)                            worst paths
==========================================  ================  ===============

The saturation written as a compare of the sum cost about 120 ps; written as
a check of the top bits it costs a gate. The synthesis estimate's worst path
is then a rank 2 lane at -286 ps (release 2.0: a rank 2 lane at -246 ps). Cuts
to 6 and 5 bits named 58 to 94% of the rank 2 groups right in the separate
model and were not taken.

Area and utilization
--------------------

The repair adds about 1,030 um2 of synthesized cells (units alone: the
scheduler 1,392 to 2,138 um2, the lanes 3,766 to 4,040 um2), and the flow's
synthesis goes from 66,256 cells (19,073 um2 with the macros) to 76,330
(20,310 um2). On release 2.0's outline the placed utilization is 66.2%
against 61.5% for release 2.0, and the routed one 68.0% against 63.0%. The
outline is locked (die area at most 46,486 um2) and the repair keeps it, so
the 63% target is missed and stands in ``signoff/pending`` with the attempts:
the 8-bit cut with three-product complex multiplies (844 to 663 um2, kept),
timing repair by sizing before buffering at placement (13,991 um2 placed
against 13,722, not kept), and the narrower cuts above. The placement's
timing repair inserted 12,393 buffers where release 2.0's needed 20: sizing
alone left 48 endpoints at up to -21 ps, mostly in the matched filter and the
rank 2 lanes, and buffering closed them; the buffers take about 450 um2 of
the growth.

Runs
----

The runs are r33 to r38 of ``runs.rst``. The work tree was placed twice
while the estimates were reshaped (r33: 67.2% at placement and 23.2% SLVT with
the first estimates; r34: 66.5%), r35 took the final RTL to the ECO stage
(setup +24.9 ps in the flow, hold +21.9 ps at SS and +6.6 ps at FF, 68.0%
routed), and r36 tried sizing before buffering at placement (not kept).

r37, the clean ``make signoff`` of c4dad21, ended in SIGNOFF FAIL on two
checks, both of the bench and configuration rather than the design:

::

    FAIL  coverage     6 of 7 items passed
            fail exclude/lane/total_sum[34]_?_24'hFFFFFF: this exclusion matches 0 points
    ERROR mutants      0 of 1 items passed
            error run: the bench does not build: %Error-PINNOTFOUND:
            tests/directed/iht_directed_tb.sv:40:6: Parameter not found: 'LANES'

The exclusion now names the sum's bit 38 (bit 24 of the metric after the
shift by fourteen), and the directed bench gives the top a lane count only
where a 16-lane build asks for it. r38, the clean ``make signoff`` of 43518da
in a fresh clone with an empty build folder (59 minutes), has the same routed
DEF as r35 and r37:

::

    signoff              SIGNOFF PASS iht: 28 passed; not applicable: frozen, antenna, rebuilt,
                         levels, faults, record
    slack     setup/func/SS | 0.031794 ns (at least 0), u_mfilt.h_i[2][7] to u_mfilt.real_part[1][25]
    slack     hold/func/FF  | 0.009637 ns (at least 0), g_lane[4].u_lane.g_rank2.k_h_2[8] to ...k_h_2[12]/SI
    slack     setup/shift/SS | 0.69707 ns (at least 0), u_ring.transfer[62] to u_pull.captured[62]
    ir        drop/VDD | 1.0606 % (at most 3); drop/VSS | 1.5179 % (at most 3)
    power     total | 157.6 mW on the run test=workload,seed=1, mode func, corner TT
    mutants   all | 100 % (at least 85), 30 of 30 caught; control | 100 %, 20 of 20 caught
              note: all: 96.7% by the design's own bench alone
    coverage  lines | 99.841 %, 1255 of 1257 covered; not rtl/sched.sv:449, rtl/sched.sv:512
              branches | 97.796 %, 488 of 499 covered
    goals     bench_cycles_per_rb | 195 (at most 251); die_area_um2 | 46485 (at most 46486)
    floorplan-routed     PASS  check_floorplan: 8 passed, 1 failed (final.def); check gate:
                         utilization fails, pending
    vt                   PASS  SLVT 14.9% of 103291 instances (limit 28%)
    clock                PASS  clock: check_clock: 3 passed, 0 failed (final.def)
    reset-random         PASS  random: 24 passed, 0 failed
    trace                PASS  35 runs equal, 0 misses
    power-split          PASS  sign-off power 157.562 mW, of which macros 111.125 mW, standard
                         cells 46.437 mW

The release run on r38's build (``signoff run signoff/iht.toml --release``)
ended in SIGNOFF PASS, 29 checks passed (lock, goals and record included, the
record's 19 figures equal to r38's).

The two uncovered lines are the saturation of z' and of u in the scheduler,
which no channel of the benches reaches; the scheduler's unit bench reaches
both. ``make handoff`` on r35's build passed every check of the views (LEF
404 pins, timing models at SS/TT/FF within 3.5 ps optimistic and 15 ps
pessimistic over 2,376 slacks, the views' constraints in both modes, the
physical netlist, the clock nets) and ``make handoff-faults`` failed all 22
damaged views.

Before and after, at TT on the workload and at SS for timing (sign-off):

======================  ==========  ==========
Figure                  r30 (2.0)   r38 (2.2)
======================  ==========  ==========
setup, func SS          +42.8 ps    +31.8 ps
hold, func FF           +8.45 ps    +9.64 ps
synthesized cells       66,242      76,316
power                   153.3 mW    157.6 mW
standard cells' power   42.1 mW     46.4 mW
IR drop VDD / VSS       1.01/1.21%  1.06/1.52%
utilization, routed     63.0%       68.0%
SLVT share              19.1%       14.9%
cycles per RB           195.0       195.0
======================  ==========  ==========

The layout of r38 (the same routed DEF as r35, drawn by ``make doc-picture``):

.. image:: 12_layout.png

Not done or not run
-------------------

- The lane proofs (``tools/lane_proofs.mk``) compare release 2.0's lanes
  with release 1.1's and do not apply to the new arithmetic; no proof of the
  new lanes was run. They rest on the lane unit bench, the block benches and
  the sign-off mutants.
- ``make rtl-equivalence`` compares against release 2.0's RTL, whose
  arithmetic the repair changes on purpose; it was not run.
- The pin placement follows the netlist, so 399 of the 404 pins moved
  against release 2.0 within their edges, layers and regions (the PINS
  sections of release 2.0's placed DEF and r38's routed DEF compared); the
  block is not a drop-in for release 2.0, and pins fixed at release 2.0's
  places are the next step.
- The 16-lane build was simulated and synthesized (by the filter's unit
  synthesis and the directed bench) but not laid out.
- The design review's reading found the rank 2 estimate weaker than the
  exact metric with unequal or correlated columns (row 18); that stays open.
