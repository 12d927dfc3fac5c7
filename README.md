# iht: interferer hypothesis tester

`iht` names the rank, precoder and modulation of a dominant two-port interferer
for each resource block seen on four receive antennas of an automotive
telematics modem. It runs a sequential probability ratio test over 25 ordered
hypotheses, adding a max-log metric per resource element and stopping as soon
as one hypothesis leads. The block is implemented flat on ASAP7 at 1.1 GHz
(SS, 0.63 V, 100 C) with a 15-year grade: SRAM ingest, a shared matched filter,
seven scoring lanes, each built for the hypotheses placed in it, a
best-metric, prune and compaction hub and a scheduler that interleaves ten
resource blocks.

![placed layout](doc/layout.png)

The picture is run r26, the routed design of the second release 2.0 RTL freeze.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for chip integration are `doc/integration.rst`.

## Status

Two designs stand in this repository's history. Release 1.1 (five lanes,
commit f621285, run r18) is the signed-off release, and its figures are in the
second table below. Release 2.0 has seven lanes built for their own
hypotheses, compaction within each lane, release 1.1's full-array matched
filter and 14 SRAM macros. Its RTL is frozen a second time at commit f10a82a
(no file under `rtl/` changed after it), with the outline of 587b8b5; the
first freeze (5965c54, run r24) had given up compaction and the filter's rate
and is superseded (`runs/09_compaction_filter_rate_and_second_freeze.rst`).
The full pass of the second freeze is run r26, a clean `make signoff` of
commit 664f1fb in a fresh clone with an empty build folder: the sign-off
command's whole run ended in **SIGNOFF PASS** (28 checks passed, the rest not
applicable), every own check passed, and `runs/signoff.csv` holds its figures.
The release run of 2.0 is still to come, so release 1.1 stays the release.
`signoff/pending` holds one row, an own check of the hand-off views (below).
The runs are in `runs/runs.rst`.

| Target (release 2.0, second freeze) | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV and the grade | slack at least 0 at 909 ps | +42.8 ps | r26 sign-off slack |
| Hold at SS and FF | slack at least 0 | +8.45 ps | r26 sign-off slack |
| Shift mode and ring clock, 10 ns | slack at least 0 | shift setup +597.6 ps | r26 sign-off slack |
| Transition, 90 ps data and 60 ps clock | no violation | met | r26 sign-off electrical |
| Die area | at most 57,636 um2 | 46,485 um2 (264.060 x 176.040 um box) | r26 sign-off goals |
| Static IR drop, 4 mW per SRAM | at most 3% per rail | VDD 1.01%, VSS 1.21% | r26 sign-off ir, at 153.3 mW |
| Decision rate, worst case | at most 251 cycles per RB | 195.0 | r26 sign-off goals |
| Loop bound | next pass at most 14 cycles after the last read, at every RE | asserted in every project bench run, none fails | project bench, `tb/iht_bounds.sv` |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% of lines and 98.7% of branches, 96.7% and 100% (100% and 100% with `layer_b_edge`, commit e956656) | r26 sign-off, with the extra benches; `--only` run on e956656 |
| SLVT share | at most 28% of instances | 19.1% | r26 own check `vt` |
| Utilization over the L | 63% | 61.5% placed, 63.0% routed | r26 flow report |
| Clock trunks, skew, scan, resets, equivalence | own checks | pass | r26 own checks |
| Size | about 80,000 cells, 16 SRAM macros | 66,242 synthesized, 76,126 placed logic cells (82,034 routed instances with the tree and macros), 14 macros at seven lanes | r26 |

The lane count is set by the specification's rule, the placed count nearest
80,000. Each count from five to eight lanes was synthesized and placed with
the restored units (runs r26 to r29): seven lanes place 76,126 logic cells,
six 74,722, five 90,933 and eight 95,351, so seven come nearest. Six and five
lanes would also need five cycles an RE, about 243 of the 251 cycles per RB,
against 195 at seven. The lanes come to 4,000 cells each, not the plan's
3,500: the rank 2 lanes' cancellation and distance sums limit them. Placement
grows the synthesized count by 1.149 once the placer keeps the synthesized
netlist (it was 1.461 on r24, where the placer kept 26,853 buffers of its own
repair). Seven lanes give 14 SRAM macros, not the requirements' 16. The
specification's section Size gives the figures.

