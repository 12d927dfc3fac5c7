First routed design and the first whole sign-off run
=====================================================

Run r05 is a clean build of commit 189dce1 to GDS (five lanes), followed by a
whole ``signoff run`` on it. The flow took about six minutes to GDS: setup
+0.2 ps at SS, hold +23.2 ps at SS and +9.8 ps at FF by its own timing, no
router violation, 63.7% over the L.

Sign-off lines
--------------

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   slew/func/SS: 196 pins over; worst ...scan_enable_buffer_0_636/A 0.3294 ns
   FAIL  slack        output_setup/shift/SS: -0.52455 ns, rst_n to chn_ready
   FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   FAIL  drc          rule/M6.W.2: 135 of 'Max. vertical width of M6 : 640nm'
   ERROR power, ir    power.workload is plusargs, or one of the bench's runs

Causes and fixes
----------------

- The scan enable is held by case analysis in the flow, so design repair saw
  no slew on its tree. The flow now frees it for one repair in placement and
  after global routing. In r06 electrical passes in every mode and corner.
- In shift mode ``rst_n`` reaches the ready and valid gates without a register,
  and the 4.5 ns bound on the reset met the 4.5 ns output budget. The path now
  has the shift period less the output budget, 5.5 ns. Met in r06.
- The scan ports had no functional-mode budget in the sign-off configuration.
  They now have their clock's stream budget.
- The M5-to-M8 via stacks under the 1.6 um M8 straps leave 1.6 um pads on M6,
  over the deck's 640 nm. The stack is now limited to six rows (r07).
- The power run is named as the bench names it, ``test=workload,seed=1``.

r06 (the same RTL with the first three fixes) then gave, in ``--only
slack,electrical``::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        setup/func/SS: -0.009622 ns, u_metric_loop.u_sched.lane_g11[2] to
                      u_metric_loop.g_lane[0].u_lane.kg_a_1[1]; 52 of 30604 endpoints miss

The flow's own timing read -20.5 ps on the same database, so it is
pessimistic by about 11 ps here. The failing paths run from the scheduler's
lane bundle registers across the lane array into the lane's first stage,
which forms the precoded gain and its constant multiple in one cycle. Moving
the per-record gain sums ahead into the scheduler would shorten that stage;
that RTL change is not made yet.

Not run
-------

Power and IR drop did not run (configuration), and the ``rtl`` check had not
finished when these figures were taken.
