# Flow-feature extractor top, record timestamp ECO on the kit-update build: the same limits as the signed build
kind = "block"
kit = "asap7"
cells = 28000                    # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                # the top's share of the 2.5% per rail; each slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ex_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.5]

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_beats_per_kcycle"   # FIGURE beats_per_kcycle from the workload run, slowest channel
min = 1000

[[goal]]
figure = "die_area_um2"             # 2 x 2 slices, 12 um channels and the north strip at 1:1.6, fixed at RTL freeze
min = 114500
max = 115600