| Target (release 1.1) | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV and the grade, 27 ps uncertainty | slack at least 0 at 909 ps | +27.7 ps | r18 sign-off slack |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +9.1 ps | r18 sign-off slack |
| Shift mode and ring clock, 10 ns | slack at least 0 | met, shift setup +401.6 ps | r18 sign-off slack |
| Port budgets (365, 455 ps, 4.5 ns) | as the limits | met | r18 sign-off sdc, clocks |
| Transition, 90 ps data and 60 ps clock | no violation | met | r18 sign-off electrical |
| Die area | at most 57,636 um2 | 57,636 um2 (294.030 x 196.020 um box) | r18 sign-off goals |
| SLVT share | at most 28% of instances | 14.6% | r18 own check `vt` |
| Utilization over the L | 63% | 63.2% | r18 flow report |
| Static IR drop, 4 mW per SRAM | at most 3% per rail | VDD 2.05%, VSS 2.685% | r18 sign-off ir, at 157.6 mW |
| Decision rate, worst case | at most 251 cycles per RB | 243.1 | r18 sign-off goals (bench `test=workload`) |
| Router DRC, opens and shorts | none | 0, 0, 0 | r18 sign-off routing |
| DRC (the flow's KLayout deck) | no class beyond a stock block's | none beyond a stock block's | r18 sign-off drc |
| LVS, equivalence, gate simulation | pass | pass | r18 sign-off; own equivalence run |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% of lines and branches with three written exclusions, 100% and 100% | r18 sign-off |
| Clock trunks above the last buffer level | M5 to M7 only | 128 of 128 nets, wires and guides | r18 own check `clock` |
| Clock skew at port registers and SRAMs | within 5% of the period of the mean | 20.5 ps and 16.0 ps at SS, of 45.5 ps | r18 own check `clock` |
| Scan shift, nine chains | every chain shifts | 14,660 flops, pass | r18 own check `scan-shift` |
| Reset release in any order | outputs known, pull completes | pass in three orders (four states) and 24 random starts | r18 own checks `reset-*` |
| Size | about 80,000 cells, 16 SRAM macros | 96,547 synthesized cells, 13 macros at five lanes | r18 sign-off size |

Release 1.1 had five lanes, the bottom of the range, because each lane was
about 11,000 cells (`runs/01_first_synthesis.rst`). The locked limits plan
160,000 cells, which is a ceiling and not the planned size. The SRAM timing
views are typical only, so every path that touches a macro is an estimate,
and so are the macros' share of power and IR drop. The block is flat, so flat
timing across a hierarchy has nothing to judge.

Sign-off is the `signoff` command, which the project needs and does not
contain. The project's own checks cover what it does not measure: the
floorplan and scan rules, utilization over the L and the SLVT share
(`scripts/check_floorplan.tcl`, `scripts/check_vt.tcl`), clock skew, insertion
delay and the trunk layers of the routed wires and of the global route's
guides (`scripts/check_clock.tcl`), scan shift through every chain
(`tests/scan/`), the four-state reset simulation of the routed netlist in
three release orders and its runs from random starts (`tests/xreset/`), the
metric bounds and the clamp counts of the lanes (`tb/iht_bounds.sv`, in the
project's bench runs), the prior test of the reference model (`tests/prior/`)
and the checks of the hand-off views (`doc/integration.rst`). Each is shown
to fail on bad inputs by `tests/checks/`, `tests/scan/faults.sh`,
`tests/xreset/faults.sh` and `tests/handoff/faults.sh`.

### Closed and open

Closed for the second release 2.0 freeze: compaction within each lane, checked
by the loop unit bench against its model's compacted order; the full-array
filter, with the 14-cycle loop bound asserted at every RE in the project's
bench runs (it fails in all 13 runs on the first freeze's filter); the lane
count set again from measured placements; the growth from synthesis to
placement accounted for by cause (`make growth`) and cut from 1.461 to 1.138
on r24's RTL; the outline sized again; a directed bench of the block's top
(`tests/directed/`) that kills the mutants the locked bench missed; the
design review's reading of the 2.0 changes (`doc/design_review.rst`, rows 12
to 16); and the full pass r26 with every check of the sign-off command and
every own check. For release 1.1: every check of the sign-off command and of
the project on r18, its release run and the hand-off views with a read-back
check for each (`doc/integration.rst`, whose figures are release 1.1's).

Open in `signoff/pending`:

- `liberty-models`: on r26 the hand-off timing model at SS makes the ring
  inputs' hold 16.43 ps tighter than flat timing (`ring_in_data[17]`),
  against the check's 15.0 ps (release 1.1 read 14.62 ps). The model errs on
  the pessimistic side. Holding the ring's registers under their pins by a
  placement region left the gap at 15.91 ps, so it does not follow the data
  path's length; its cause in the model writer is not found. Every other
  check of the hand-off views passes on r26 (`make handoff`), and 21 of 21
  damaged views fail (`make handoff-faults`).

Open against the requirements and the plan, with their best figures
(`runs/09_compaction_filter_rate_and_second_freeze.rst`):

- size: 14 SRAM macros against 16, since seven lanes need four survivor
  macros; 76,126 placed logic cells against about 80,000 (r26);
- lane size: 4,000 cells a lane at seven lanes against the plan's 3,500 after
  three attempts, limited by the two rank 2 lanes (17,101 of 27,980 cells).

Weaknesses that stay:

- the locked bench alone catches 28 of the 30 mutants of the sign-off
  command's draw (93.3%, the figure that binds at a release); the first-RE
  table of the survivor store and bit 2 of a layer b compare's first sum in
  lane 5 (`rtl/lane.sv:926`) are caught only by the directed bench, whose
  `layer_b_edge` run was added after r26 and covers that compare's I rail for
  ID 19 alone;
- lanes 1 to 4 have no proof against release 1.1's lane: the checker gave no
  answer on lanes 1 and 4 and lanes 2 and 3 were not run; lanes 0, 5 and 6 are
  proven from a reset that flushes the pipeline (`tools/lane_proofs.mk`);
  the others rest on the lane's unit bench and the block's benches;
- the locked bench's back-pressure case measures its stimulus: it holds
  `dec_ready` low 2,500 cycles from a swap, so its figure (667 of the 400
  cycles it needs, in the sign-off simulator) is 2,500 less the time of
  slot 0's RB and depends on the seed and the simulator's random stream; the
  directed bench's `backpressure_first` holds a bank's first decision for a
  fixed 3,000 cycles instead;
- six branches of the lane are not reached by the block's benches, all but one
  switched off by the placement at seven lanes; the one left is the floor of a
  negative layer a gain, which the lane unit bench reaches;
- the placement growth script takes a cell's cause from the name that its
  repair gives it, and two steps share a name; 1,852 repair buffers of r26
  stand on nets that would meet their limits without them by the placement
  estimate, and a sizing pass ahead of the design repair was not tried;
- from a random start with assertions on, the design's own assertions in the
  filter and the scheduler fire before the first reset in Verilator; the
  sign-off command runs no such combination;
- the lane's coverage exclusions rest on a bound that the project's bench
  runs assert, but the sign-off benches cannot carry the assertion, because
  the sign-off design check forbids a bench that reaches inside the design;
- the four-state reset check follows a core that leaves reset before the
  ring's registers have cleared only with the ring's acknowledge held high
  until then; the random-start runs draw it, and only the eight that release
  `rst_n` first send stream traffic (four decisions each);
- the timing models' tolerance against flat timing and the view SDC check's
  bounds come from release 1.1's figures, and the integration notes give
  release 1.1's figures;
- the hand-off SPEF is the flow's extraction, not the sign-off command's;
- the SRAM models ignore X on their controls; random bench streams differ
  between simulators for the same seed; the scan check relies on the kit's
  cell-name prefixes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `iht.sv` is the top |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and the grade script |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO stages |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | own checks (floorplan and scan rules, SLVT share, clock skew and layers, hand-off views), `make signoff` and the pictures |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | unit benches, bench runner, own check tests and their cases |

## Building and checking

Tools needed: the sign-off command `signoff`, and the tools listed in
`tools/README.rst`, with the ASAP7 platform under `$FLOW_HOME`. `build/` may
be a link to a cache folder.

```
make signoff                    # rebuild to GDS, the whole sign-off run and every own check
make synth floorplan place      # full size, each stage only when its inputs changed
make cts route eco gds          # clock tree, routing, ECO and GDS
make clock equivalence          # clock check and equivalence of the routed netlist
make handoff                    # the views for chip integration and their checks
make unit-picture               # placement coloured by unit (doc/units.png)
make unit-cells                 # each unit synthesized alone, the lanes split by function
sh tests/run_bench.sh           # the thirteen bench runs
sh tests/directed/run.sh        # the directed bench's runs
sh tests/start/run.sh           # the RTL's assertions through the first reset, unknown and random starts
make freeze-check               # the working tree's netlist against that of the frozen RTL (f10a82a)
make growth                     # the placed cells against the synthesized ones, by cause
make -f Makefile -f tools/lane_proofs.mk lane-proofs   # the lane proofs, outside CI
bash .ci/run                    # what CI runs
```

`make signoff` took 40 minutes from an empty build folder (r26): 3 for the
layout, the rest for the sign-off command, whose rtl and mutant checks take
most of it, with the own checks beside it (65 minutes for release 1.1, r18). It ends with one line a check and exits 1 on
any failure; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. `make
handoff` takes about 15 minutes and `make handoff-faults` about 20.
