include = "signoff/bfc_top.limits.toml"
design = "design_b1.json"
# The workload runs clk at B0's period, so that power and IR drop are judged at 1.125 GHz.
power.workload = "+test=workload +revision=B1 +period_ns=0.8889"

# B1 is B0's routed top with ECO-1 connected in spare cells by metal and vias alone. Its reference
# is the frozen RTL with the patch under eco/b1, synthesized, with the counters' segment registers
# spelt as in B0's routed top (flow/b1/register_names.py).
[files]
synth = "build/b1/synth/1_2_yosys_named.v"
odb = "build/b1/bfc_top/8_route.odb"
gds = "build/b1/bfc_top/8_route.gds"


# METAL-ONLY ECO
# The same cells in the same places as B0's routed top, fill included.
[frozen]
start = "build/b0/bfc_top/8_route.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 0.8889                   # 1.125 GHz (B0 and B1)

[[mode]]
name = "func"
sdc = ["constraints/bfc_top.sdc"]
vars = { CORE_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/bfc_top.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

# PARTITIONS
[[macro]]
name = "bfc_pipe"
lef = "build/b0/abstracts/bfc_pipe/bfc_pipe.lef"
gds = "build/b0/bfc_pipe/8_route.gds"
report = "build/signoff/bfc_pipe_b0/report.json"
lib = { slow = "build/b0/abstracts/bfc_pipe/bfc_pipe_slow.lib", typical = "build/b0/abstracts/bfc_pipe/bfc_pipe_typical.lib", fast = "build/b0/abstracts/bfc_pipe/bfc_pipe_fast.lib" }

[[macro]]
name = "bfc_rebuild"
lef = "build/b0/abstracts/bfc_rebuild/bfc_rebuild.lef"
gds = "build/b0/bfc_rebuild/8_route.gds"
report = "build/signoff/bfc_rebuild_b0/report.json"
lib = { slow = "build/b0/abstracts/bfc_rebuild/bfc_rebuild_slow.lib", typical = "build/b0/abstracts/bfc_rebuild/bfc_rebuild_typical.lib", fast = "build/b0/abstracts/bfc_rebuild/bfc_rebuild_fast.lib" }

# PORT BUDGETS IN SHIFT, AS IN FUNC
[[timing.port]]
name = "key*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "res*"
modes = ["shift"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# In func the scan inputs and outputs are not sampled and keep nearly the whole period (see the
# constraints note). scan_en keeps its shift budget.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_crossing.ring_req", "u_rsp_crossing.ack_q"]
reason = "request and acknowledge toggles of the command and response crossings (synthesis names the request flop req_q after the ring_req output it drives)"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_crossing.held_*", "u_cmd_crossing.ring_held_seq*", "u_cmd_crossing.g_key_word*", "u_rsp_crossing.held_*"]
reason = "holding registers, stable from the toggle until the acknowledge, captured on the synchronized toggle (held_seq_q is named after the ring_held_seq output it drives)"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "bfc_rebuild_ctrl"
text = ["end else if (cmd_valid && idle) begin"]
reason = "the command register is clocked through a gate enabled by fetch_load or cmd_valid && idle, so the last else arm never sees a clock edge"

[[coverage.exclude]]
module = "bfc_rebuild_peel_state"
text = ["if (m_modify) begin"]
reason = "the pending register is clocked through a gate enabled by m_modify, so the if never sees m_modify low"

[[coverage.exclude]]
module = "bfc_rebuild_rule_pipe"
text = ["end else if (seed_write && epoch) begin", "end else if (seed_write && !epoch) begin", "if (key_load) begin"]
reason = "each seed register and the key register is clocked through a gate whose enable is its reset or load condition, so the else arms never see a clock edge"

[[coverage.exclude]]
module = "bfc_rebuild_ctrl"
text = ["default: begin"]
reason = "the ring node launches only opcodes 1 to 6 and the core dispatch keeps READ, so the engine's opcode case never takes default, and state_q only ever holds the named states"

[[coverage.exclude]]
module = "bfc_rebuild_ctrl"
text = ["if (!reject_q) begin", "rsp_status <= reject_q ? ST_BUSY"]
reason = "the core dispatch starts an engine command only when none is pending and clears pending two cycles after rsp_valid, when the engine is back in ST_IDLE, so reject_q never rises"

[[coverage.exclude]]
module = "bfc_rebuild_ctrl"
text = ["if (credit_one && can_issue) begin", "if (credit_one) begin"]
reason = "one command runs at a time and every command that spends a credit answers only after all four counters are full again, so INSERT and DELETE start with credit_one high and no peel entry in flight"

[[coverage.exclude]]
module = "bfc_rebuild_ctrl"
text = ["if (queues_empty) begin"]
reason = "ST_RB_DRAIN follows the 256 FILL cycles, which start after the last KEY_WRITE, and a pipe writes each of its at most eight queued words within KQ_WAIT cycles plus its pipeline depth, so the queues are always empty on entry"
