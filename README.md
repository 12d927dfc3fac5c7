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

The picture is run r30, the release build of release 2.0.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for chip integration are `doc/integration.rst`.

## Status

Release 2.0 is the signed-off release: commit b58ac2b, run r30. The design
on main is release 2.0's: its RTL (frozen at e10b5c4) and its flow, restored
by commit d68e95d after the power recovery below was built and judged.

Release 2.1, the power recovery, was built and judged but is not released:
commit 30a323a, run r32, record `runs/11_power_recovery.rst`. It is rebuilt
by `git checkout 30a323a` and `make signoff` in a clone of its own. Its RTL
adds 90 clock gates (108 in all, freeze 6d54056) and its flow two recovery
passes (sizing on the global routes, threshold voltage on the extracted
wires). A clean `make signoff SIGNOFF_ARGS=--record` of 30a323a in a fresh
clone with an empty build folder ended in **SIGNOFF PASS** (28 checks, six
not applicable), and the release run on that build,
`signoff run signoff/iht.toml --release`, ended in **SIGNOFF PASS** (29
checks, lock, goals and record included) with `signoff/pending` and
`tb/pending` empty. The standard cells' power fell from 42.12 mW
to 34.49 mW, within the 35.9 mW goal. It is not released because:

- the own clock check fails: two trunk nets keep 1.7 to 5.8 um on M4 away
  from their pins (`clknet_3_1__f_clk`, `clknet_leaf_21_clk`), with guides
  there, and at the tree stage one RE buffer macro's clock lies 50.3 ps from
  the mean at FF against 45.5 ps (on the routed wires 19.8 ps);
- the hand-off views' constraint check fails: on lane paths the views' setup
  slack lies up to 20.7 ps above the flow's (median 3.5 ps), against 15 ps
  and 0.5 ps; the cause was not traced;
- it is not a drop-in: the pin placement follows the netlist, and 353 of
  the 404 pins of the hand-off abstract moved against release 2.0's (a diff
  of the two LEF files), while the outline is the same;
- two mutants of the lanes' gate enables survive every bench (96.7% of the
  draw with the extra benches, against 100% asked);
- `make rtl-equivalence` finds 2.1's RTL NOT-EQUIVALENT to 2.0's at SRAM
  write data pins in cycles whose write enable is low; the port trace of all
  31 bench runs is equal cycle for cycle.

CI judges every own check on main's design, so main carries release 2.0's
design until these are closed. The power split, the workload's stage power,
the port trace against release 2.0, the RTL equivalence against it, the
power goal and the own checks that run them stay on main.

Release 2.0's run r30 is a clean `make signoff SIGNOFF_ARGS=--record` of b58ac2b in a
fresh clone with an empty build folder: **SIGNOFF PASS** (28 checks passed, six not applicable) and
every own check passed. The release run on that build,
`signoff run signoff/iht.toml --release`, ended in **SIGNOFF PASS** (29 checks passed, lock and record included), with
`signoff/pending` empty and no row in `tb/pending` (the file is absent). `make handoff` passed every check
of the views on the same build, and all 22 damaged views of `make handoff-faults`
failed. `runs/10_release_2_0.rst` is the record and
`runs/signoff.csv` holds r30's figures. The runs are in `runs/runs.rst`.

