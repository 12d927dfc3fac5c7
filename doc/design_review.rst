Design review
=============

The plan was reviewed before design work against the requirements alone, one
reading for ordinary operation, one for limits, errors and mode changes, and
one for the budgets. A second reading of the plan added cases 12 to 17. Each
row gives the failing case, its severity, the fix now in the specification and
the bench run, assertion or flow run that covers it. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bank swap inside an RB: the swap fires while the channel stream is in
       the middle of the next RB, so a single-port macro sees a read and a
       write in one cycle, or the RB is split across banks.
     - high
     - A pending swap starts no new RB, so both streams stop at an RB
       boundary, and the banks swap when no RB is in progress.
     - ``test=swap_midrb``; assertion of one access per single-port macro
       per cycle
   * - 2
     - Survivor write-port collision: a one-pass group issued after a
       three-pass group writes into the longer group's write cycles.
     - high
     - The scheduler reserves each group's write window at issue and holds
       back a group whose window is taken.
     - ``test=mixed_passes``; assertion of one row write per cycle
   * - 3
     - Threshold handshake under a one-sided reset: a toggle protocol loses
       or invents requests after ``rst_n`` or ``ring_rst_n`` alone.
     - high
     - Four-phase pull after the core reset and continuously after it; the
       transfer register is not cleared by ``ring_rst_n``.
     - ``test=reset_pull``
   * - 4
     - Thresholds change inside running RBs, so one RB stops on a mixture
       of two sets.
     - medium
     - A pulled set takes effect only at a bank swap.
     - ``test=ring_commit``
   * - 5
     - Ports live for one edge after ``rst_n`` falls, and flops behind
       closed clock gates miss the synchronous reset.
     - medium
     - Ready and valid outputs are gated by the synchronized reset; gate
       enables are forced on in reset; minimum reset lengths in edges.
     - ``test=reset_traffic``, ``test=reset_min``; the four-state reset simulation is still to be written
   * - 6
     - A core reset alone loses RB framing, and later RBs mix samples and
       channels of different RBs.
     - high
     - First flags and tags on both streams; ingest pairs RBs by tag and
       drops the older one.
     - ``test=reset_traffic`` (channel stream one RB ahead)
   * - 7
     - The matched filter region cannot hold its units and the RE buffer
       does not fit the arm.
     - high
     - Gram terms once per record, RE buffer as two rows of four in the
       west column, outline sized from synthesis.
     - first floorplan and placement, floorplan check
   * - 8
     - Utilization would be 69% rather than 63% after delay mapping.
     - medium
     - Outline sized from the synthesized area with the expected growth.
     - utilization over the L at every placement
   * - 9
     - Loop stage 7 held a 100 um transport and a 12-way minimum tree.
     - medium
     - All-pairs compare in one stage and merge in the next. The lane has
       six stages, and the lanes sit beside the hub, so no separate
       transport stages are needed.
     - placed timing at SS on the loop; loop assertion in the bench
   * - 10
     - Clock tree balanced on the platform's wire RC, leaving the trunk
       ends early after routing.
     - medium
     - Tree built with the M5 to M7 wire RC; skew checked after global
       routing.
     - clock check after the tree and after global routing
   * - 11
     - Throughput rounded up: 251.8 cycles are available, not 252.
     - low
     - Goal of 251 cycles per RB.
     - ``test=workload`` figure ``cycles_per_rb``
   * - 12
     - Plain squared distance favours dense constellations: a QPSK
       interferer at 10 dB is named 256QAM, and noise alone is not named
       "none".
     - high
     - Each hypothesis pays the max-log prior, NOISE times ln M, twice for
       rank 2. NOISE is a ring register. The prior and the layer scores keep
       four fraction bits, so that rounding gives a dense constellation no
       gain once the noise is small, and rank 2 slices layer a on its
       zero-forcing estimate, so that the true pair is the candidate.
     - prior test on the reference model (tests/prior: 40 of 40 QPSK interferers named QPSK with the prior, 0 without); accuracy test on the reference model (tests/accuracy: rank 1 QPSK and rank 2 at every modulation named right in 96 to 100% of clean RBs at 20 and 40 dB); ``test=clean_qpsk`` and ``test=clean_rank2`` of the directed bench; ``test=random`` for the RTL against the model
   * - 13
     - A swap can put an RB's samples and channel records in different
       banks when one stream has started the next RB.
     - high
     - Both streams start each RB together, so a pending swap stops both
       after the same RB.
     - ``test=swap_midrb``
   * - 14
     - New thresholds and the enable wait for a swap that may never come,
       and an idle period leaves old thresholds in force.
     - medium
     - The pull repeats continuously; the enable applies when its pull
       completes; thresholds apply at the next swap from the latest pull.
     - ``test=enable``
   * - 15
     - Asynchronous assertion of ``rst_n`` changes ready and valid inside the
       neighbours' setup window.
     - medium
     - Reset assertion is synchronized too, so the port gates change on a
       clock edge and are timed against the port budgets.
     - ``test=reset_sweep``; port output timing in sign-off
   * - 16
     - The error count has no defined path from the core clock to the ring.
     - medium
     - A snapshot that changes only while the handshake is idle is captured
       by the ring at each pull; the count after each reset is specified.
     - ``test=framing``; crossings in sign-off
   * - 17
     - A pull between two ring writes applies a threshold pair that software
       never set.
     - medium
     - Shadow registers and a COMMIT register; the transfer register loads
       only from the active set.
     - ``test=ring_commit``

