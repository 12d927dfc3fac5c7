Interferer hypothesis tester
============================

The interferer hypothesis tester (``iht``) names the rank, precoder and
modulation of a dominant two-port interferer for each resource block (RB) seen
on four receive antennas. It runs a sequential probability ratio test over 25
ordered hypotheses, accumulating a max-log metric for every surviving
hypothesis one resource element (RE) at a time, and stops as soon as one
hypothesis leads. The block is closed flat, as one level, on ASAP7 at 1.1 GHz
(SS, 0.63 V, 100 C) with the 15-year grade in force.

This document is the specification. The port and register tables, and the
outcome wherever two requests meet on one resource, are in the interface
specification (*Interferer hypothesis tester: interface*).

Hypotheses
----------

ID 0 is "none". IDs 1 to 24 are ordered by rank, then precoder, then modulation.

======  =====  ===================  ====================  ==========
ID      Rank   Precoder index p     Precoder              Modulation
======  =====  ===================  ====================  ==========
0       0      0                    none                  0
1-16    1      (ID-1) div 4         (1, c)/sqrt(2)        (ID-1) mod 4
17-24   2      (ID-17) div 4        [[1, 1], [c, -c]]/2   (ID-17) mod 4
======  =====  ===================  ====================  ==========

For rank 1, p = 0, 1, 2, 3 selects c = 1, -1, j, -j. For rank 2, p = 0, 1
selects c = 1, j. Modulation m = 0, 1, 2, 3 is QPSK, 16QAM, 64QAM, 256QAM, with
amplitude a_m = 1/sqrt(2), 1/sqrt(10), 1/sqrt(42), 1/sqrt(170) and N_m = 0, 1,
3, 7 slicer thresholds per dimension.

Input data
----------

A sample beat carries one RE: four antennas, I and Q, 16-bit two's
complement. Antenna a (0 to 3) has I in bits [32a+15:32a] and Q in bits
[32a+31:32a+16]. One RB is 48 sample beats.

A channel record is the 4x2 interferer channel H at 16-bit I and Q in two
beats. Beat 0 holds column 0 (port 0) and beat 1 holds column 1, each packed
like a sample beat. Record r (0 to 5) of an RB covers REs 8r to 8r+7. One RB is
12 channel beats.

Metric arithmetic
-----------------

All arithmetic below is exact integer arithmetic. ``>>`` is an arithmetic
shift, which rounds toward minus infinity. ``sat18`` limits a signed value to
[-131072, 131071].

Matched filter, for each RE, with y_a the samples and H_ak the record:

* z_k = sum over a of conj(H_ak) y_a, for k = 0, 1, and zs_k = sat18(z_k >> 16),
  I and Q apart. z_k itself is exact (35 bits signed) and feeds rank 2's
  estimates below.
* e = (sum over a of |y_a|^2) >> 16, which never exceeds 131072.

Gram terms, once per record:

* G00 = sum over a of |H_a0|^2, G11 likewise for column 1 (34 bits unsigned),
  and G01 = sum over a of conj(H_a0) H_a1 (35 bits signed, I and Q apart),
  all exact.
* G00s = G00 >> 16, G11s = G11 >> 16 and G01s = sat18(G01 >> 16), I and Q apart.

Precoding, for a precoder value c:

* v(c) = zs_0 + conj(c) zs_1. For c = 1, -1, j, -j that is (z0r + z1r, z0i + z1i),
  (z0r - z1r, z0i - z1i), (z0r + z1i, z0i - z1r) and (z0r - z1i, z0i + z1r).
* gs(c) = max(0, G00s + G11s + 2 q(c)) with q = G01r, -G01r, -G01i, +G01i for
  c = 1, -1, j, -j.
* For rank 2 only, gd(c) = (G00s - G11s) + j 2 h(c), with h = G01i for c = 1 and
  h = G01r for c = j.

A layer is scored with a constant K in units of 1/1024:

========  =====  =====  =====  =====
K         m=0    m=1    m=2    m=3
========  =====  =====  =====  =====
rank 1    512    229    112    56
rank 2    362    162    79     39
========  =====  =====  =====  =====

These are a_m/sqrt(2) and a_m/2, rounded. The scaled gain and the observations
carry four fraction bits, so that the slicer thresholds and the squared term
keep the scale of K exactly and only the last shift rounds.

* kg = (K gs) >> 6, the scaled gain in units of 1/16.
* A point is found from an observation o and a gain g. For each of I and Q, n is
  the number of k in 1 to N_m for which |o| > 2k g, s = 2n+1, and the point x is
  sign(o) s, with sign(0) = +1.
