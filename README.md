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

The block is **not signed off**. Run r05 is commit 189dce1 and run r07 the
flow of commit ab38b01 (the RTL is unchanged between them); the runs are in
`runs/runs.rst`, and every open item is in `signoff/pending`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV and the grade, 27 ps uncertainty | slack at least 0 at 909 ps | +5.4 ps | r07 sign-off slack |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +8.8 ps | r07 sign-off slack |
| Shift mode and ring clock, 10 ns | slack at least 0 | met | r06 sign-off timing |
| Port budgets (365, 455 ps, 4.5 ns) | as the limits | met | r05 sign-off sdc, clocks |
| Transition, 90 ps data and 60 ps clock | no violation | met | r06 sign-off electrical |
| SLVT share | at most 28% of instances | 16.0% | r06 flow report |
| Utilization over the L | 63% | 63.3% | r06 flow report |
| Static IR drop, 4 mW per SRAM | at most 3% per rail | VDD 5.7%, VSS 202% (open) | r07 sign-off ir, 158 mW |
| Decision rate, worst case | at most 251 cycles per RB | 243.1 | bench `test=workload` |
| Router DRC, opens and shorts | none | 0, 0, 0 | r05 sign-off routing |
| DRC (the flow's KLayout deck) | no class beyond a stock block's | none beyond a stock block's | r07 sign-off drc |
| LVS, equivalence, gate simulation | pass | pass | r05 sign-off |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 99.7% lines, 99.1% branches, 100% and 100% | r05 sign-off |
| Size | about 80,000 cells, 16 SRAM macros | 95,064 synthesized cells, 13 macros at five lanes | r05 synthesis |

The lane count is five, the bottom of its range, because each lane is about
11,000 cells; `runs/01_first_synthesis.rst` gives the reasoning. The SRAM
timing views are typical only, so every path that touches a macro is an
estimate. The block is flat, so flat timing across a hierarchy has nothing to
judge. Sign-off is the `signoff` command; the project's own checks
(`scripts/`, `tests/`) cover the floorplan and scan rules, the SLVT share, the
clock layers and skew, and the prior test of the reference model.

### Closed and open

Closed: the full-size RTL at five lanes with its bench (12 runs), coverage and
mutants; the flow from synthesis to GDS with scan chains, clock tree, routing
and an ECO stage; equivalence of the final netlist to the RTL; every sign-off
check of the first whole run but those below.

Open, each in `signoff/pending` or listed here:

- static IR drop misses on both rails, VSS far out, so the power grid needs
  rework;
- the rtl check with the merged registers listed, and the record of a whole
  run;
- setup at SS passes sign-off by only 5.4 ps, and the flow's own timing reads
  -4.5 ps, listed for CI's gate;
- the scan shift simulation through every chain and the four-state reset
  simulation are not written yet;
- RTL freeze is not declared.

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
sh tests/run_bench.sh           # the twelve bench runs
bash .ci/run                    # what CI runs
make signoff                    # the whole sign-off, outside CI
```
