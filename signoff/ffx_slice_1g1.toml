# Histogram slice, 1.1 GHz grade: built from the RTL on the updated kit
include = "signoff/ffx_slice_1g1.limits.toml"
design = "designs/ffx_slice_1g1.json"

[files]
synth = "build/ffx_slice_1g1/1_synth.v"
def = "build/ffx_slice_1g1/6_final.def"
gds = "build/ffx_slice_1g1/6_final.gds"

# Partition budgets: the time outside the slice at each group of pins, the
# worst slice at the grade's top placements plus 50 ps, rounded up to 50 ps
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "sn_tready"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "sn_*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "cmd_ready"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "res_ready"
input_ns = [0.0, 0.50]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[mode]]
name = "func"
sdc = ["constraints/ffx_slice_1g1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffx_slice_1g1_shift.sdc"]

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

# Corners of the updated kit: Liberty without the banned cells, extraction
# rules with 12% more wire capacitance on M1 to M7
[[corner]]
name = "SS"
role = "slow"
lib = [
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = [
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = [
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"
