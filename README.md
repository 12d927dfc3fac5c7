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
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

The whole sign-off run on run r14, the layout of commit f1182ff, ends in
**SIGNOFF PASS** (28 checks passed, the rest not applicable), recorded in
`runs/signoff.csv`. One of the project's own checks is open: two clock trunk
nets run partly on M4. The figures below come from that run and from the
flow's and own checks' reports of r14; the runs are in `runs/runs.rst`, and
every open item is in `signoff/pending`. The RTL is frozen at commit cf93733.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV and the grade, 27 ps uncertainty | slack at least 0 at 909 ps | +21.3 ps | r14 sign-off slack |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +9.8 ps | r14 sign-off slack |
| Shift mode and ring clock, 10 ns | slack at least 0 | met, shift setup +437 ps | r14 sign-off slack |
| Port budgets (365, 455 ps, 4.5 ns) | as the limits | met | r14 sign-off sdc, clocks |
| Transition, 90 ps data and 60 ps clock | no violation | met | r14 sign-off electrical |
| SLVT share | at most 28% of instances | 19.4% | r14 flow report |
| Utilization over the L | 63% | 63.0% | r14 flow report |
| Static IR drop, 4 mW per SRAM | at most 3% per rail | VDD 2.05%, VSS 2.68% | r14 sign-off ir, at 157.6 mW |
| Decision rate, worst case | at most 251 cycles per RB | 243.1 | bench `test=workload` |
| Router DRC, opens and shorts | none | 0, 0, 0 | r14 sign-off routing |
| DRC (the flow's KLayout deck) | no class beyond a stock block's | none beyond a stock block's | r14 sign-off drc |
| LVS, equivalence, gate simulation | pass | pass | r14 sign-off |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% of lines and branches with three written exclusions, 100% and 100% | sign-off bench, coverage (commit 78ee14a), mutants (r14) |
| Clock trunks above the last buffer level | M5 to M7 only | two of 134 nets partly on M4 (open) | r14 clock check |
| Clock skew at port registers and SRAMs | within 5% of the period of the mean | 16.5 ps (port registers) and 15.9 ps (SRAMs) at SS, of 45.5 ps | r14 clock check |
| Size | about 80,000 cells, 16 SRAM macros | 96,613 synthesized cells, 13 macros at five lanes | r14 sign-off size |

The lane count is five, the bottom of its range, because each lane is about
11,000 cells; `runs/01_first_synthesis.rst` gives the reasoning, and five
lanes need 13 SRAM macros, not 16. The SRAM timing views are typical only, so
every path that touches a macro is an estimate, and so are the macros' share of
power and IR drop. The block is flat, so flat timing across a hierarchy has
nothing to judge.

Sign-off is the `signoff` command, which the project needs and does not
contain. The project's own checks cover what it does not measure: the
floorplan and scan rules, utilization over the L and the SLVT share
(`scripts/check_floorplan.tcl`, `scripts/check_vt.tcl`), clock skew, insertion
delay and the trunk layers on the routed wires (`scripts/check_clock.tcl`),
scan shift through every chain (`tests/scan/`), a four-state reset simulation
of the routed netlist (`tests/xreset/`), and the prior test of the reference
model (`tests/prior/`). Each is shown to fail on bad inputs by
`tests/checks/`, `tests/scan/faults.sh` and `tests/xreset/faults.sh`.

### Closed and open

Closed: the full-size RTL at five lanes, frozen, with its bench (12 runs),
coverage (the three points that no legal input reaches are excluded with their
reasons in `signoff/iht.toml`) and mutants; the flow from synthesis to GDS with scan chains, clock
trees, routing and an ECO stage; every sign-off check of the whole run on
r14; equivalence of the routed netlist to the RTL; scan shift
through all nine chains; the four-state reset check; skew at the port
registers and SRAMs.

Open:

- two clock trunk nets have 5 and 13 um of wire on M4 (the rule allows only
  pin access below M5), after three attempts; `signoff/pending` has the
  figures;
- the four-state reset check needs `rst_n` released after `ring_rst_n`, which
  `doc/interface.rst` now requires; released the other way round, the pull
  handshake stays unknown in simulation, which we expect but have not shown to
  settle in a circuit;
- the locked limits plan 160,000 cells, twice the requirements' figure; the
  size check passes under either.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `iht.sv` is the top |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes and the grade script |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO stages |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | own checks (floorplan and scan rules, SLVT share, clock skew and layers) and the picture |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | unit benches, bench runner, own check tests and their cases |

## Building and checking

Tools needed: the sign-off command `signoff`, and the tools listed in
`tools/README.rst`, with the ASAP7 platform under `$FLOW_HOME`. `build/` may
be a link to a cache folder.

```
make synth floorplan place      # full size, each stage only when its inputs changed
make cts route eco gds          # clock tree, routing, ECO and GDS
make clock equivalence          # clock check and equivalence of the routed netlist
sh tests/run_bench.sh           # the twelve bench runs
bash .ci/run                    # what CI runs
signoff run signoff/iht.toml    # the whole sign-off, outside CI
```
