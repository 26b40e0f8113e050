# Flow-feature extractor top: implementation
include = "signoff/ffx_top.limits.toml"
design = "design.json"

[vars]
slice_views = "build/ffx_slice/views"

[files]
synth = "build/ffx_top/1_synth.v"
def = "build/ffx_top/6_final.def"
gds = "build/ffx_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffx_top_shift.sdc"]

# Memories: the kit's views, the project's models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The hardened slice, placed four times
[[macro]]
name = "ffx_slice"
lef = "$slice_views/ffx_slice.lef"
gds = "$slice_views/ffx_slice.gds"
lib = { slow = "$slice_views/ffx_slice_SS.lib", typical = "$slice_views/ffx_slice_TT.lib", fast = "$slice_views/ffx_slice_FF.lib" }

# Port budgets that the specification leaves to the implementation: the
# shift mode's functional ports and the scan ports keep the functional
# numbers, and chain 20 shifts on ring_clk.
[[timing.port]]
name = "ch*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ex_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in[20]"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[20]"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.40]

# Port electrical
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]"]
stage = "layout"
reason = "the top's own chains are stitched after the first global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
reason = "each slice synchronizes rst_n with its own reset synchronizer, which the slice's run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2_n*", "u_ring_reset_sync.stage2_n*"]
reason = "each domain's synchronized reset, seen by the other domain through a two-stage synchronizer"

# Ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request*", "u_ring.config_acknowledge*", "u_ring.snapshot_request*", "u_ring.snapshot_acknowledge*"]
reason = "four-phase request and acknowledge of the configuration and counter transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold[*", "u_ring.snapshot[*"]
reason = "held still while the request is up, and taken through a clock gate enabled by the synchronized request"

[power]
mode = "func"
# Bumps on a 43.2 um grid for each rail, the two rails offset by half a
# pitch, each a feed point on an M9 strap where it crosses an M8 strap of
# its net. They lie on the mesh of the 268.2 x 429.0 um die and must
# follow it if the slice's outline changes.
sources.VDD = [
    ["M9", 16.88, 16.88], ["M9", 60.08, 16.88], ["M9", 103.28, 16.88], ["M9", 146.48, 16.88], ["M9", 189.68, 16.88], ["M9", 232.88, 16.88],
    ["M9", 16.88, 60.08], ["M9", 60.08, 60.08], ["M9", 103.28, 60.08], ["M9", 146.48, 60.08], ["M9", 189.68, 60.08], ["M9", 232.88, 60.08],
    ["M9", 16.88, 103.28], ["M9", 60.08, 103.28], ["M9", 103.28, 103.28], ["M9", 146.48, 103.28], ["M9", 189.68, 103.28], ["M9", 232.88, 103.28],
    ["M9", 16.88, 146.48], ["M9", 60.08, 146.48], ["M9", 103.28, 146.48], ["M9", 146.48, 146.48], ["M9", 189.68, 146.48], ["M9", 232.88, 146.48],
    ["M9", 16.88, 189.68], ["M9", 60.08, 189.68], ["M9", 103.28, 189.68], ["M9", 146.48, 189.68], ["M9", 189.68, 189.68], ["M9", 232.88, 189.68],
    ["M9", 16.88, 232.88], ["M9", 60.08, 232.88], ["M9", 103.28, 232.88], ["M9", 146.48, 232.88], ["M9", 189.68, 232.88], ["M9", 232.88, 232.88],
    ["M9", 16.88, 276.08], ["M9", 60.08, 276.08], ["M9", 103.28, 276.08], ["M9", 146.48, 276.08], ["M9", 189.68, 276.08], ["M9", 232.88, 276.08],
    ["M9", 16.88, 319.28], ["M9", 60.08, 319.28], ["M9", 103.28, 319.28], ["M9", 146.48, 319.28], ["M9", 189.68, 319.28], ["M9", 232.88, 319.28],
    ["M9", 16.88, 362.48], ["M9", 60.08, 362.48], ["M9", 103.28, 362.48], ["M9", 146.48, 362.48], ["M9", 189.68, 362.48], ["M9", 232.88, 362.48],
    ["M9", 16.88, 405.68], ["M9", 60.08, 405.68], ["M9", 103.28, 405.68], ["M9", 146.48, 405.68], ["M9", 189.68, 405.68], ["M9", 232.88, 405.68],
]
sources.VSS = [
    ["M9", 27.68, 27.68], ["M9", 70.88, 27.68], ["M9", 114.08, 27.68], ["M9", 157.28, 27.68], ["M9", 200.48, 27.68], ["M9", 243.68, 27.68],
    ["M9", 27.68, 70.88], ["M9", 70.88, 70.88], ["M9", 114.08, 70.88], ["M9", 157.28, 70.88], ["M9", 200.48, 70.88], ["M9", 243.68, 70.88],
    ["M9", 27.68, 114.08], ["M9", 70.88, 114.08], ["M9", 114.08, 114.08], ["M9", 157.28, 114.08], ["M9", 200.48, 114.08], ["M9", 243.68, 114.08],
    ["M9", 27.68, 157.28], ["M9", 70.88, 157.28], ["M9", 114.08, 157.28], ["M9", 157.28, 157.28], ["M9", 200.48, 157.28], ["M9", 243.68, 157.28],
    ["M9", 27.68, 200.48], ["M9", 70.88, 200.48], ["M9", 114.08, 200.48], ["M9", 157.28, 200.48], ["M9", 200.48, 200.48], ["M9", 243.68, 200.48],
    ["M9", 27.68, 243.68], ["M9", 70.88, 243.68], ["M9", 114.08, 243.68], ["M9", 157.28, 243.68], ["M9", 200.48, 243.68], ["M9", 243.68, 243.68],
    ["M9", 27.68, 286.88], ["M9", 70.88, 286.88], ["M9", 114.08, 286.88], ["M9", 157.28, 286.88], ["M9", 200.48, 286.88], ["M9", 243.68, 286.88],
    ["M9", 27.68, 330.08], ["M9", 70.88, 330.08], ["M9", 114.08, 330.08], ["M9", 157.28, 330.08], ["M9", 200.48, 330.08], ["M9", 243.68, 330.08],
    ["M9", 27.68, 373.28], ["M9", 70.88, 373.28], ["M9", 114.08, 373.28], ["M9", 157.28, 373.28], ["M9", 200.48, 373.28], ["M9", 243.68, 373.28],
    ["M9", 27.68, 416.48], ["M9", 70.88, 416.48], ["M9", 114.08, 416.48], ["M9", 157.28, 416.48], ["M9", 200.48, 416.48], ["M9", 243.68, 416.48],
]