The review also recomputed the macro area (10,134 um2), bank occupancy (480 of
512 REs, 60 of 64 records), survivor rows (30 of 64 at twelve lanes), the
metric range (48 x (2^18 - 1) below 2^24) and the decision output path, and
found them to hold.

Reading of the release 2.0 changes
----------------------------------

The release 2.0 changes (fixed places, lanes built for their own IDs, a hub
without compaction, a half-array matched filter, seven lanes) were read against
the requirements, the specification, the interface and the RTL of the loop,
scheduler, filter and store, for all three kinds of fault, after the first RTL
freeze of release 2.0 (5965c54). The reading worked ties, the 48-RE stop, a
threshold change in flight, a new record inside an RB, reset, emptied rows,
"none" alone and the metric width by hand and found no fault of a decision.
Its rows are numbered 12 to 16, as the reading numbered them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Compaction removed: the hub wrote survivors back in place and only
       skipped rows that emptied, so survivors {6, 11} in rows 1 and 2 cost
       two passes an RE where one lane each needs one.
     - high
     - Compaction within each lane's places: after each prune a lane's
       survivors move to its lowest rows with their IDs in the slots, and the
       scheduler reads a row count.
     - Loop unit bench against its model's compacted order (18 runs, six hub
       faults killed); passes of the back-pressure run 13,163 with fixed
       places and 12,801 with compaction, of the workload 12,288 with both
   * - 13
     - The filter set the rate: the half array took four cycles a fetch and
       eight at a record start, and an RB running alone at a record start
       issued its next pass at R+17, beyond the 14-cycle bound.
     - high
     - The full array of release 1.1: two cycles a fetch, four at a record
       start, latency 6 (8), so the next pass issues at R+14 at every RE.
     - Project-bench assertion of the bound at every RE, failing in all 13
       runs on 5965c54's filter and passing on the new one; workload 195.0
       cycles per RB; ``test=one_rb_bank`` of the directed bench
   * - 14
     - Two mutants that survived the locked bench were test gaps: a tie-break
       by lane order names ID 1 in place of "none" on the all-zero RB, and the
       row-mask stop flag inverted re-reads emptied rows whose stale slots can
       re-enter and change the stop or the margin.
     - medium
     - Directed RBs at the ports in an extra bench of the same top. The design
       is not changed for a mutant.
     - ``test=all_zero`` and ``test=lane_emptied`` of the directed bench, each
       seen to kill its mutant
   * - 15
     - The back-pressure case measured its stimulus: the locked bench holds
       ``dec_ready`` low 2,500 cycles from a swap, so its figure is 2,500
       less slot 0's RB time and depends on the seed and the simulator, and
       the lane count had been argued on it.
     - medium
     - The lane count argued from the placed count and the RE cost. A variant
       holds the bank's first decision for a fixed count; the locked case stays
       and is listed as a weakness of the bench.
     - ``test=backpressure_first`` of the directed bench; README
   * - 16
     - ``fetch_ready`` of the metric loop had a default of 1 and a stale
       comment, so an unconnected port would break the filter's spacing
       without a warning.
     - low
     - No default.
     - Lint and the block bench


