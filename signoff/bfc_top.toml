include = "signoff/bfc_top.limits.toml"
design = "design.json"

[files]
synth = "build/bfc_top/synth/1_2_yosys.v"
odb = "build/bfc_top/5_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/bfc_top.sdc"]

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
lef = "build/abstracts/bfc_pipe/bfc_pipe.lef"
lib = { slow = "build/abstracts/bfc_pipe/bfc_pipe_slow.lib", typical = "build/abstracts/bfc_pipe/bfc_pipe_typical.lib", fast = "build/abstracts/bfc_pipe/bfc_pipe_fast.lib" }

[[macro]]
name = "bfc_rebuild"
lef = "build/abstracts/bfc_rebuild/bfc_rebuild.lef"
lib = { slow = "build/abstracts/bfc_rebuild/bfc_rebuild_slow.lib", typical = "build/abstracts/bfc_rebuild/bfc_rebuild_typical.lib", fast = "build/abstracts/bfc_rebuild/bfc_rebuild_fast.lib" }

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

[[timing.port]]
name = "scan_*"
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
from = ["u_cmd_crossing.req_q", "u_rsp_crossing.ack_q"]
reason = "request and acknowledge toggles of the command and response crossings"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_crossing.held_*", "u_cmd_crossing.g_key_word*", "u_rsp_crossing.held_*"]
reason = "holding registers, stable from the toggle until the acknowledge, captured on the synchronized toggle"
