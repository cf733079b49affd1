# Rebuild engine partition, from the specification.
kind = "block"
kit = "asap7"
cells = 38000                  # ceiling: twice the planned 19,000

[limits]
ir_drop_pct = 2.0              # per rail; the sum with the top's drop is held by the project's own check

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.5, fakeram_256x64 = 2.5 }    # SRAM power at full rate, estimates

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9259             # 1.08 GHz (A0)
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_rebuild_cycles"
max = 12000

[[goal]]
figure = "die_area_um2"
max = 21216                    # outline at RTL freeze: 139.320 x 152.280 um, sized for 54% utilization
