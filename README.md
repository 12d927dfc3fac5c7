# iht: interferer hypothesis tester

`iht` names the rank, precoder and modulation of a dominant two-port interferer
for each resource block seen on four receive antennas of an automotive
telematics modem. It runs a sequential probability ratio test over 25 ordered
hypotheses, adding a max-log metric per resource element and stopping as soon
as one hypothesis leads. The block is implemented flat on ASAP7 at 1.1 GHz
(SS, 0.63 V, 100 C) with a 15-year grade: SRAM ingest, a shared matched filter,
seven scoring lanes, each built for the hypotheses that keep a fixed place in
it, a best-metric and prune hub and a scheduler that interleaves ten resource
blocks.

![placed layout](doc/layout.png)

The picture is run r24, the seven-lane design of the release 2.0 RTL freeze.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for chip integration are `doc/integration.rst`.

## Status

Two designs stand in this repository's history. Release 1.1 (five lanes,
commit f621285, run r18) is the signed-off release, and its figures are in the
first table below. The RTL of release 2.0 is frozen at commit 5965c54: seven
lanes built for their own hypotheses, a hub without compaction, a matched
filter on half its products and 14 SRAM macros (`runs/08_area_recovery_and_seven_lanes.rst`).
Its first full pass is run r24, a clean `make signoff` of commit e64e95e in a
fresh clone with an empty build folder: the sign-off command's whole run ended
in **SIGNOFF PASS** (28 checks passed, the rest not applicable), every own
check passed, and `runs/signoff.csv` holds its figures. Closure work and the
release run of 2.0 are still to come, so release 1.1 stays the release.
`signoff/pending` is empty. The runs are in `runs/runs.rst`.

| Target (release 2.0 freeze) | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV and the grade | slack at least 0 at 909 ps | +41.7 ps | r24 sign-off slack |
| Hold at SS and FF | slack at least 0 | +9.45 ps | r24 sign-off slack |
| Shift mode and ring clock, 10 ns | slack at least 0 | shift setup +539.8 ps | r24 sign-off slack |
| Transition, 90 ps data and 60 ps clock | no violation | met | r24 sign-off electrical |
| Die area | at most 57,636 um2 | 45,361 um2 (260.874 x 173.880 um box) | r24 sign-off goals |
| Static IR drop, 4 mW per SRAM | at most 3% per rail | VDD 0.98%, VSS 1.16% | r24 sign-off ir, at 150.8 mW |
| Decision rate, worst case | at most 251 cycles per RB | 219.0 | r24 sign-off goals |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% of lines and 98.4% of branches, 90% and 95% | r24 sign-off |
| SLVT share | at most 28% of instances | 12.9% | r24 own check `vt` |
| Utilization over the L | 63% | 63.3% | r24 flow report |
| Clock trunks, skew, scan, resets, equivalence | own checks | pass | r24 own checks |
| Size | about 80,000 cells, 16 SRAM macros | 59,718 synthesized, 87,260 placed (92,812 routed with the tree), 14 macros at seven lanes | r24 |

The lane count is set by the specification's rule, nearest 80,000 placed
cells estimated from the synthesized count with release 1.1's growth of 1.435.
Six lanes came nearest (65,578 synthesized with release 1.1's filter) but miss
the bench's back-pressure case in the sign-off simulator, so the block has
seven, which cost 88 cells more. The lanes come to 4,000 cells each, not the
plan's 3,500: the rank 2 lanes' cancellation and distance sums limit them.
Placement grew the count by 1.461 on r24, so the placed count is 9% above
80,000. Seven lanes give 14 SRAM macros, not the requirements' 16. The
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

Closed for the release 2.0 freeze: the unit breakdown (`make unit-cells`), the
specialised lanes, the hub without compaction and the half-array matched
filter, each judged by its unit bench and the block's bench (13 runs); the lane
count by the size rule; the outline and supply mesh sized again; the full pass
r24 with every check of the sign-off command and every own check. For release
1.1: every check of the sign-off command and of the project on r18, its
release run and the hand-off views with a read-back check for each
(`doc/integration.rst`, whose figures are release 1.1's).

Nothing is open in `signoff/pending`. Open against the requirements and the
plan, with their best figures (`runs/08_area_recovery_and_seven_lanes.rst`):

- size: 87,260 placed cells against about 80,000 (r24), and 14 SRAM macros
  against 16, since seven lanes need four survivor macros;
- lane size: 4,000 cells a lane at seven lanes against the plan's 3,500 after
  three attempts, limited by the two rank 2 lanes (17,101 of 27,980 cells).

Weaknesses that stay:

- no change of release 2.0 is proven equal to release 1.1 unit by unit: the
  equivalence checker gave no answer on a specialised lane (1,200 s), and the
  half-array filter changes the latency; they rest on the unit benches and the
  block's bench, and the routed netlist is proven equal to the new RTL;
- the bench's back-pressure run holds its decision 406 cycles with ten RBs
  outstanding in the sign-off simulator, 6 above the 400 it needs, because the
  matched filter now sets the rate in pruned RBs (4.5 cycles per RE);
- four mutants of the sign-off command's set survive the locked bench while
  the check passes (90% and 95%): a constant of the first RE's placement in
  the survivor store, an unread bit of a layer b threshold compare in lane 5
  (equivalent by reading), the matched filter's operand valid held at 1, and
  the stop flag in the scheduler's row mask; a breaking of the ID tie-break survives it too and is
  killed only by the loop unit bench (`place_ties`); the pending list cannot
  carry a row for a passing check, so they are listed here and in the run
  record;
- seven branches of the lane are not reached, all but one of them switched
  off by the placement at seven lanes; the one left is the floor of a negative
  layer a gain in the lane's first stage, which the lane unit bench reaches
  and the block's bench does not;
- the plan's changes of release 2.0 (fixed places, specialised lanes, the
  filter's rate) have not been through a reading like the one in
  `doc/design_review.rst`;
- the sign-off bench takes twelve runs at most, so the full-scale run that
  drives the lane's increment into the high end of its clamp runs in the
  project's bench only;
- the lane's coverage exclusions rest on a bound that the project's bench
  runs assert, but the sign-off bench cannot carry the assertion, because the
  sign-off design check forbids a bench that reaches inside the design;
- the four-state reset check cannot follow a core that leaves reset before the
  ring's registers have cleared; the eight random-start runs that release
  `rst_n` first check only the pull and the thresholds, with no stream traffic;
- the timing models' tolerance against flat timing and the view SDC check's
  bounds come from release 1.1's figures (r16 and r18); on r24 the views pass
  them (largest shift-mode figure below the flow 0.17 ps), but the integration
  notes still give release 1.1's figures;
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
bash .ci/run                    # what CI runs
```

`make signoff` took 26 minutes from an empty build folder (r24): 2.5 for the
layout, the rest for the sign-off command, whose rtl check takes most of it,
with the own checks beside it (65 minutes for release 1.1, r18). It ends with one line a check and exits 1 on
any failure; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. `make
handoff` takes about 15 minutes and `make handoff-faults` about 20.
