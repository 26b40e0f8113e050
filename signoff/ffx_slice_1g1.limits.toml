# Histogram slice, 1.1 GHz grade on the updated kit: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                    # twice the planned 26,000 cells of one slice

[limits]
ir_drop_pct = 0.8                # the slice's share of the 2.5% per rail at 1.1 GHz; the top holds 1.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw.fakeregfile_128x64 = 1.65  # 1.5 mW at 1.0 GHz, scaled with the clock

[[goal]]
figure = "bench_beats_per_kcycle"   # FIGURE beats_per_kcycle from the workload run
min = 1000

[[goal]]
figure = "die_area_um2"             # the released slice's outline, so the grade drops into the same slot
min = 19200
max = 19400
