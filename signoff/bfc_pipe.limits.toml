# Lookup pipe partition (placed four times), from the specification.
kind = "block"
kit = "asap7"
cells = 42000                  # ceiling: twice the planned 21,000

[limits]
ir_drop_pct = 2.0              # per rail; the sum with the top's drop is held by the project's own check

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram_256x128 = 4.5 }   # SRAM power at full rate, estimates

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
figure = "bench_lookup_latency"
max = 12

[[goal]]
figure = "bench_stall_excess"
max = 0

[[goal]]
figure = "die_area_um2"
max = 23848                    # outline at RTL freeze: 156.600 x 152.280 um, sized for 52% utilization
