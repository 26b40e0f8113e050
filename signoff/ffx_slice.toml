# Histogram slice, hardened once and placed four times in the top
include = "signoff/ffx_slice.limits.toml"
design = "designs/ffx_slice.json"

[files]
synth = "build/ffx_slice/1_synth.v"
def = "build/ffx_slice/6_final.def"
gds = "build/ffx_slice/6_final.gds"

# Partition budgets: the time outside the slice at each group of pins, from
# the first top placement; scan pins keep the starting 0.40 ns.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "sn_tready"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "sn_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "cmd_ready"
output_ns = [0.0, 0.75]

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "res_ready"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[mode]]
name = "func"
sdc = ["constraints/ffx_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffx_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL declares the ports and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous at the port and reaches only the reset synchronizer"

# The stored sums after a quiet gap behind a sweep, closed idle: the answer
# to mutant 110, which the locked testbench does not reach
[[extra_bench]]
top = "ffx_slice_stored_tb"
files = ["models/fakeregfile_128x64.sv", "model/ffx_arith_pkg.sv", "model/ffx_slice_model.sv", "tests/stored_sums/ffx_slice_stored_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Handshake outputs at the assertion of rst_n
[[extra_bench]]
top = "ffx_slice_stress_tb"
files = ["models/fakeregfile_128x64.sv", "tests/stress/ffx_slice_stress_tb.sv"]
plusargs = ["+test=reset_edge"]
