include = "signoff/iht.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/flow"

[files]
synth = "$build/synth/iht.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SHIFT-MODE PORTS
# The functional ports keep a budget in shift mode too, at the 10 ns shift clocks.

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
optional = true

[[timing.port]]
name = "chn_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
optional = true

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
optional = true

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
optional = true

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
optional = true





# SCAN PORTS IN FUNCTIONAL MODE
# The chains' ports keep the budget of their clock's streams: the ring's for chain 8.
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.365]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, synchronized for assertion and release in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_pull.req", "u_ring.ack"]
reason = "request and acknowledge of the four-phase threshold pull"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer", "u_pull.error_snapshot"]
reason = "held still by the handshake while the other side captures them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# REGISTERS THAT SYNTHESIS MERGES
[[retimed]]
registers = ["u_mfilt.*", "u_metric_loop.u_hub.*"]
reason = "synthesis merges the matched filter's operand registers and the hub's tag copies, which the register-by-register comparison cannot pair; the equivalence run of the flow (make equivalence) proves the final netlist equal to the RTL"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "iht_reset_sync"
text = ["test_mode ? ~rst_n_raw : ~held"]
reason = "test_mode is the scan test's bypass of the synchronizer. It is held low in the functional mode, which every testbench run uses, and the scan shift simulation of the netlist (tests/scan) drives it high."

[[coverage.exclude]]
module = "lane"
text = ["ceiling[24] ? 24'hFFFFFF"]
reason = "The clamped sum saturates only from a metric of 16515073 (2^24 - 262143) or more. A metric is 0 at an RB's first RE and every survivor takes one increment of at most 262143 per RE, whatever the number of passes, so before the 48th and last RE it is at most 47 x 262143 = 12320721 (Interferer hypothesis tester, sections Metric arithmetic and Metric loop). The project's bench runs assert both bounds in every lane (tb/iht_bounds.sv, bound into lane and hub)."

[[coverage.exclude]]
module = "lane"
text = ["total_sum[38] ? 24'hFFFFFF"]
reason = "This branch adds an increment below 262144 to a metric of at most 47 x 262143 = 12320721, so the sum is at most 48 x 262143 = 12582864, below 2^24 = 16777216 (Interferer hypothesis tester, section Metric arithmetic). The project's bench runs assert the bound in every lane (tb/iht_bounds.sv)."

[[coverage.exclude]]
module = "lane"
text = ["total_4[24] ? 24'hFFFFFF"]
reason = "A lane without rank 2 adds its clamped increment, at most 262143, to a metric of at most 47 x 262143 = 12320721, so the sum is at most 48 x 262143 = 12582864, below 2^24 = 16777216 (Interferer hypothesis tester, section Metric arithmetic). The project's bench runs assert the bound in every lane (tb/iht_bounds.sv)."

[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# GOALS
# The standard cells' power on the workload, without the macros, whose views charge their clock
# pins on every edge and to which the check adds a fixed figure each. Release 2.1 aims at 35.9 mW,
# 15% below release 2.0's 42.2 mW. Its gated design met it (34.49 mW, run r32) but is not released,
# and the design here is release 2.0's, so the figure is recorded without a bound.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"

# EXTRA BENCHES
# The directed RBs of tests/directed, and the block bench's full-scale run, which the main bench's
# twelve runs leave out. Both count for coverage and mutants, not at a release. The full-scale run
# goes without +expect_clamps, whose tally comes from the metric bounds that only the project's own
# runs bind in.
[[extra_bench]]
top = "iht_directed_tb"
files = ["tb/iht_model_pkg.sv", "tb/iht_stim_pkg.sv", "tests/directed/iht_directed_tb.sv"]
plusargs = [
  "+test=all_zero +seed=1",
  "+test=first_re +seed=2",
  "+test=lane_emptied +seed=3",
  "+test=backpressure_first +seed=4",
  "+test=one_rb_bank +seed=5",
  "+test=layer_b_edge +seed=6",
  "+test=clean_qpsk +seed=7",
  "+test=clean_rank2 +seed=8",
  "+test=rank2_weak_port +seed=14",
  "+test=rank2_zero_column +seed=15",
  "+test=rank2_faint_port +seed=18",
  "+test=compacted_tie +seed=16",
  "+test=last_place_first_re +seed=17",
  "+test=shift_mode +seed=9",
  "+test=shift_mode +seed=12 +shift_at=130"
]
timescale = "1ns/1ps"

[[extra_bench]]
top = "iht_tb"
files = ["tb/iht_model_pkg.sv", "tb/iht_stim_pkg.sv", "tb/iht_tb.sv"]
plusargs = ["+test=full_scale +seed=13"]
timescale = "1ns/1ps"
