include = "signoff/bfc_rebuild.limits.toml"
design = "designs/bfc_rebuild.json"

[files]
synth = "build/bfc_rebuild/synth/1_2_yosys.v"
odb = "build/bfc_rebuild/8_route.odb"
gds = "build/bfc_rebuild/8_route.gds"

# PORT BUDGETS, DERIVED IN THE CONSTRAINTS NOTE
[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "upd_credit"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "upd_*"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "flip_req"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# TIMING ECO
# The ECO stage starts from the detailed route and keeps its layout only if it improves.
[frozen]
start = "build/bfc_rebuild/8_0_route.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/bfc_rebuild.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfc_rebuild.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

# u_rule_pipe loads e_rule and h1_rule from k_rule, and e_kind and h1_kind from k_kind, in the same
# cycle. Synthesis keeps one register of each equal pair. The rtl check paired them in 1.0 and left
# them unpaired on release 1.1's layout, whose netlist has the same registers.
[[retimed]]
registers = ["e_rule*", "u_rule_pipe.h1_rule*", "u_rule_pipe.h1_kind*"]
reason = "synthesis merges the equal registers e_rule and h1_rule (both k_rule) and h1_kind with e_kind (both k_kind)"

# The testbench runs the whole top, so it also needs the pipes' table SRAM model.
[[macro]]
name = "fakeram7_256x32"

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

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["rsp_data[26]", "rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]",
         "rsp_status[3]", "rsp_status[4]", "rsp_status[5]", "upd_op[3]"]
reason = "fixed by the formats: a DONE count is at most 21 bits and a DUPLICATE word puts its upper rule in bits 25:16; every status code is 8'h80 to 8'h84 or 8'hc0 to 8'hc6; the engine sends token codes 1 to 6, while FLIP and RETIRE (7 and 8) come from the top's epoch controller"
