# Histogram slice after the late kit update: the same limits as the signed build
kind = "block"
kit = "asap7"
cells = 52000                    # twice the planned 26,000 cells of one slice

[limits]
ir_drop_pct = 1.0                # the slice's share of the 2.5% per rail; the top holds 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_beats_per_kcycle"   # FIGURE beats_per_kcycle from the workload run
min = 1000

[[goal]]
figure = "die_area_um2"             # the outline at 46% utilization, 1:1.2, fixed at RTL freeze
min = 19200
max = 19400
