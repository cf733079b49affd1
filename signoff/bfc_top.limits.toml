# Top level of the flow classifier, from the specification.
kind = "block"
kit = "asap7"
cells = 26000                  # ceiling: twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # per rail; the sum with a partition's drop is held by the project's own check

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9259          # crossings and asynchronous inputs: at most one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9259             # 1.08 GHz (A0)
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz ring
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "key*"                  # key in from the parser; key*_ready is the one output
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res*"                  # result out to the policy engine
modes = ["func"]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                     # every other port and clock, in every mode
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_lookup_latency"
max = 12

[[goal]]
figure = "bench_stall_excess"
max = 0

[[goal]]
figure = "bench_rebuild_cycles"
max = 12000

[[goal]]
figure = "die_area_um2"
max = 132349                   # die at RTL freeze: 795.744 x 166.320 um, partitions at their utilization and channels of at most 10 um