Reading of the repair
---------------------

The repair of release 2.0's RTL (the layer score at four fraction bits, rank
2's layer a sliced on its zero-forcing estimate, the filter's own Gram array
from 13 lanes up and the design assertions held off in shift mode) was read
against the requirements, the specification, the interface and the RTL of the
lanes, scheduler and filter, for all three kinds of fault. The reading worked
the width of every lane value at the ends of the legal inputs, the scheduler's
group snapshot when groups start on consecutive cycles, the filter's rate at
12 to 16 lanes, shift mode entered at several points of a bank, the penalty at
NOISE 0 and 65535, and rank 2 on parallel, zero, correlated and unequal
columns, with the reference model, a port of it and an exact max-log metric.
Its rows are numbered 17 to 20, as the reading numbered them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The specification's metric arithmetic was still release 2.0's (kg and
       the score shifted by 10, P = (NOISE x 1420) >> 10, layer a sliced on
       v(c)), and the loop section gave a ten-bit cut and twelve products. On
       the RB of ``test=clean_qpsk`` the specification names ID 4 where the
       RTL names ID 1.
     - high
     - The arithmetic, the widths, the full-scale figures and the loop
       section restated as built.
     - The reference model read against the section; ``test=clean_qpsk``,
       ``test=clean_rank2``, ``test=full_scale``
   * - 18
     - The Gram terms are cut until G00' + G11' is below 256, so a weaker or
       correlated column keeps few bits and layer a is sliced wrong. A
       noiseless RB of ID 19 on G00s 6819 and G11s 917 is named ID 8, where
       the exact max-log metric names ID 19. A cut to 11 bits of the larger
       Gram term, taken from terms already shifted right by 16, still names a
       noiseless RB of ID 18 on a column 23.5 dB weaker as ID 16, and names
       rank 2 right in 17 to 88% of RBs on a port 20 dB weaker, on columns
       correlated by 0.99 and on a port 13 dB weaker correlated by 0.95,
       where exact estimates name 89 to 100%.
     - high
     - The estimates are formed from the filter's exact z and Gram terms,
       and the cut keeps 16 bits of the larger Gram term on every channel,
       so a column 20 dB weaker keeps about 9 bits. The products take the cut
       terms in full.
     - ``test=rank2_faint_port``, ``test=rank2_weak_port``; the accuracy
       test's weak, faint and correlated groups
   * - 19
     - With one column zero, d and n are zero and layer a is always taken as
       1 + j. A noiseless RB of ID 17 on column 0 = 4000, column 1 = 0 and
       samples of -2828j is named ID 4, where the exact max-log metric names
       ID 17.
     - high
     - Where D is below the trace, the estimate is the rank one Gram's
       (u = z', d = T), which splits z between the ports as the columns do.
     - ``test=rank2_zero_column``
   * - 20
     - The metric bounds that the project's runs bind into the lanes, the hub
       and the scheduler ignored shift mode, so shift mode entered while the
       streams still took beats failed them on unknown metrics.
     - low
     - The bounds held off in shift mode until the next reset, as the
       design's checks are.
     - ``test=shift_mode`` with ``+shift_at=130`` at 7 and 16 lanes, failing
       before the fix and passing after
