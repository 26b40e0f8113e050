# Flow-feature extractor top, 1.1 GHz grade on the updated kit: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                    # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.7                # the top's share of the 2.5% per rail at 1.1 GHz; each slice holds 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# The neighbours' delays are the specification's and do not shrink with the
# period: the mirror stage is adjacent, the CPU complex across the die.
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

# Memory power at 1.0 GHz (2.0, 1.5 and 3.0 mW), scaled with the clock
[power]
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeregfile_128x64 = 1.65
macro_mw.fakeram7_64x256 = 3.3

[[goal]]
figure = "bench_beats_per_kcycle"   # FIGURE beats_per_kcycle from the workload run, slowest channel
min = 1000

[[goal]]
figure = "die_area_um2"             # the released top's outline, so the grade drops into the same slot
min = 114500
max = 115600
