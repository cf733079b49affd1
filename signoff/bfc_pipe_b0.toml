include = "signoff/bfc_pipe.limits.toml"
design = "designs/bfc_pipe.json"
# The workload runs clk at B0's period, so that power and IR drop are judged at 1.125 GHz.
power.workload = "test=workload +period_ns=0.8889"

[files]
synth = "build/b0/bfc_pipe/synth/1_2_yosys.v"
odb = "build/b0/bfc_pipe/8_route.odb"
gds = "build/b0/bfc_pipe/8_route.gds"

# PORT BUDGETS, DERIVED IN THE CONSTRAINTS NOTE
[[timing.port]]
name = "key_ready"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "key_*"
input_ns = [0.0, 0.43]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.51]

[[timing.port]]
name = "upd_credit"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "upd_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# TIMING ECO
# B0's rounds start from A0's routed database.
[frozen]
start = "build/bfc_pipe/8_route.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 0.8889                   # 1.125 GHz (B0)

[[mode]]
name = "func"
sdc = ["constraints/bfc_pipe.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/bfc_pipe.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# WAIT COUNTS
# Yosys's memory pass stores the key-table queue's eight 4-bit wait counts as two 16-bit words, so the
# netlist's age_q registers do not pair with the RTL's by name.
[[retimed]]
registers = ["u_key_queue.age_q*"]
reason = "Yosys stores the eight 4-bit wait counts of the key-table queue as two 16-bit words, so their names do not pair"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

# The testbench runs the whole top, so it also needs the rebuild engine's SRAM model.
[[macro]]
name = "fakeram_256x64"
