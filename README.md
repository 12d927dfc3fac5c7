# iht: interferer hypothesis tester

`iht` names the rank, precoder and modulation of a dominant two-port interferer
for each resource block seen on four receive antennas of an automotive
telematics modem. It runs a sequential probability ratio test over 25 ordered
hypotheses, adding a max-log metric per resource element and stopping as soon
as one hypothesis leads. The block is implemented flat on ASAP7 at 1.1 GHz
(SS, 0.63 V, 100 C) with a 15-year grade: SRAM ingest, a shared matched filter,
six scoring lanes, each built for the hypotheses placed in it, a
best-metric, prune and compaction hub and a scheduler that interleaves ten
resource blocks.

![placed layout](doc/layout.png)

The picture is run r62, the release build of release 2.5.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for chip integration are `doc/integration.rst`.

## Status

Release 2.5 is release 2.4's RTL (frozen at 49a8b3e) on a clock tree that
meets the SDC's 60 ps clock-path slew limit. Release 2.4's layout (r61) had
18 pins of the clock network over it at SS in both modes, worst 68.69 ps, on
one tree net loaded by four SRAM clock buffers. The tree stage now gives such
a net a larger driver, and the flow fails on any pin over a slew, load or
fanout limit in either mode. Release 2.4 forms rank 2's zero-forcing
estimates from the matched filter's exact terms, cut to 16 bits of the larger
Gram term, on the outline that the floorplan's rule gives for them, within the
die-area goal of 53,000 um2. Run r62 is a clean `make signoff
SIGNOFF_ARGS=--record` of commit 9e915de in a fresh clone with an empty build
folder: **SIGNOFF PASS** (27 checks passed, seven not applicable) and every
own check passed. `make handoff` on the same layout (the work tree's build,
whose routed DEF equals r62's) passed every check of the views, and all 23
damaged views of `make handoff-faults` failed. `runs/15_release_2_5.rst` is
the record, `runs/signoff.csv` holds r62's figures and `runs/runs.rst` the
runs.

One requirement is not met: the size. Six lanes place 107,555 logic cells
(87,892 synthesized) and 13 SRAM macros, against the requirements' about
80,000 cells and 16 macros, and in the lane study of release 2.3 no lane count
from 5 to 8 placed within 10% of 80,000 (the specification's Size section).
`signoff/pending` and `tb/pending` hold no row.

Release 2.4 (commit 831fe14, run r61, `runs/14_release_2_4.rst`) was the
release before, and release 2.3 (commit 388a8ee, run r54) the one before that;
each is rebuilt by checking out its commit and running `make signoff` in a
clone of its own.

| Target | Requirement | Release 2.5 (r62) | Release 2.4 (r61) |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV and the grade | slack at least 0 at 909 ps | +21.2 ps | +17.1 ps |
| Hold at SS and FF | slack at least 0 | +22.0 ps at SS, +8.95 ps at FF | +21.4 ps at SS, +9.34 ps at FF |
| Shift mode and ring clock, 10 ns | slack at least 0 | shift setup +484.9 ps | shift setup +476.8 ps |
| Transition, 90 ps data and 60 ps clock | no violation | met in both modes: worst 80.4 ps of 90 (sign-off), clock network worst 54.45 ps of 60 (own electrical check) | not met: 18 clock-network pins over 60 ps at SS in both modes, worst 68.69 ps |
| Die area | at most 53,000 um2 (51,000 until release 2.3) | 52,667 um2 (281.070 x 187.380 um box, notch from x = 168.642, y = 93.690 um) | the same |
| Power at TT on the workload, 4 mW per SRAM | reported | 151.3 mW, 101.1 mW of it in the 13 macros | 151.3 mW, 101.1 mW of it in the 13 macros |
| Static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.27% | VDD 1.11%, VSS 1.29% |
| Decision rate, worst case | at most 251 cycles per RB | 243.2 at six lanes (98.7 at 16 lanes) | 243.2 at six lanes (98.7 at 16 lanes) |
| Loop bound | next pass at most 14 cycles after the last read, at every RE | asserted in every project bench run, none fails | the same |
| Bench and coverage | pass, 90% lines, 85% branches | pass, 100% of lines, 98.6% of branches (98.8% and 96.9% by the locked bench alone) | the same |
| Mutants, all and control | 85% and 70% | 100% and 95% (one equivalent control mutant, below) | the same |
| SLVT share | at most 28% of instances | 22.4% | 22.1% |
| Utilization over the L | 63% within 3 points | 62.9% placed, 64.3% routed | 62.9% placed, 64.3% routed |
| Clock trunks, skew, scan, resets, trace | own checks | pass | pass |
| RTL against the routed netlist | own check | equivalent | equivalent |
| Hand-off views | every check | pass; 23 of 23 damaged views fail | pass; 23 of 23 damaged views fail |
| Size | about 80,000 cells, 16 SRAM macros | 87,892 synthesized, 86,935 in the sign-off count (buffers aside), 107,555 placed logic cells, 13 SRAM macros (not met) | the same |
| Accuracy of the names | max-log metric per RE | every group of the accuracy test named right in at least its bar over seeds 1 to 8: 94 to 100% on the 28 groups before, 95.2 to 99.5% on a port 20 dB weaker, columns correlated by 0.99 and a port 13 dB weaker correlated by 0.95 at rms 10,000, and 20 dB weaker and 0.99 at rms 3000, 81.8 to 85.3% on the last kind at rms 3000 (bar 80%) | the same |

The standard cells take 50.2 mW of the power (release 2.4: 50.2 mW); the
goal of release 2.1 (35.9 mW) is recorded without a bound on this design.

The lane count is set by the specification's rule, the placed count nearest
80,000. The lane study of release 2.3 placed each lane count on its own rule
outline (runs r47 to r50): five lanes 107,264 logic cells, six 93,253, seven
107,029 and eight 125,602. It was not repeated on the exact estimates, which
add the same scheduler and filter at every lane count, and the block keeps six
lanes. Six lanes need five passes an RE, so the worst RB takes 243.2 cycles.
The locked limits plan 80,000 cells. The SRAM timing views are typical only,
so every path that touches a macro is an estimate, and so are the macros'
share of power and IR drop. The block is flat, so flat timing across a
hierarchy has nothing to judge.

Sign-off is the `signoff` command, which the project needs and does not
contain. The project's own checks cover what it does not measure: the
floorplan and scan rules, utilization over the L and the SLVT share
(`scripts/check_floorplan.tcl` through `scripts/floorplan_gate.sh`,
`scripts/check_vt.tcl`), clock skew, insertion delay and the trunk layers of
the routed wires and of the global route's guides (`scripts/check_clock.tcl`),
scan shift through every chain (`tests/scan/`), the four-state reset
simulation of the routed netlist in three release orders and its runs from
random starts, with stream traffic compared with the reference model
(`tests/xreset/`), the design's assertions through the first reset from
unknown and random starts (`tests/start/`), the metric bounds and the clamp
counts of the lanes (`tb/iht_bounds.sv`, in the project's bench runs), the
prior and accuracy tests of the reference model (`tests/prior/`,
`tests/accuracy/`), the port trace against the frozen RTL (`tests/trace/`),
the power split of the sign-off power check (`scripts/power_split.py`), the
slew, load and fanout of every pin of the routed design in both modes
(`flow/check_electrical.tcl` through `scripts/flow_gate.sh`, which `make
flow-ci` runs) and the checks of the hand-off views (`doc/integration.rst`).
The sign-off command's electrical check holds every pin to the limits' 90 ps
and does not apply the SDC's 60 ps limit on clock paths beyond the register
clock pins, so the electrical check stands in for that limit. Each is shown to
fail on bad inputs by `tests/checks/`, `tests/scan/faults.sh`, `tests/xreset/faults.sh`,
`tests/start/run.sh`, `tests/trace/faults.sh`, `tests/power/faults.sh` and
`tests/handoff/faults.sh`.

### Closed and open

Closed by release 2.5:

- iht:electrical:slew/func/SS and iht:electrical:slew/shift/SS, the SDC's
  60 ps limit on clock paths: no pin is over it on r62 (clock network worst
  54.45 ps at an SRAM clock buffer's input), where r61 had 18 (worst
  68.69 ps). A tree net loaded past 0.9 of the limit by the SRAM and clock
  gate buffers hung on it after the tree builder gets the next larger driver
  (one net on r62), and the flow now fails on any pin over a slew, load or
  fanout limit in either mode.

Closed by release 2.4 (the rank 2 item with a test that fails on release 2.3
and passes on release 2.4):

- rank 2's estimates from the filter's exact z and Gram terms, cut to 16 bits
  of the larger Gram term: a clean rank 2 16QAM interferer on a column 23.5 dB
  weaker is named ID 18, not ID 16 (`test=rank2_faint_port`); the runs
  `test=rank2_weak_port` and `test=rank2_zero_column` stay ID 18 and ID 17;
  and the accuracy test's six new groups (a port 20 dB weaker, columns
  correlated by 0.99, a port 13 dB weaker correlated by 0.95, each at rms
  10,000 and 3000) pass their bars, where release 2.3's model fails five of
  them (30.7 to 85.7%);
- the outline by the floorplan's rule for the larger netlist, 52,667 um2
  within the goal of 53,000, at 62.9% placed and 64.3% routed; placement's
  first timing repair sizes only, and placement adds 7,476 buffers for timing
  where it added 21,128 on the same RTL (runs r58 and r57);
- far SRAM clock buffers hung one level higher, so the tree stage's clock
  check passes.

`tb/pending` and `signoff/pending` hold no row.

Open:

- size: 107,555 placed logic cells and 13 SRAM macros against about 80,000
  and 16, as above;
- not a drop-in for release 2.3: the outline grew with release 2.4, so every
  pin moved within its edge, layer and region (the integration notes give the
  places); release 2.5 keeps release 2.4's outline and pins.

Weaknesses that stay:

- the lanes and the scheduler's estimates have no proof of their arithmetic:
  the lane proofs (`tools/lane_proofs.mk`) compare release 2.0's lanes with
  release 1.1's and do not apply; the lanes rest on the lane unit bench over
  the whole port ranges (62 of 62 mutants killed), the estimates on the
  scheduler's unit bench (every cut shift 0 to 18, every second shift, both
  saturations and every rank one case reached, 20 of 20 mutants of the
  estimate code killed), the block benches and the sign-off mutants;
- `make rtl-equivalence` compares against release 2.0's RTL, whose arithmetic
  has changed since, and was not run;
- the 16-lane build was simulated and its filter synthesized, but not laid
  out;
- the saturation of z' and of u' in the scheduler is reached by its unit
  bench only; no channel of the block benches reaches it;
- rank 2 256QAM on weak or correlated columns is not in the accuracy test,
  because the exact max-log metric cannot tell it from 64QAM there either;
- the locked bench's back-pressure case holds `dec_ready` low from a swap
  until 1,000 cycles after the bank's first decision is offered, so that the
  block's rate does not decide whether it reaches its case; its figure still
  depends on the seed and the simulator's random stream;
- the lane study placed each lane count once; placement has no seed, so the
  spread of the placed counts was not measured (six and seven lanes placed
  93,180 and 93,643 cells on one outline of 50,861 um2);
- one control mutant of the sign-off's set survives and is equivalent: the
  context's stored shift written at every result instead of at a record's
  first, where the value written is the one it already holds;
- the hand-off views' constraint check holds the views to the flow's paths
  read with a gate's shared inputs one by one, as the views' timer reads
  them, and the flow's joint worst slacks to its final slack report; the
  flow itself closes with the joint reading, which on r62 takes 0.04 ps off
  the functional mode's worst setup slack and 0.23 ps off the shift mode's;
- the lane's coverage exclusions rest on a bound that the project's bench
  runs assert, but the sign-off benches cannot carry the assertion, because
  the sign-off design check forbids a bench that reaches inside the design;
- the four-state reset check follows a core that leaves reset before the
  ring's registers have cleared only with the ring's acknowledge held high
  until then; the random-start runs draw it;
- the start-up test idles the design, so the assertions' gating after reset
  is checked by its two fault runs and by the benches' own runs;
- the timing models read a gate's inputs that share a signal one by one, as
  OpenSTA does; a chip whose timer reads them as switching together should
  keep 15 ps of hold margin at `ring_in_data[23:16]` (integration notes);
- the hand-off SPEF is the flow's extraction, not the sign-off command's;
- the SRAM views are typical only, so every path that touches a macro, the
  macros' power and the drop are estimates; the SRAM models ignore X on
  their controls; random bench streams differ between simulators for the
  same seed; the scan check relies on the kit's cell-name prefixes.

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
sh tests/directed/run.sh        # the directed bench's runs, at the design's lane count and at 16
sh tests/accuracy/run.sh        # the reference model's names on clean random RBs
sh tests/start/run.sh           # the RTL's assertions through the first reset, unknown and random starts
make freeze-check               # the working tree's netlist against that of the frozen RTL (49a8b3e)
make growth                     # the placed cells against the synthesized ones, by cause
make power-split                # the sign-off power of a build by group, unit, gate and tree level
make activity place-power       # the workload's activity and the power of a layout stage
make trace trace-faults         # the port trace against the frozen RTL on every bench run, and its faults
make rtl-equivalence            # the RTL against release 2.0's (not the present arithmetic), clock gates read as enables
make -f Makefile -f tools/lane_proofs.mk lane-proofs   # release 2.0's lanes against release 1.1's, outside CI
bash .ci/run                    # what CI runs
```

`make signoff` took 40 minutes from an empty build folder (r62, its last
quarter beside `make handoff`): 5 for the layout, the rest for the sign-off
command, whose rtl, gate-level and mutant checks take most of it, with the own
checks beside it (the clock check 11 minutes, the random-start reset runs 17).
It ends with one line a check and exits 1 on any failure;
`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. On r62's layout `make
handoff` took 16.5 minutes beside the sign-off run and `make handoff-faults`
12 beside a CI run. `.ci/run` empties its build folder
first, so each CI run rebuilds everything. It runs three lines of steps side
by side: the layout and the hand-off views in the background, the function
checks, then the checks of the layout beside the gate-level simulations. The
last CI run on record, on a clean clone of 9e915de with an empty HOME and
environment and partly beside `make handoff-faults` on r62's layout, passed 35
of 35 steps in 4,332 seconds (hand-off views 1,105 s and their faults 772 s,
the directed bench's faults 1,185 s, the random-start reset runs 1,351 s); the
commits after it change only documents.