| Target | Requirement | Release 2.0 (r30) | Release 2.1 candidate (r32) |
|---|---|---|---|
| Setup at SS, 5% OCV and the grade | slack at least 0 at 909 ps | +42.8 ps | +28.4 ps |
| Hold at SS and FF | slack at least 0 | +16.8 ps at SS, +8.45 ps at FF | +22.3 ps at SS, +8.99 ps at FF |
| Shift mode and ring clock, 10 ns | slack at least 0 | shift setup +597.6 ps | shift setup +677.0 ps |
| Transition, 90 ps data and 60 ps clock | no violation | met | met |
| Die area | at most 46,486 um2 | 46,485 um2 (264.060 x 176.040 um box, notch from x = 158.436, y = 88.020 um) | 46,485 um2, same outline |
| Power at TT on the workload, 4 mW per SRAM | reported | 153.3 mW, 111.1 mW of it in the macros | 145.6 mW, 111.1 mW of it in the macros |
| Standard cells' power (power less macros) | at most 35.9 mW (goal of release 2.1) | 42.12 mW | 34.49 mW |
| Static IR drop | at most 3% per rail | VDD 1.01%, VSS 1.21% | VDD 0.92%, VSS 1.21% |
| Decision rate, worst case | at most 251 cycles per RB | 195.0 | 195.0 |
| Loop bound | next pass at most 14 cycles after the last read, at every RE | asserted in every project bench run, none fails | the same |
| Bench and coverage | pass, 90% lines, 85% branches | pass, 100% of lines, 98.7% of branches | pass, 100% of lines, 98.7% of branches |
| Mutants, all and control | 85% and 70% | 100% and 100% with the extra benches; 93.3% and 100% by the locked bench alone | 96.7% and 95.0% with the extra benches; 90.0% and 95.0% by the locked bench alone |
| Port trace against release 2.0 | equal cycle for cycle | n/a | 31 of 31 runs equal |
| SLVT share | at most 28% of instances | 19.1% | 10.4% |
| Utilization over the L | 63% | 61.5% placed, 63.0% routed | 60.7% placed, 62.2% routed |
| Clock trunks, skew, scan, resets, equivalence | own checks | pass | scan, resets, equivalence pass; clock check fails (above) |
| Hand-off views | every check | pass; 22 of 22 damaged views fail | constraint check fails (above); abstract pins moved |
| Size | about 80,000 cells, 16 SRAM macros | 66,242 synthesized, 76,126 placed logic cells, 82,034 routed instances, 14 SRAM macros | 63,106 synthesized, 92,345 routed instances with the tree and macros, 14 SRAM macros |

Power by group at TT on the workload, in mW (sign-off power check; the macros
hold 56 mW added by the configuration):

| Group | r30 internal / switching / leakage / total | r32 internal / switching / leakage / total |
|---|---|---|
| clock | 2.370 / 4.650 / 0.017 / 7.036 | 2.378 / 3.553 / 0.029 / 5.961 |
| sequential | 17.308 / 1.090 / 0.031 / 18.428 | 11.667 / 0.994 / 0.017 / 12.679 |
| combinational | 7.393 / 9.109 / 0.155 / 16.657 | 6.612 / 9.159 / 0.079 / 15.850 |
| macro | 109.235 / 0.097 / 1.805 / 111.136 | 109.235 / 0.102 / 1.805 / 111.142 |

Release 1.1 (five lanes, commit f621285, run r18) was the release before.
It is rebuilt from its commit in a clone of its own, with the locked limits
of its time (die area at most 57,636 um2), by `git checkout f621285` and
`make signoff`; `runs/07_release_1_1.rst` is its record and gives its
figures.

The lane count is set by the specification's rule, the placed count nearest
80,000. Each count from five to eight lanes was synthesized and placed with
the restored units (runs r26 to r29): seven lanes place 76,126 logic cells,
six 74,722, five 90,933 and eight 95,351, so seven come nearest. Six and five
lanes would also need five cycles an RE, about 243 of the 251 cycles per RB,
against 195 at seven. The specification's section Size gives the figures.
The locked limits plan 160,000 cells, which is a ceiling and not the planned
size. The SRAM timing views are typical only, so every path that touches a
macro is an estimate, and so are the macros' share of power and IR drop. The
block is flat, so flat timing across a hierarchy has nothing to judge.

