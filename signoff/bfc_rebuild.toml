include = "signoff/bfc_rebuild.limits.toml"
design = "designs/bfc_rebuild.json"

[files]
synth = "build/bfc_rebuild/synth/1_2_yosys.v"
odb = "build/bfc_rebuild/5_place.odb"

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

# The testbench runs the whole top, so it also needs the pipes' table SRAM model.
[[macro]]
name = "fakeram7_256x32"
