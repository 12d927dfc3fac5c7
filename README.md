# iht: interferer hypothesis tester

`iht` names the rank, precoder and modulation of a dominant two-port interferer
for each resource block seen on four receive antennas of an automotive
telematics modem. It runs a sequential probability ratio test over 25 ordered
hypotheses, adding a max-log metric per resource element and stopping as soon
as one hypothesis leads. The block is implemented flat on ASAP7 at 1.1 GHz
(SS, 0.63 V, 100 C) with a 15-year grade: SRAM ingest, a shared matched filter,
five scoring lanes, a best-metric and compaction hub and a scheduler that
interleaves ten resource blocks.

![placed layout](doc/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for chip integration are `doc/integration.rst`.

## Status

Release 1.1 is the layout of commit f621285, run r18. A clean `make signoff`
in a fresh clone of that commit with an empty build folder rebuilt the design
to GDS, the sign-off command's whole run ended in **SIGNOFF PASS** (28 checks
passed, the rest not applicable), and every own check of the project passed;
its figures are in `runs/signoff.csv` and below. The sign-off command's
release run on the same build also ended in SIGNOFF PASS (29 checks, the
lock and the record among them), and the hand-off views and their checks
passed there, each check failing on its damaged copies (21 of 21).
`signoff/pending` is empty: the clock trunks keep to M5 to M7, in their
wires and in their global route guides, since the SRAM clock buffers stand
beside their leaf buffers (`runs/07_release_1_1.rst`). The runs are in `runs/runs.rst`. The RTL was
frozen at commit cf93733 and changed once since, at bcadb62 (release 1.0),
for a failing release check.

| Target | Requirement | Measured | Run |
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

The lane count is five, the bottom of its range, because each lane is about
11,000 cells; the specification's section Size and
`runs/01_first_synthesis.rst` give the reasoning, and five lanes need 13 SRAM
macros, not 16. The locked limits plan 160,000 cells, which is a ceiling and
not the planned size of about 97,000. The SRAM timing views are typical only,
so every path that touches a macro is an estimate, and so are the macros'
share of power and IR drop. The block is flat, so flat timing across a
hierarchy has nothing to judge.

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

Closed: the full-size RTL at five lanes, with its bench (13 runs), coverage
and mutants; the flow from synthesis to GDS with scan chains, clock trees,
routing and an ECO stage; every check of the sign-off command on r18, rebuilt
from a clean checkout; every own check, the clock-layer rule included; reset
release in either order (`runs/05_clock_trunks_resets_and_signoff.rst`); the
hand-off views with a read-back check for each (`doc/integration.rst`).

Nothing is open in `signoff/pending`. Weaknesses that stay:

- the sign-off bench takes twelve runs at most, so the full-scale run that
  drives the lane's increment into the high end of its clamp runs in the
  project's bench only; the sign-off command's bench and mutant checks reach
  only the low end (11 of the 12 runs do);
- the lane's two coverage exclusions rest on a bound that the project's bench
  runs assert, but the sign-off bench cannot carry the assertion, because the
  sign-off design check forbids a bench that reaches inside the design;
- the four-state reset check cannot follow a core that leaves reset before the
  ring's registers have cleared; the eight random-start runs that release
  `rst_n` first let the core leave reset while the ring is still in reset,
  and check only the pull and the thresholds, with no stream traffic;
- the timing models' tolerance against flat timing (3.5 ps optimistic, 15 ps
  pessimistic) was set from the first comparison, the ring inputs' hold
  reads 14.62 ps pessimistic on r18, close to that bound, and the model
  writer's clock-to-output arcs are scaled by the project's script;
- the view SDC check's bounds come from the two timers' largest differences
  on r16; on the release database r18 the largest figure below the flow
  (2.04 ps, a shift-mode path that has not been traced) takes 82% of its
  2.5 ps bound, and the same rule applied to r18 would give 3.5 ps; the
  0.44 ps difference in one endpoint's setup time on r16 is not traced;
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
sh tests/run_bench.sh           # the thirteen bench runs
bash .ci/run                    # what CI runs
```

`make signoff` took 65 minutes from an empty build folder (r18): 4 for the
layout, the rest for the sign-off command, whose rtl check takes most of it,
with the own checks beside it. It ends with one line a check and exits 1 on
any failure; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. `make
handoff` takes about 15 minutes and `make handoff-faults` about 20.