* A layer's distance term is t = x^2 kg - 2 x o_v for each of I and Q, with x
  signed and o_v its observation in units of 1/16.

Rank 1 takes the point from o = 16 v(c) at g = kg, with kg from gs(c), and
t = t_I + t_Q with o_v = 16 v(c). This is the exact max-log point: the slicer
compares |Re z_p| and |Im z_p| against a_m g_p times 2 to 14, written in the
unnormalized v and gs.

Rank 2 finds its candidate pair (x_a, x_b) by zero forcing layer a and
cancelling it from layer b. Slicing layer a on v(c) would leave layer b's share
gd(c) x_b in the observation, which picks a wrong point on most REs unless the
two columns are orthogonal and of equal gain. The zero-forcing estimates of the
two ports are taken once per RE and serve both precoders:

* sh is the smallest shift with both G00 >> sh and G11 >> sh below 65536, and
  G'00, G'11 and G'01 (I and Q apart) are the exact Gram terms shifted right by
  sh. The shift is found once per record.
* z'_k = sat20(z_k >> sh), I and Q apart, from the exact z_k, where sat20
  limits to [-524288, 524287].
* D = G'00 G'11 - |G'01|^2 and T = G'00 + G'11, once per record.
* Where D is at least T, u0 = G'11 z'_0 - G'01 z'_1 and u1 = G'00 z'_1 -
  conj(G'01) z'_0, I and Q apart, and d = D. Then u / d is G^-1 z.
* Where D is below T, the smaller eigenvalue of G' is below about one unit, so
  the Gram terms cannot tell the columns apart: they are parallel, or one of
  them is zero or nearly so. The estimate is then that of a rank one Gram
  matrix, its pseudo-inverse, u0 = z'_0, u1 = z'_1 and d = T, which splits z
  between the ports as the columns do.
* sh2 is the smallest shift with d >> sh2 below 16384, and the lanes take
  d' = d >> sh2 and u'_k = sat20(u_k >> sh2), I and Q apart.

The estimates are formed from the exact terms, not from zs and the shifted
Gram terms that the metric takes, and the cut keeps 16 bits of the larger of
G00 and G11 on every channel. The weaker column keeps the rest: 16 - X/3 bits
of its Gram term on a column X dB weaker, about 9 bits at 20 dB and 8 at
23.5 dB. On a column weaker by X dB and correlated with the other by rho,
one unit of the cut moves the weaker port's estimate by about
2^(X/3 - 15.5) / (1 - rho^2) of a unit-power symbol: about 1/460 on a column
20 dB weaker, 1/2300 on columns correlated by 0.99 and 1/230 on a column
13 dB weaker correlated by 0.95, each far below the spacing of 64QAM (0.31),
so the noise of the samples sets the names there, as it does for exact
estimates. The cut's error reaches a 64QAM spacing only on a column about
40 dB weaker than the other, which lies under the noise at the 40 dB SNR of
the accuracy test. The second shift keeps d' at 14 bits, its top bit set where
it cuts, and u' at the same scale, so the slice of layer a loses at most two
units in 8192 of the ratio u / d. A z' at the limit of sat20 lies at least 8
times the larger Gram term from zero, beyond every constellation point of
both ports together. A u' at the limit of sat20 lies at least 32 d' from
zero, and the largest slicer threshold of every constellation (2 N_m kz) is
below 1.1 d', so n(c) can be misjudged only where both ports' estimates lie
beyond 30 d' with opposite signs. On a column 23.5 dB weaker than the other
(the bench run ``test=rank2_faint_port``), on a column 15.6 dB weaker
(``test=rank2_weak_port``) and on a zero column (``test=rank2_zero_column``)
the candidate pair is the max-log pair, and the accuracy test covers weak,
faint and correlated columns (below).

Layer a and layer b then follow:

* Layer a takes its point x_a from o = n(c) = u'0 + conj(c) u'1, precoded like v,
  at g = kz = (K d') >> 9. Its distance term uses o_v = 16 v(c) and kg from gs(c), so the
  sign of x_a need not be that of v(c).
* w = gd(c) x_a, a complex product with odd multipliers of at most 15.
* v_b = 16 v(-c) - ((K w) >> 6), I and Q apart, in units of 1/16.
* Layer b takes its point from o = v_b at g = kg_b = (K gs(-c)) >> 6, and its
  distance term uses o_v = v_b and kg_b.
* t is the sum of the four distance terms.

By the identity x^H G x - 2 Re(x^H z) = [layer a] + [layer b with z_b - g_ba
x_a], K t is the full quadratic form of the candidate pair, the exact max-log
metric whenever that pair is the nearest one. The accuracy test of the reference
model sends clean RBs on channels with independent Gaussian entries of rms 3000,
100 RBs to a group, with NOISE the rounded noise variance (at least 1): rank 1
QPSK and rank 2 at every modulation are named right in 96 to 100% of RBs at 20 and
40 dB, and rank 1 16QAM to 256QAM and "none" at 40 dB, rank 1 QPSK and noise alone
at 10 dB in 100%. Rank 2 QPSK to 64QAM at 40 dB on a port 1 whose entries are 13 dB
weaker, and on port 1 entries correlated with port 0's by 0.95, are named right in
99 to 100% at rms 3000 and 10,000. Six groups send rank 2 QPSK to 64QAM with both
precoders, 100 RBs an ID, at 40 dB on port 1 entries h1 = rho h0 + sqrt(1 - rho^2) w
made weaker after: 20 dB weaker, correlated by 0.99, and 13 dB weaker with rho 0.95,
each at rms 10,000 and 3000. With seed 1 they are named right in 96.8 to 99.2%
of RBs (95.2 to 99.5% over seeds 1 to 8), and in 85.3% (81.8 to 85.3%) on the
last kind at rms 3000, where the exact max-log metric itself names about 90%,
so that group is held to 80% and every other group to 90%. Rank 2 256QAM
is left out of the weak and correlated groups, because the exact max-log metric
cannot tell it from 64QAM on such channels either.

A max-log likelihood also holds the 1/M prior of each point, so each hypothesis
pays a penalty that grows with its constellation size. From the ring register
NOISE (E|n|^2 of one antenna's complex noise sample, over 2^16),
P = (NOISE x 1420) >> 6, which is NOISE times 2 ln 2 in units of 1/16. The
weight w is m+1 for rank 1 and 2 (m+1) for rank 2. Without the penalty, a dense
constellation fits noise better and wins.

The increment of a hypothesis is

* "none": e,
* rank 1 and rank 2: clamp(e + ((K t + 1024 w P) >> 14), 0, 262143).

Legal inputs reach both ends of the clamp:

* High end. With v = 0 the rank 1 QPSK term is (K 2 kg) >> 14 with kg = (512 gs) >> 6,
  and gs reaches 524286. Two equal columns at -32768 - 32768j on every antenna (G00s =
  G11s = 131072, G01s = 131071 after sat18) and samples of magnitude 32767 orthogonal to
  them (e = 131064, v = 0) give ID 1 the sum 131064 + 262143 = 393207. The penalty alone
  gets there as well. NOISE is 16-bit, so P is at most (65535 x 1420) >> 6 = 1454057, and
  the rank 1 64QAM penalty (3072 P) >> 14 = 272635 is above the limit by itself. The rank 2
  256QAM penalty reaches 262144 at NOISE = 23630.
* Low end. In exact arithmetic e + score is the squared distance of the candidate and is
  never negative, but e, z, the Gram terms, kg and the final shift are all floored. A
  candidate that fits the samples exactly can come out a few units below zero, and a small
  NOISE (0 is its reset value) does not make up for it.

The bench run ``full_scale`` (seed 13) drives both ends through the ports. Its lanes saw
increments from -2 (exact QPSK fits at 32766 per component, NOISE = 0) to 859,613 (NOISE =
65535) before the clamp, and clamped 264 of them low and 9,760 high.

The metric is 24-bit unsigned and starts at 0. Each RE adds the increment and
saturates at 16777215. 48 increments of at most 262143 never reach it.

Widths that hold every intermediate value exactly (signed where a sign can
occur): zs, G01s 18; e, G00s, G11s 18 unsigned; v 19; gs 20 and kg 23 unsigned;
z and G01 35 and G00, G11 34 unsigned (exact); G'00 and G'11 16 unsigned, G'01 17;
z' 20; u 38 and D 34; T 17 and d 32 unsigned;
u' 20; d' and kz 14 unsigned; n 21; gd 20;
w 26; v_b 25; t 30; K t + 1024 w P 37.

Sequential test
---------------

After each RE of an RB, over the hypotheses that survive:

1. Every survivor's metric is updated with the RE.
2. best and second are the smallest and next smallest by (metric, ID): on
   equal metrics the lower ID ranks first.
3. A survivor whose metric exceeds best's by more than T_prune is pruned. best
   never is.
4. The RB stops with reason *lead* (1) if second - best >= T_stop, else with
   reason *single* (2) if one survivor is left, else with reason *limit* (3) if
   this was RE 48. Otherwise the next RE follows.

The decision carries best's rank, precoder index and modulation, the number of
REs used (1 to 48), the stop reason, the RB's tag and the margin
min((second - best) >> 6, 1023), both taken before pruning. Every RB of one bank
uses one threshold set (T_prune, T_stop, NOISE), the set that took effect at
that bank's swap.

Each hypothesis stays in one lane of its context's survivor rows for the whole
RB (see Metric loop). A lane's survivors are compacted after each prune, but no
survivor moves to another lane, so the survivors are not held in ID order and
the ranking in step 2 compares IDs wherever metrics are equal.

Framing and pairing
-------------------

``smp_first`` and ``chn_first`` mark an RB's first beat, and ``*_tag`` carries the
RB's 8-bit sequence number on every beat. Ingest starts the two streams'
RBs together, so an RB is always written whole into one slot of one bank:

* A stream whose next beat is a first beat waits there, with ready low, until
  both streams present a first beat and a slot of the filling bank is free.
  The tags are compared only when an RB can start.
* Equal tags are accepted. Both streams then run on at their own rate to the end
  of the RB (48 sample beats, 12 channel beats). A stream that has taken its
  beats of an RB is between RBs, also while the other stream is still inside
  it.
* Unequal tags: the RB with the older tag is dropped, beats up to the next
  first beat of its stream, and counts one framing error. Tag a is older than
  tag b when (b - a) mod 256 lies in 1 to 127, else b is older. At 128 apart
  the channel stream's RB is dropped. The other stream keeps waiting.
* Inside an RB, a beat with the first flag set, or with a tag that differs from
  the RB's, is a framing error. The RB is abandoned on both streams and its slot
  reused. A beat with the first flag set is taken and held as the next
  candidate first beat. Because the inputs and ready are registers, ready is
  still high in the following cycle unless that beat came in place of the RB's
  last beat, and the stream's next beat, if it comes then, is taken and held
  as well. Both keep their order. A beat with a wrong tag is dropped. The
  other stream drops beats up to its next first beat. One error is counted.
* Beats without the first flag between RBs are dropped and count no error.
* After ``rst_n``, each stream drops beats up to its first first beat. Those drops
  count no error.

The framing error count is 16-bit and saturates. ``rst_n`` clears it.

Banks and contexts
------------------

The RE buffer holds two banks of 512 REs and the channel buffer two banks of 64
records. A bank holds ten RB slots of 48 REs and six records; slot s uses REs
48s to 48s+47 and records 6s to 6s+5. Ingest fills one bank while the
scheduler works on the other.

An RB of the working bank ends in three steps:

* Its context stops in the cycle in which the hub reports that an RE group has
  met a stop condition (see Sequential test). The context then issues no group
  and asks for no further matched filter fetch.
* The RB retires when its decision moves from the context to the decision
  port, where it is offered on ``dec_*``. Decisions move in slot order, each
  once its context's last matched filter fetch has returned, and only in a
  cycle in which the port is empty or its decision is being taken.
* The decision leaves the block when it is taken, in a cycle in which
  ``dec_valid`` and ``dec_ready`` are both high.

A context that has stopped while its decision still waits has not retired.
Once every RB of the working bank has retired, the matched filter has finished
with that bank.

A swap happens when all of these hold:

* every RB of the working bank has retired and its decision has left the block,
* the filling bank holds at least one complete RB,
* no RB is in progress on either stream (both wait at a first beat, or drop).

No new RB is started once every RB of the working bank has retired and the
filling bank holds a complete RB, so both streams stop after the same RB.
At the swap the filling bank becomes the working bank with one context
per complete RB, the latest completed threshold pull takes effect, and the
other bank starts filling.

Each context tests its RB. The scheduler issues RE groups: one context, one RE,
and one pass on consecutive cycles for each of the context's rows that still
holds a survivor (see Metric loop). Ready contexts are taken round-robin by
slot. Decisions leave in slot order, which is arrival order.

Threshold pull and enable
-------------------------

The ring registers live on ``ring_clk``. Writes go to shadow registers, and a
write to COMMIT copies every shadow to the active set in one ``ring_clk`` cycle,
so a set is never mixed from two software updates.

The core pulls the active set with a four-phase handshake. It raises its request
once the synchronized acknowledge has been low for 48 cycles, which outlasts an
acknowledge left high by a reset on the other side. The ring, on the synchronized request
with its acknowledge low, loads the transfer register from the active set,
captures the core's error snapshot and raises the acknowledge. The core, on the
synchronized acknowledge, captures the transfer register and lowers its request,
and the ring lowers the acknowledge once the request is seen low. The core
repeats this for as long as it is out of reset, busy, idle or disabled.

* The transfer register is loaded only from the active set and is never cleared
  by ``ring_rst_n``. It is stable while the acknowledge is high.
* The core's error snapshot takes the error count in the cycle that raises the
  request, after the 48 quiet cycles, and holds it until the next request. It
  is therefore stable while the ring samples it, also when ``rst_n`` drops the
  request in the middle of a load. ``rst_n`` does not clear it.
* The enable takes effect when its pull completes. With enable low no new RB is
  started, RBs in progress complete and their decisions leave. No beat is lost.
* T_prune, T_stop and NOISE take effect at the next bank swap, from the latest
  completed pull.
* After ``rst_n`` the core starts no RB before its first pull completes.

Resets
------

``rst_n`` and ``ring_rst_n`` are synchronized in their own domain for both
assertion and release, by two flip-flops. The synchronized reset drives every
register's synchronous reset and the gates on ``smp_ready``, ``chn_ready`` and
``dec_valid``, so the neighbours see the ports close on a clock edge, in the same
cycle as the logic behind them enters reset. In ``test_mode`` the raw resets drive
the logic directly. Clock-gate enables are forced on during reset.

==============  =====================================================
Reset           Effect of this reset alone
==============  =====================================================
``rst_n``       drops RBs in flight and decisions not yet taken, clears
                the error count, restarts framing, pulls the thresholds
                again, and takes no RB before that pull completes
``ring_rst_n``  sets the shadow and active registers to their defaults
                and ERRORS to 0, lowers the acknowledge, forwards no ring
                word while in reset (``ring_out_valid`` low), and leaves
                the transfer register alone, so the core keeps its set
                until the next pull
==============  =====================================================

Each reset must be held low for at least 4 rising edges of its own clock, and
both clocks must run during either reset. The synchronizer takes two edges and
the registers behind it clear at the third. A port accepts a transfer again in
the first cycle after the synchronized reset is released, subject to the rules
above.

Clocks and modes
----------------

=============  ========  =======================================
Clock          Period    Domain
=============  ========  =======================================
``clk``        909 ps    streams, decisions, all of the core
``ring_clk``   10 ns     ring stage and threshold registers
=============  ========  =======================================

The clocks are asynchronous. The only crossings are the request and
acknowledge (two-flop synchronizers), the transfer register and the error
snapshot (captured while the handshake holds them stable), and the two resets.

==========  =========  =============  =========================
Mode        scan_en    test_mode      Clocks
==========  =========  =============  =========================
``func``    0          0              as above
``shift``   1          1              both at 10 ns
==========  =========  =============  =========================

Eight scan chains are on ``clk`` and one (chain 8) on ``ring_clk``. The reset
synchronizer flip-flops are the only registers outside the chains. Clock gates
(each lane, the matched filter pipeline, the hub's buffers) take their test
enable from ``scan_en``.

Metric loop
-----------

With L lanes the survivor store is ceil(L/2) two-port 64x64 macros. Word r of
macro m holds the slots of lanes 2m and 2m+1 for row r, a slot being valid
(1 bit), ID (5 bits) and metric (24 bits) in bits [29:0] and [61:32]. With an odd
lane count the last macro's upper half is unused. A context has
ceil(25/L) rows, and context c owns the rows from c ceil(25/L) on.

Every hypothesis has one place, a lane and a row of its context, which it
holds at the first RE of an RB, and it keeps that lane for the whole RB. The 24
hypotheses other than "none" are taken rank 1 before rank 2,
then by modulation, then by precoder, and "none" comes last. Each lane in turn
takes a run of that order as long as a context has rows, in its rows 0, 1 and so
on. Where that would leave a lane empty (6, 8, 10 to 12 and 14 to 16 lanes), the
24 are dealt in equal runs instead, the first 24 mod L lanes taking one more,
and "none" takes the next row of the first lane that holds the fewest. A lane
therefore sees only the hypotheses of its own places, and its parameter names
them, so that it needs logic for those alone. The block has six lanes and five
rows. Six lanes would leave a lane empty, so the 24 are dealt in runs of four,
and "none" takes the fifth row of lane 0:

=====  =======================================
Row    IDs, lanes 0 to 5
=====  =======================================
0      1, 2, 3, 4, 17, 19
1      5, 6, 7, 8, 21, 23
2      9, 10, 11, 12, 18, 20
3      13, 14, 15, 16, 22, 24
4      0, empty, empty, empty, empty, empty
=====  =======================================

Lanes 0 to 3 hold rank 1 at one modulation each (QPSK to 256QAM), lane 4 rank 2
at QPSK and 16QAM and lane 5 rank 2 at 64QAM and 256QAM. Lane 0 also holds
"none".

The first RE of an RB reads no row. Every place that the table fills holds its
hypothesis with metric 0, and the group has one pass for each row.

After each prune the hub compacts every lane on its own. A lane's survivors
move to its lowest rows in the order they had, and each slot carries its ID, so
row r of a lane holds nothing or an ID that the lane places at row r or above.
No survivor moves to another lane, because a lane has logic for its own IDs
alone.

A group of k passes reads rows 0 to k-1 of its context on k consecutive cycles,
the last at cycle R. The hub writes back rows 0 to k'-1, the j-th at R+13+j,
where k' is the survivor count of the lane that holds the most, and hands the
scheduler the count k'. Since a lane's survivors only move down, k' is at most
k. The same context may issue again at R+14 and reads its row j at R+14+j, one
cycle after it was written. Rows from k' up are not written and keep older
slots, which the context does not read again in that RB. The loop is 14 cycles:

=======  ==============================================================
Cycle    Stage (after the last read issue R of a group)
=======  ==============================================================
0        read address registered at the macro
1        macro read, data registered
2-7      lane: precode, scaled gain, slice, cancel, slice and score, add
         and accumulate (six stages)
8        best and second of the pass by an all-pairs compare
9        merge with earlier passes of the group
10       prune and stop compare
11       compaction within each lane, write-back registers
12       write data registered at the macro
13       macro write
14       next read
=======  ==============================================================

The transport stages of the first cut were given to the lane, which needs six
stages for the rank 2 chain (two slicers in series with a cancellation). The
lanes are placed on both sides of the survivor store and hub, so the farthest
lane is about 100 um from the hub. A pass takes at most one survivor read and
one write per macro per cycle. The scheduler reserves each group's k write
cycles when it issues, and holds back a group whose window overlaps one already
reserved.

Each lane is built for the IDs of its places. A field of the ID on which all of
them agree (rank, modulation, precoder code) is a constant and has no register,
so a lane of one modulation multiplies by fixed constants. Layer b, the
cancellation and the zero-forcing slice of layer a exist only in a lane that
rank 2 reaches, and the slicer compares and the odd multiples of the gain only
up to the highest level of the lane's modulations. A lane without rank 2 scores at its fourth stage,
adds the clamped increment at the fifth and holds the result one stage more, so
that every lane keeps the six-stage latency of the loop.

Survivors move, so the IDs of a pass do not follow from its row. Each slot's
ID goes to the hub beside the lanes as the row at which its lane places it, in
a six-stage line from the store's read at cycle 2 to the compare at cycle 8.
Within a lane the place row names the ID exactly, in three bits at six lanes
instead of five, and the lanes are not changed. The all-pairs compare and the
merge across passes break a tie of metrics by that ID. The group buffers keep
the valid bit, place row and metric of each place, and a lane's buffer row
exists only where the table fills that row.

A group takes as many passes as the lane with the most survivors, never more
than the rows that hold a survivor. The count is ceil(S/L) for S survivors only
where they spread evenly over the lanes, so ceil(S/L) is a floor and not the
count. While nothing is pruned lane 0 holds five hypotheses and the count is
five, so the worst case below is the unpruned one.

The matched filter result of a context's next RE is fetched ahead into that
context's register, since it does not depend on the metrics, and the Gram terms
are kept per context and renewed at each record. The scheduler also hands the
lanes the four sums G00s + G11s + 2q for each q with the Gram terms, so that the
lanes' gain path starts from a register. The matched filter shares one array of
twelve products and four squarers, which takes all four antennas in a cycle. A
fetch takes two cycles, and a fetch that starts a record two more for the Gram
terms. Its latency is 6 cycles, 8 at a record start, and a context is eligible
only once its result has arrived. From 13 lanes up the Gram terms have six
products and eight squarers of their own, which work beside the fetch's two
cycles, so every fetch takes two cycles and has a latency of 6.

Rank 2's zero-forcing estimates u0', u1' and d' come from the scheduler as
well, one set per RE for every lane. The filter hands over its exact z and
Gram terms, and with the Gram terms the record's shift, which it finds a cycle
before z is ready. The scheduler forms zs and the shifted Gram terms of the
metric from them and forms the estimates as the filter result is stored, in
three registered steps: the cut, with the cut Gram terms and the shift kept in
the context for the rest of the record, then the products (each u summed in
two halves, on the upper and the lower ten bits of z', and D), then the sum of
the halves, the rank one case and the common shift. A context keeps its
estimates beside its z, and a group takes both when it starts, so the
estimates reach the lanes with z at cycle 2 and the loop keeps its 14 cycles.

The scheduler asks for a context's next RE at the last read of its group (R),
and the filter takes the fetch at R+2 when no other fetch waits. The result
then arrives by R+10 and, with the estimates, the context is eligible by R+13,
also at a record start, so the loop timer releases the next pass at R+14 at
every RE. The
project's bench asserts the bound in every RTL run in two cases: a context
whose fetch was taken at R+2 must be ready at R+13, and a context that is alone
in its bank must issue by R+14. Where other contexts wait for the filter or the
lanes, the lanes are busy and the bound is not checked.

Throughput
----------

Four 100 MHz carriers allow 0.25 ms x 1.1 GHz / (4 x 273) = 251.8 cycles per RB
and half-slot, so the goal is at most 251 cycles per RB, measured by the bench
as the mean decision interval in steady state, bank swaps included.

With six lanes an RE takes five passes while nothing is pruned, so the worst
RB (48 REs) costs 240 lane cycles. Each context needs 13 + k cycles per RE, 18 at
five passes, and ten contexts offer 50 lane cycles in every 18, so the loop
keeps the lanes busy. The matched filter needs two cycles per RE and four at
each of the six record starts, 2.25 on average, and from 13 lanes up two at
every RE. For every L from 5 to 16 it is therefore at least as fast as the
ceil(25/L) passes of an RE. At the first RE of a bank all
ten contexts start a record, and their fetches follow each other every four
cycles, faster than the lanes take the ten groups. The lanes therefore set the
rate, 240 cycles per RB and the bank swaps. The bench measures 243.2 cycles per
RB on the worst case, within the 251. The RE and channel streams fill a bank in
480 cycles, against about 2,400 cycles to empty it.

Once hypotheses are pruned, a group takes as many passes as its fullest lane,
and the filter then sets a floor of 2.25 cycles per RE (2 from 13 lanes up).
Lane 0 holds five hypotheses and the other lanes four each, so a group keeps
five passes until lane 0 has lost one of its five, and four until every lane
has lost one.

Size
----

The block has six lanes and 13 SRAM macros: the RE buffer's eight, the channel
buffer's two and the survivor store's three (ceil(6/2)). The lane count is set
from the cell count, nearest to the requirements' 80,000 placed cells within
the accepted range of 5 to 16. Each lane count below was synthesized and placed
by the flow, with its wide-net trees, on the outline that the floorplan's rule
gives for its own netlist. Placed counts are logic cells, taps left out. The
six-lane row is the release build (run r62, exact rank 2 estimates); the other
rows are the lane study of runs r47 to r50, on the RTL before the estimates
took the exact terms.

=====  ============  ==============  ===========  ======  ======  ================
Lanes  Synthesized   Placed          Utilization  Die     Macros  Cycles per RE
                                     placed       (um2)
=====  ============  ==============  ===========  ======  ======  ================
5      83,253        107,264         65.3%        50,861  13      5
6      87,905        107,555         62.9%        52,667  13      5
7      80,621        107,029         63.8%        50,563  14      4
8      100,083       125,602         64.8%        56,687  14      4
=====  ============  ==============  ===========  ======  ======  ================

The lane study was not repeated on the exact estimates. They add the same
scheduler and filter at every lane count (7,327 synthesized cells at six
lanes), and the block keeps the six lanes that the study chose. Placed, six
lanes now stand 27,555 cells above 80,000, and in the study no lane count
came within 10%. The growth from synthesis to
placement follows the timing that placement finds. On the lane study six lanes
closed by sizing and timing repair added 5 buffers; with the exact estimates
sizing leaves 58 endpoints up to 16 ps short, and the buffering that placement
then adds (7,476 cells) takes six lanes to 107,555 placed cells. At five and
seven lanes of the study sizing left a few endpoints short, and the repair
then rebuilt logic at five lanes (6% more cell area) and added 17,208 buffers
at seven. From eight lanes on the lanes see several modulations and ranks, and
the count jumps. Six lanes need five rows a context, so an RE costs five cycles
and the worst RB 243.2 of the 251 cycles.

The lanes do not reach the 3,500 cells a lane that the first plan assumed. At
six lanes they synthesize to 29,322 cells together, 4,900 a lane, and the two
rank 2 lanes take 18,661 of them, mostly in the cancellation and the two
distance sums (``make unit-cells`` gives the split by function). The matched
filter takes 13,300 cells alone, the hub 9,012 and the scheduler 31,776, of
which the zero-forcing estimates take about 22,000, most of them in their
products, the ten contexts' estimates and their cut Gram terms.

Placement by unit
-----------------

``make unit-picture`` draws the placed cells of a layout coloured by unit,
with a report of each unit's extent, the wire between units and the units that
the worst paths cross. Synthesis flattens the block, so only registers, clock
gates and macros keep their unit's name. Every other cell takes the unit that
most of its labelled neighbours have, outward from the named cells over nets of
at most 24 pins. Of a tenth of the named registers, held out and labelled the
same way, 92.2% came out right on the release build's layout (run r62), so the borders in
the picture are good to a few cells.

.. image:: units.png

The figures below are from the release build's layout (run r62), six lanes
(die 281.1 x 187.4 um, notch east of x = 168.6 um and north of y = 93.7 um).
Coordinates are in um, and a centre is the area-weighted mean of the unit's
cells.

==============  ==========  ================  ==========  ==================
Unit            Centre      Central 90% box   RMS radius  Wire inside (mm)
==============  ==========  ================  ==========  ==================
matched filter  66, 76      28-113, 57-94     29          64.8
scheduler       131, 118    99-169, 56-176    46          169.7
lane 0          181, 30     161-207, 5-47     18          5.4
lane 1          162, 24     135-195, 8-47     26          7.3
lane 2          149, 24     122-195, 13-42    28          8.4
lane 3          190, 43     170-208, 26-56    15          10.8
lane 4          122, 38     100-160, 6-67     32          24.7
lane 5          190, 68     150-222, 34-114   32          35.7
hub             241, 32     217-263, 6-62     24          50.2
survivor store  164, 27     144-238, 5-54     27          21.6
==============  ==========  ================  ==========  ==================

The macros stand where the floorplan puts them: the RE buffer in two rows of
four at the top of the west arm, the channel buffer below it, and the survivor
store's three macros in two stacks against the notch's west edge. The standard
cells follow the data flow:

* The lanes gather round the survivor store in the south band. Lanes 0 to 3
  sit on both sides of the store, lane 4 (rank 2 QPSK and 16QAM) west of it
  and lane 5 (rank 2 64QAM and 256QAM) north-east of it, under the scheduler.
* The hub sits at the east end of the south band, east of the store.
* The matched filter sits between the channel buffer and the RE buffer that it
  reads. The scheduler, which forms rank 2's zero-forcing estimates and keeps
  them for its ten contexts, fills the middle of the block north of the lanes,
  from the filter's east edge to the notch.

Per bit, from a register to the first logic cell that it drives:

=================================  =====  ========  ===============
Path                               Bits   Wire um   Buffers per bit
=================================  =====  ========  ===============
survivor store slots to lanes      180    15.0      3.0
lane results to hub (lanes 0-5)    25     21-113    1.9-5.1
scheduler broadcast to lanes       370    43.1      2.7
=================================  =====  ========  ===============

Of 589 mm of routed wire, 72 mm (12.2%) is on nets that join two units, most of
it between the channel buffer and the matched filter (9.1 mm), between the
filter and the scheduler (7.7 mm) and between the scheduler and lane 5
(6.1 mm). The ten worst paths of ``clk`` in the flow's timing (12.7 to 17.9 ps)
lie inside the scheduler's zero-forcing estimates, from the cut terms to the
determinant and the products' halves, 35 to 53 um long along their cells, or
run from the ``dec_ready`` port through the hub's cells to the scheduler's
output registers (about 102 um). Slack is set by the units' own stages and the
port's budget, not by the distances between units. Lane 4's results
travel 113 um to the hub with 5.1 buffers a bit and still meet the clock, so the
broadcast and the lanes' results need no transport stage of their own.