Sign-off is the `signoff` command, which the project needs and does not
contain. The project's own checks cover what it does not measure: the
floorplan and scan rules, utilization over the L and the SLVT share
(`scripts/check_floorplan.tcl`, `scripts/check_vt.tcl`), clock skew, insertion
delay and the trunk layers of the routed wires and of the global route's
guides (`scripts/check_clock.tcl`), scan shift through every chain
(`tests/scan/`), the four-state reset simulation of the routed netlist in
three release orders and its runs from random starts, with stream traffic
compared with the reference model (`tests/xreset/`), the design's assertions
through the first reset from unknown and random starts (`tests/start/`), the
metric bounds and the clamp counts of the lanes (`tb/iht_bounds.sv`, in the
project's bench runs), the prior test of the reference model (`tests/prior/`)
and the checks of the hand-off views (`doc/integration.rst`). Each is shown
to fail on bad inputs by `tests/checks/`, `tests/scan/faults.sh`,
`tests/xreset/faults.sh`, `tests/start/run.sh` and `tests/handoff/faults.sh`.

### Closed and open

Added since release 2.0 and kept on main: the power split of a sign-off run
(`make power-split`, its 11 damaged inputs failing), the workload's activity
and the power of each layout stage (`make activity`, `make place-power`), the
port trace against release 2.0 on every bench run with each clock gate's
enable coverage (`make trace`, its four faults caught), the RTL equivalence
against release 2.0 (`make rtl-equivalence`), the standard cells' power as a
sign-off goal, recorded without a bound on main's design (42.12 mW on r30;
release 2.1's candidate met 35.9 mW), and the power split and port trace
among the own checks of `make signoff`.

Closed for release 2.0: compaction within each lane; the full-array filter
with the 14-cycle loop bound asserted at every RE; the lane count set from
measured placements; the growth from synthesis to placement accounted for by
cause (`make growth`); the outline of the second freeze, now the locked die
area goal; a directed bench of the block's top (`tests/directed/`) that kills
the mutants the locked bench misses and checks the held-decision rule in
every run; retirement defined in the specification and the held-decision
rule stated in the interface; the timing models' ring-input hold, traced to
the layout tool's joint reading of a gate's inputs that share a signal and
fixed by writing the models with the inputs one by one
(`doc/integration.rst`, Timing models); the design's assertions held off
until the first reset from random and unknown starts, with the netlist
unchanged; the reset checks' stream traffic after an early core release; CI
from an empty build folder; and the release run r30 with every check of the
sign-off command, every own check and the hand-off views.

`signoff/pending` is empty, and `tb/pending` holds no row (the file is absent).

Open against the requirements and the plan, with their best figures
(`runs/09_compaction_filter_rate_and_second_freeze.rst`):

- size: 14 SRAM macros against 16, since seven lanes need four survivor
  macros; 76,126 placed logic cells against about 80,000 (r30);
- lane size: 4,000 cells a lane at seven lanes against the plan's 3,500 after
  three attempts, limited by the two rank 2 lanes (17,101 of 27,980 cells).

Weaknesses that stay:

- the locked bench alone catches 28 of the 30 mutants of the sign-off
  command's draw (93.3%, the figure that binds at a release, above its 85%);
  the first-RE table of the survivor store and bit 2 of a layer b compare's
  first sum in lane 5 (`rtl/lane.sv:926`) are caught only by the directed
  bench, whose `layer_b_edge` run covers that compare's I rail for ID 19
  alone;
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
  repair gives it, and two steps share a name;
- the lane's coverage exclusions rest on a bound that the project's bench
  runs assert, but the sign-off benches cannot carry the assertion, because
  the sign-off design check forbids a bench that reaches inside the design;
- the four-state reset check follows a core that leaves reset before the
  ring's registers have cleared only with the ring's acknowledge held high
  until then; the random-start runs draw it, and only the eight that release
  `rst_n` first send stream traffic (four decisions each);
- the start-up test idles the design, so the assertions' gating after reset
  is checked by its two fault runs and by the benches' own runs; a reset
  shorter than the specified four edges could still let the survivor
  store's two-edge checks see old state;
- the timing models read a gate's inputs that share a signal one by one, as
  OpenSTA does; a chip whose timer reads them as switching together should
  keep 17 ps of hold margin at `ring_in_data[23:16]` (integration notes);
- the timing model check's bounds (3.5 ps optimistic, 15 ps pessimistic) were
  set from the first comparison (r14); r30 uses 1.58 and 5.93 ps of them;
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
sh tests/directed/run.sh        # the directed bench's runs
sh tests/start/run.sh           # the RTL's assertions through the first reset, unknown and random starts
make freeze-check               # the working tree's netlist against that of the frozen RTL (f10a82a)
make growth                     # the placed cells against the synthesized ones, by cause
make power-split                # the sign-off power of a build by group, unit, gate and tree level
make activity place-power       # the workload's activity and the power of a layout stage
make trace trace-faults         # the port trace against release 2.0 on every bench run, and its faults
make rtl-equivalence            # the RTL against release 2.0's, clock gates read as enables
make -f Makefile -f tools/lane_proofs.mk lane-proofs   # the lane proofs, outside CI
bash .ci/run                    # what CI runs
```

`make signoff` took 37 minutes from an empty build folder (r30): 4 for the
layout, the rest for the sign-off command, whose rtl and mutant checks take
most of it, with the own checks beside it. It ends with one line a check and
exits 1 on any failure; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`.
`make handoff` took 10 minutes on r30 and `make handoff-faults` 7 minutes.
`.ci/run` empties its build folder first, so each CI run rebuilds everything;
the last CI run on record, on commit 70f9285 (main at release 2.0), passed
in 5,035 seconds (84 minutes). CI now also runs the port trace and its
faults, the sign-off power check with the function checks, and the stage
power after placement.
