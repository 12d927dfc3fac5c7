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

The picture is run r38, the release build of release 2.2.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for chip integration are `doc/integration.rst`.

## Status

Release 2.2 is the signed-off release. It is release 2.0 with its RTL
repaired: the layer score's fixed point, rank 2's layer a sliced on its
zero-forcing estimate, the filter's rate from 13 lanes up and the design's
assertions in shift mode. Its RTL is frozen at 0f89d51. The layout keeps
release 2.0's outline, floorplan and flow; the pins keep their edges, layers
and regions, but the pin placement follows the netlist, and 399 of the 404
pins moved against release 2.0 (the integration notes give the new places).
Run r38 is a clean `make signoff SIGNOFF_ARGS=--record` of commit 43518da in
a fresh clone with an empty build folder: **SIGNOFF PASS** (28 checks
passed, six not applicable) and every own check passed, the floorplan check
with utilization as listed in `signoff/pending` (below). `make handoff` on
the same layout (run r35's build, whose routed DEF equals r38's) passed
every check of the views, and all 22 damaged views of `make handoff-faults`
failed. The release run on r38's build, `signoff run signoff/iht.toml
--release`, ended in **SIGNOFF PASS** (29 checks passed, lock, goals and
record included). `runs/12_repair_of_release_2_0.rst` is the record,
`runs/signoff.csv` holds r38's figures and `runs/runs.rst` the runs.

One target is open: utilization over the L is 68.0% routed (66.2% placed)
against 63% within 3 points. The repair adds about 1,030 um2 of synthesized
cells, mostly the scheduler's zero-forcing estimates, on an outline that the
repair keeps and the locked die area holds. It stands in `signoff/pending`
with its attempts, and the floorplan check passes it only as listed there.

Release 2.0 (commit b58ac2b, run r30, `runs/10_release_2_0.rst`) was the
release before, and is rebuilt by `git checkout b58ac2b` and `make signoff` in
a clone of its own. Release 2.1, a power recovery on release 2.0's RTL (commit
30a323a, run r32, `runs/11_power_recovery.rst`), was built and judged and not
released; its RTL predates the repair.

| Target | Requirement | Release 2.2 (r38) | Release 2.0 (r30) |
|---|---|---|---|
| Setup at SS, 5% OCV and the grade | slack at least 0 at 909 ps | +31.8 ps | +42.8 ps |
| Hold at SS and FF | slack at least 0 | +21.9 ps at SS, +9.64 ps at FF | +16.8 ps at SS, +8.45 ps at FF |
| Shift mode and ring clock, 10 ns | slack at least 0 | shift setup +697.1 ps | shift setup +597.6 ps |
| Transition, 90 ps data and 60 ps clock | no violation | met | met |
| Die area | at most 46,486 um2 | 46,485 um2, release 2.0's outline | 46,485 um2 (264.060 x 176.040 um box, notch from x = 158.436, y = 88.020 um) |
| Power at TT on the workload, 4 mW per SRAM | reported | 157.6 mW, 111.1 mW of it in the macros | 153.3 mW, 111.1 mW of it in the macros |
| Static IR drop | at most 3% per rail | VDD 1.06%, VSS 1.52% | VDD 1.01%, VSS 1.21% |
| Decision rate, worst case | at most 251 cycles per RB | 195.0 (98.6 at 16 lanes) | 195.0 (110.6 at 16 lanes) |
| Loop bound | next pass at most 14 cycles after the last read, at every RE | asserted in every project bench run, none fails | the same |
| Bench and coverage | pass, 90% lines, 85% branches | pass, 99.8% of lines, 97.8% of branches (98.6% and 96.2% by the locked bench alone) | pass, 100% of lines, 98.7% of branches |
| Mutants, all and control | 85% and 70% | 100% and 100% with the extra benches; 96.7% and 100% by the locked bench alone | 100% and 100% with the extra benches; 93.3% and 100% by the locked bench alone |
| SLVT share | at most 28% of instances | 14.9% | 19.1% |
| Utilization over the L | 63% | 66.2% placed, 68.0% routed (pending) | 61.5% placed, 63.0% routed |
| Clock trunks, skew, scan, resets, equivalence | own checks | pass | pass |
| Hand-off views | every check | pass; 22 of 22 damaged views fail | pass; 22 of 22 damaged views fail |
| Size | about 80,000 cells, 16 SRAM macros | 76,316 synthesized, 75,662 in the sign-off count (buffers aside), 96,795 placed logic cells, 14 SRAM macros | 66,242 synthesized, 76,126 placed logic cells, 14 SRAM macros |
| Accuracy of the names | max-log metric per RE | rank 1 QPSK and rank 2 at every modulation named right in 96 to 100% of clean RBs at 20 and 40 dB | rank 1 QPSK 15 to 33%, rank 2 11 to 85% |

The standard cells take 46.4 mW of the power (release 2.0: 42.1 mW); the
goal of release 2.1 (35.9 mW) is recorded without a bound on this design.

The lane count is set by the specification's rule, the placed count nearest
80,000, from release 2.0's measurements (runs r26 to r29): seven lanes place
76,126 logic cells, six 74,722, five 90,933 and eight 95,351. The repair adds
about 10,000 synthesized cells at seven lanes; the study was not repeated. The
locked limits plan 160,000 cells, which is a ceiling and not the planned
size. The SRAM timing views are typical only, so every path that touches a
macro is an estimate, and so are the macros' share of power and IR drop. The
block is flat, so flat timing across a hierarchy has nothing to judge.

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
the power split of the sign-off power check (`scripts/power_split.py`) and the
checks of the hand-off views (`doc/integration.rst`). Each is shown to fail on
bad inputs by `tests/checks/`, `tests/scan/faults.sh`, `tests/xreset/faults.sh`,
`tests/start/run.sh`, `tests/trace/faults.sh`, `tests/power/faults.sh` and
`tests/handoff/faults.sh`.

### Closed and open

Closed by release 2.2, each with a run of the directed bench that failed on
release 2.0's RTL and passes on the repair:

- the layer score at four fraction bits with one floor, and the penalty at
  four fraction bits: a clean rank 1 QPSK interferer is named ID 1, not 256QAM
  (`test=clean_qpsk`);
- rank 2's layer a sliced on its zero-forcing estimate, formed by the
  scheduler once per RE: a clean rank 2 16QAM interferer is named ID 18, not
  ID 20 (`test=clean_rank2`); the accuracy test of the reference model names
  every group of the specification's test right in at least 96% of RBs;
- the filter's own Gram array from 13 lanes up: 98.6 cycles per RB at 16 lanes
  against 110.6 (`test=sixteen_lanes`, at most 99);
- the design's assertions and the bench's bounds held off in shift mode until
  the next reset (`test=shift_mode` at 7 and 16 lanes, also entered while the
  streams take beats);
- the documents: the reset assertion of the integration notes, the framing,
  register and reset rules of the specification and interface, and NOISE
  defined per antenna.

`tb/pending` holds no row (the file is absent). `signoff/pending` lists the
utilization target.

Open:

- utilization 68.0% routed against 63%, as above;
- rank 2 on unequal or correlated columns: the estimates' 8-bit cut keeps few
  bits of a much weaker column, and with port 1 10 dB weaker rank 2 64QAM is
  named right in 66% of RBs at 40 dB where the exact max-log metric names all
  (design review, row 18); a cut sized for each column is the fix in view;
- rank 2 with parallel columns or one column zero slices layer a to 1 + j
  (design review, row 19; a limit stated in the specification);
- not a drop-in for release 2.0: 399 of 404 pins moved within their edges
  and regions; pins fixed at release 2.0's places in the floorplan are the
  next step;
- size: 14 SRAM macros against 16, since seven lanes need four survivor
  macros;
- lane size: about 4,200 cells a lane at seven lanes against the plan's
  3,500, limited by the two rank 2 lanes.

Weaknesses that stay:

- the lanes of the repair have no proof: the lane proofs
  (`tools/lane_proofs.mk`) compare release 2.0's lanes with release 1.1's and
  do not apply; the new lanes rest on the lane unit bench over the whole port
  ranges (62 of 62 mutants killed), the block benches and the sign-off
  mutants;
- `make rtl-equivalence` compares against release 2.0's RTL, whose arithmetic
  the repair changes, and was not run;
- the 16-lane build was simulated and its filter synthesized, but not laid
  out;
- the saturation of z' and of u in the scheduler is reached by its unit bench
  only; no channel reaches it (two uncovered lines of the sign-off coverage);
- the locked bench's back-pressure case measures its stimulus: it holds
  `dec_ready` low 2,500 cycles from a swap, so its figure depends on the seed
  and the simulator's random stream; the directed bench's
  `backpressure_first` holds a bank's first decision for a fixed 3,000
  cycles instead;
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
  keep 17 ps of hold margin at `ring_in_data[23:16]` (integration notes);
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
sh tests/directed/run.sh        # the directed bench's runs, at 7 and 16 lanes
sh tests/accuracy/run.sh        # the reference model's names on clean random RBs
sh tests/start/run.sh           # the RTL's assertions through the first reset, unknown and random starts
make freeze-check               # the working tree's netlist against that of the frozen RTL (0f89d51)
make growth                     # the placed cells against the synthesized ones, by cause
make power-split                # the sign-off power of a build by group, unit, gate and tree level
make activity place-power       # the workload's activity and the power of a layout stage
make trace trace-faults         # the port trace against the frozen RTL on every bench run, and its faults
make rtl-equivalence            # the RTL against release 2.0's (not the repair's arithmetic), clock gates read as enables
make -f Makefile -f tools/lane_proofs.mk lane-proofs   # release 2.0's lanes against release 1.1's, outside CI
bash .ci/run                    # what CI runs
```

`make signoff` took 59 minutes from an empty build folder (r38): 7 for
the layout, the rest for the sign-off command, whose rtl, gate-level and
mutant checks take most of it, with the own checks beside it (the clock
check 22 minutes, the random-start reset runs 25). It ends with one line a
check and exits 1 on any failure; `SIGNOFF_ARGS=--record` writes
`runs/signoff.csv`. `make handoff` took about 35 minutes and `make handoff-faults` 21, beside
other runs. `.ci/run` empties its
build folder first, so each CI run rebuilds everything. It runs three lines
of steps side by side: the layout and the hand-off views in the background,
the function checks, then the checks of the layout beside the gate-level
simulations. The last CI run on record, on a clean clone of ae976e3 with an
empty HOME and environment, passed 34 of 34 steps in 2,882 seconds (hand-off
views 874 s and their faults 466 s, the directed bench's faults 792 s, the
random-start reset runs 724 s); its layout equals r38's (flow setup +24.9 ps,
hold +21.9 / +6.6 ps).
